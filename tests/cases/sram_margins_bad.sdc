# =============================================================================
# sram_margins_bad.sdc -- clock of the bad SRAM case, without a hold margin
# =============================================================================

create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
