# =============================================================================
# eco_report.tcl -- length, slew and slack of the ECO's nets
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
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

set block [ord::get_db_block]
puts [format "%-36s %5s %9s %9s %9s %9s" net pins length_um slew_ns setup_ns hold_ns]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL eco_report: net $name is not in the layout"
        exit 1
    }
    set slew 0.0
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
        }
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set setup [expr {min($setup, $value)}]
        }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} {
            set hold [expr {min($hold, $value)}]
        }
    }
    puts [format "%-36s %5d %9.1f %9.3f %9s %9s" $name [llength [$net getITerms]] [wire_length $net] $slew \
              [expr {$setup < 1e8 ? [format %.3f $setup] : "-"}] [expr {$hold < 1e8 ? [format %.3f $hold] : "-"}]]
}
