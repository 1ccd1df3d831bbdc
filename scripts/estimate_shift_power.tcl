# =============================================================================
# estimate_shift_power.tcl -- vectorless power of the scan shift mode
# =============================================================================

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIB) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design oolong_sic
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# No workload shifts the chains, so every signal is taken to toggle in half
# the cycles, as a random shift pattern makes it. The SRAMs count with their
# own view alone.
set_power_activity -global -activity 0.5 -duty 0.5
report_power -digits 4
