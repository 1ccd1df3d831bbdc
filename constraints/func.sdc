# =============================================================================
# func.sdc -- functional mode constraints of oolong_sic
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk     -period 13.333 [get_ports clk]
create_clock -name reg_clk -period 40.000 [get_ports reg_clk]

# =============================================================================
# Test controls
# =============================================================================

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]

# =============================================================================
# Main port (west, clk)
# =============================================================================

set core_clock   [at_mean_arrival clk]
set main_inputs  [get_ports -filter "direction == input" s_axis_main_*]
set main_outputs [get_ports -filter "direction == output" s_axis_main_*]

set_input_delay  {*}$core_clock -max 6.0 $main_inputs
set_input_delay  {*}$core_clock -min 0.0 $main_inputs
set_output_delay {*}$core_clock -max 6.0 $main_outputs
set_output_delay {*}$core_clock -min 0.0 $main_outputs

# =============================================================================
# Reference port (south, clk)
# =============================================================================

set reference_inputs  [get_ports -filter "direction == input" s_axis_ref_*]
set reference_outputs [get_ports -filter "direction == output" s_axis_ref_*]

set_input_delay  {*}$core_clock -max 8.7 $reference_inputs
set_input_delay  {*}$core_clock -min 0.0 $reference_inputs
set_output_delay {*}$core_clock -max 8.7 $reference_outputs
set_output_delay {*}$core_clock -min 0.0 $reference_outputs

# =============================================================================
# Output port (east, clk)
# =============================================================================

set output_inputs  [get_ports -filter "direction == input" m_axis_out_*]
set output_outputs [get_ports -filter "direction == output" m_axis_out_*]

set_input_delay  {*}$core_clock -max 5.3 $output_inputs
set_input_delay  {*}$core_clock -min 0.0 $output_inputs
set_output_delay {*}$core_clock -max 5.3 $output_outputs
set_output_delay {*}$core_clock -min 0.0 $output_outputs

# =============================================================================
# Register port (west, reg_clk)
# =============================================================================

set register_clock   [at_mean_arrival reg_clk]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_clock -max 20.0 $register_inputs
set_input_delay  {*}$register_clock -min  0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min  0.0 $register_outputs

# =============================================================================
# Scan and test ports (north)
# =============================================================================

# Chains 0 to 6 shift on clk and chain 7 on reg_clk. Each port gets 40% of
# its clock period.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_inputs  [get_ports {scan_in[7]}]
set register_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock     -max  5.333 $core_scan_inputs
set_input_delay  {*}$core_clock     -min  0.0   $core_scan_inputs
set_output_delay {*}$core_clock     -max  5.333 $core_scan_outputs
set_output_delay {*}$core_clock     -min  0.0   $core_scan_outputs
set_input_delay  {*}$register_clock -max 16.0   $register_scan_inputs
set_input_delay  {*}$register_clock -min  0.0   $register_scan_inputs
set_output_delay {*}$register_clock -max 16.0   $register_scan_outputs
set_output_delay {*}$register_clock -min  0.0   $register_scan_outputs
