# =============================================================================
# clock_slew_loose.sdc -- bad clock tree under a loose clock-path limit
# =============================================================================

create_clock -name clk -period 13.333 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports d]

# Clock pins are held to 2.0 ns, so only the layout limit can fail them.
set_max_transition 2.0 -clock_path [all_clocks]
