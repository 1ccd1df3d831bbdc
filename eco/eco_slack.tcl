# =============================================================================
# eco_slack.tcl -- setup slack at every pin of the routed layout
# =============================================================================

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIB) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Functional mode, as the patch is judged
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set out [open $::env(SLACK_FILE) w]
foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < 1e10} {
        puts $out "[get_full_name $pin] [format %.3f $slack]"
    }
}
close $out
