// ============================================================================
// tb_top.vlt    Testbench build settings for the card top level
// ============================================================================
`verilator_config

// Domain resets are read by the harness for its timing reports
public_flat_rd -module "alzette_top" -var "core_rst"
public_flat_rd -module "alzette_top" -var "ext_rst"
public_flat_rd -module "alzette_top" -var "sdram_rst"
public_flat_rd -module "alzette_top" -var "bridge_rst"

// PLL lock loss is asked for, and PLL lock read, by the harness
public_flat_rw -module "EHXPLLL" -var "lose_lock"
public_flat_rw -module "EHXPLLL" -var "loss_stops"
public_flat_rw -module "EHXPLLL" -var "loss_ps"
public_flat_rd -module "alz_clocks" -var "pll_a_locked"
public_flat_rd -module "alz_clocks" -var "pll_b_locked"

// The replay pulse shows whether a RESUME was carried out, and the ABORT
// pulse, its clearing and the ext reset seen by the core time the clearing
public_flat_rd -module "alz_core" -var "replay"
public_flat_rd -module "alz_core" -var "pass_abort"
public_flat_rd -module "alz_core" -var "abort_hold"
public_flat_rd -module "alz_core" -var "abort_release"
public_flat_rd -module "alz_core" -var "ext_rst_core"
