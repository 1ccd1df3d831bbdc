# =============================================================================
# hold_offsets.tcl -- hold repair cells by clock offset at their ends
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the fast corner
#   CHECK_DEF     layout
#   CHECK_SDC     constraints
#   HOLD_REPORT   report file

# =============================================================================
# Design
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

# Hold is repaired with scan_en free, so the shift paths count here too.
unset_case_analysis [get_ports scan_en]

set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
estimate_parasitics -placement

# =============================================================================
# Mean arrival per clock
# =============================================================================

set mean {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
            lappend arrivals [get_property $pin arrival_min_rise]
        }
    }
    dict set mean [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# =============================================================================
# Hold cells and the ends they pad
# =============================================================================

proc is_buffer {inst} {
    set cell [get_property $inst liberty_cell]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc output_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# Loads behind a chain of buffers
proc chain_ends {inst} {
    set ends  {}
    set queue [list $inst]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue  [lrange $queue 1 end]
        set output [output_pin $driver]
        if {$output eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load_inst [$load instance]
            if {[is_buffer $load_inst]} {
                lappend queue $load_inst
            } else {
                lappend ends $load
            }
        }
    }
    return $ends
}

# Arrival at the clock pin of the register that holds PIN, empty for a port
proc clock_arrival {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {[get_property $clock_pin is_clock]} {
            return [get_property $clock_pin arrival_min_rise]
        }
    }
    return ""
}

set bin_width 0.05
set cells     0
set skipped   0
set ports     0
set by_skew   {}
set by_offset {}

foreach inst [get_cells hold*] {
    set input  [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set output [output_pin $inst]
    set delay  [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]

    # The end with the least hold slack decides.
    set worst ""
    foreach end [chain_ends $inst] {
        set path [find_timing_paths -path_delay min -to $end]
        if {$path eq ""} {
            continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        incr skipped
        continue
    }

    set capture [clock_arrival [get_property $worst endpoint]]
    set launch  [clock_arrival [get_property $worst startpoint]]
    set clock   [get_name [get_property $worst endpoint_clock]]
    if {$capture eq "" || $launch eq ""} {
        incr ports
        continue
    }
    set skew    [expr {$capture - $launch}]
    set offset  [expr {$capture - [dict get $mean $clock]}]
    incr cells

    foreach {name value} [list by_skew $skew by_offset $offset] {
        set bin [expr {$bin_width * floor($value / $bin_width)}]
        set key [format "%s %+.2f" $clock $bin]
        if {[dict exists [set $name] $key]} {
            lassign [dict get [set $name] $key] count total
        } else {
            lassign {0 0.0} count total
        }
        dict set $name $key [list [incr count] [expr {$total + $delay}]]
    }
}

# =============================================================================
# Report
# =============================================================================

set handle [open $::env(HOLD_REPORT) w]
puts $handle [format "hold cells %d, %d on port paths, %d without a timed end" $cells $ports $skipped]
foreach {title table} [list "capture less launch clock arrival (ns)" $by_skew \
                            "capture clock arrival less the mean (ns)" $by_offset] {
    puts $handle ""
    puts $handle $title
    puts $handle [format "%-10s %8s %8s %10s" clock "bin ns" cells "delay ns"]
    foreach key [lsort -index 0 [lsort -real -index 1 [dict keys $table]]] {
        lassign $key clock bin
        lassign [dict get $table $key] count total
        puts $handle [format "%-10s %8s %8d %10.3f" $clock $bin $count $total]
    }
}
close $handle
