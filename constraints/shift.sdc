# =============================================================================
# shift.sdc -- scan shift mode constraints of oolong_sic
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk     -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# =============================================================================
# Test controls
# =============================================================================

# Chains shift with scan_en high, and test_mode takes the resets around their
# synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# =============================================================================
# Ports on clk
# =============================================================================

# Every port gets 40% of the 50 ns shift period.
set core_clock   [at_mean_arrival clk]
set core_inputs  [concat [get_ports -filter "direction == input" {s_axis_main_* s_axis_ref_* m_axis_out_*}] \
                         [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]]
set core_outputs [concat [get_ports -filter "direction == output" {s_axis_main_* s_axis_ref_* m_axis_out_*}] \
                         [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]

set_input_delay  {*}$core_clock -max 20.0 $core_inputs
set_input_delay  {*}$core_clock -min  0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min  0.0 $core_outputs

# =============================================================================
# Ports on reg_clk
# =============================================================================

set register_clock   [at_mean_arrival reg_clk]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$register_clock -max 20.0 $register_inputs
set_input_delay  {*}$register_clock -min  0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min  0.0 $register_outputs
