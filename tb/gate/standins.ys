# ============================================================================
# standins.ys    Netlist parameters the simulation stand-ins do not take
# ============================================================================
# The PLL and output DDR stand-ins model the parameters the design sets.
# The library defaults below drive no modelled behaviour, so they are
# dropped before the netlist is written for simulation.
setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL t:EHXPLLL
setparam -unset CLKOS2_CPHASE -unset CLKOS2_DIV -unset CLKOS2_ENABLE -unset CLKOS2_FPHASE t:EHXPLLL
setparam -unset CLKOS3_CPHASE -unset CLKOS3_DIV -unset CLKOS3_ENABLE -unset CLKOS3_FPHASE t:EHXPLLL
setparam -unset INT_LOCK_STICKY -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE t:EHXPLLL
setparam -unset REFIN_RESET -unset SYNC_ENABLE t:EHXPLLL
setparam -unset GSR t:ODDRX1F
