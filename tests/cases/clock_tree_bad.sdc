# =============================================================================
# clock_tree_bad.sdc -- clock and slew limit of the bad clock tree
# =============================================================================

create_clock -name clk -period 13.333 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports d]

# Clock pins are held to 0.3 ns.
set_max_transition 0.30 -clock_path [all_clocks]
