// ============================================================================
// lint.vlt    Lint waivers for the FIFO testbench
// ============================================================================
`verilator_config

// Testbench processes keep counters and stimulus in blocking variables
lint_off -rule BLKSEQ -file "*tb/common/tb_async_fifo.sv"
lint_off -rule PROCASSINIT -file "*tb/common/tb_async_fifo.sv"

// Clock half periods drift at run time
lint_off -rule ZERODLY -file "*tb/common/tb_async_fifo.sv"

// Generator states are passed by reference only
lint_off -rule UNUSEDSIGNAL -file "*tb/common/tb_async_fifo.sv"

// The bench samples its own reset drives in both clocks
lint_off -rule SYNCASYNCNET -file "*/alz_async_fifo.sv"
