# =============================================================================
# check_clock_slew.tcl -- slew at every clock pin against the SDC
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the corner
#   CHECK_DEF     layout
#   CHECK_SPEF    parasitics of the corner, or empty for wires estimated
#                 from the placement with the nominal extraction rules
#   CHECK_SDC     constraints of the mode
#   CHECK_CORNER  names of the corner and the mode, for the report
#   CHECK_MODE
# Exit 0 when every pin of every clock network is within the clock-path
# limit that the constraints set and within the layout limit below, 1
# otherwise or when the constraints set none.

# =============================================================================
# Layout limit
# =============================================================================

# The final layout is held to 0.200 ns at every clock pin, below the
# constraints' 0.225 ns, so that the extracted tree keeps the margin that the
# block specification asks of it at ss.
set layout_limit 0.200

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

# The clock-path limits are taken as the constraints set them: each call of
# set_max_transition with -clock_path is noted on its way through.
set clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach arg $args {
            if {[string match -* $arg]} {
                continue
            }
            if {$value eq ""} {
                set value $arg
            } else {
                lappend objects {*}$arg
            }
        }
        lappend ::clock_path_limits [list $value $objects]
    }
    uplevel 1 [list constraint_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    estimate_parasitics -placement
}

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# =============================================================================
# Limit of each clock
# =============================================================================

foreach entry $clock_path_limits {
    lassign $entry value objects
    foreach clock $objects {
        set name [get_name $clock]
        if {![info exists limit($name)] || $value < $limit($name)} {
            set limit($name) $value
        }
    }
}
if {[array size limit] == 0} {
    puts "check_clock_slew: $::env(CHECK_SDC) sets no clock-path max transition"
    exit 1
}

# =============================================================================
# Slew at every pin of the clock networks
# =============================================================================

# Every port and pin that a clock reaches: buffers, gates, muxes and the clock
# pins of registers and macros.
set pins [concat [get_ports *] [get_pins -hierarchical *]]

set checked  0
set failures 0
foreach name [lsort [array names limit]] {
    set worst($name) 0.0
    set count($name) 0
}
foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
        set name [get_name $clock]
        if {![info exists limit($name)]} {
            continue
        }
        incr count($name)
        incr checked
        if {$slew > $worst($name)} {
            set worst($name)     $slew
            set worst_pin($name) [get_full_name $pin]
        }
        if {$slew > $limit($name)} {
            incr failures
            if {$failures <= 20} {
                puts [format "FAIL %s %s %s: %s slew %.3f ns over %.3f ns" \
                    $name $mode $corner [get_full_name $pin] $slew $limit($name)]
            }
        } elseif {$slew > $layout_limit} {
            incr failures
            if {$failures <= 20} {
                puts [format "FAIL %s %s %s: %s slew %.3f ns over the layout limit of %.3f ns" \
                    $name $mode $corner [get_full_name $pin] $slew $layout_limit]
            }
        }
    }
}

puts [format "%-10s %-6s %-14s %8s %10s %10s %10s  %s" clock mode corner pins "worst ns" "limit ns" "layout ns" "worst pin"]
foreach name [lsort [array names limit]] {
    if {$count($name) == 0} {
        puts "FAIL $name: no pin of its network has a slew"
        incr failures
        continue
    }
    puts [format "%-10s %-6s %-14s %8d %10.3f %10.3f %10.3f  %s" \
        $name $mode $corner $count($name) $worst($name) $limit($name) $layout_limit $worst_pin($name)]
}

if {$failures} {
    puts "check_clock_slew: $failures clock pins over their limit in $mode at $corner"
    exit 1
}
puts "check_clock_slew: $checked clock pins within their limits in $mode at $corner"
exit 0
