# =============================================================================
# edge_register_late.sdc -- clocks and port budgets of the late edge case
# =============================================================================

create_clock -name clk     -period 13.333 [get_ports clk]
create_clock -name reg_clk -period 40.000 [get_ports reg_clk]

set_input_delay -clock clk     -max 6.0  [get_ports s_axis_main_tdata*]
set_input_delay -clock clk     -max 8.7  [get_ports s_axis_ref_tdata*]
set_input_delay -clock clk     -max 5.3  [get_ports m_axis_out_tready]
set_input_delay -clock reg_clk -max 20.0 [get_ports reg_wdata*]
