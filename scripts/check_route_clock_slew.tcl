# =============================================================================
# check_route_clock_slew.tcl -- clock-pin slew on the global routes at ss
# =============================================================================
#
# Sourced at the end of the global-route stage, with the routes in memory.
# Run alone in the router's Tcl shell, it reads and routes a layout itself:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the slow corner
#   CHECK_DEF     placed layout
#   CHECK_SDC     constraints
#   CHECK_REPORT  report file, or empty
# Fails when a clock pin is over its clock-path limit with the maximum
# extraction rules.

set route_standalone [expr {![info exists ::route_clock_slew_in_flow]}]

if {$route_standalone} {
    foreach lef $::env(CHECK_LEF) {
        read_lef $lef
    }
    foreach liberty $::env(CHECK_LIB) {
        read_liberty $liberty
    }
    read_def $::env(CHECK_DEF)
}

# =============================================================================
# Clock-path limits from the constraints
# =============================================================================

set route_clock_limits {}
rename set_max_transition route_set_max_transition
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
        lappend ::route_clock_limits [list $value $objects]
    }
    uplevel 1 [list route_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    rename set_max_transition {}
    rename route_set_max_transition set_max_transition
    error $message
}
rename set_max_transition {}
rename route_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

array unset route_limit
foreach entry $route_clock_limits {
    lassign $entry value objects
    foreach clock $objects {
        set name [get_name $clock]
        if {![info exists route_limit($name)] || $value < $route_limit($name)} {
            set route_limit($name) $value
        }
    }
}
if {[array size route_limit] == 0} {
    puts "check_route_clock_slew: $::env(CHECK_SDC) sets no clock-path max transition"
    if {$route_standalone} {
        exit 1
    }
    error "no clock-path max transition"
}

# =============================================================================
# Routes and parasitics
# =============================================================================

if {$route_standalone} {
    make_tracks
    set_routing_layers -signal met1-met4 -clock met3-met4
    global_route
}
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
estimate_parasitics -global_routing

# =============================================================================
# Clock pins
# =============================================================================

set route_slews    {}
set route_failures 0
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
        continue
    }
    set slew  [get_property $pin slew_max]
    set limit ""
    foreach clock $clocks {
        set name [get_name $clock]
        if {[info exists route_limit($name)] && ($limit eq "" || $route_limit($name) < $limit)} {
            set limit $route_limit($name)
        }
    }
    if {$limit eq ""} {
        continue
    }
    lappend route_slews [list $slew $limit [get_full_name $pin]]
    if {$slew > $limit} {
        incr route_failures
    }
}
if {[llength $route_slews] == 0} {
    puts "check_route_clock_slew: no clock pin has a slew"
    if {$route_standalone} {
        exit 1
    }
    error "no clock pin has a slew"
}

set route_slews [lsort -real -decreasing -index 0 $route_slews]
set route_lines [list [format "check_route_clock_slew: %d clock pins, %d over their limit" \
                           [llength $route_slews] $route_failures]]
foreach entry [lrange $route_slews 0 19] {
    lassign $entry slew limit name
    lappend route_lines [format "%s %8.3f %8.3f  %s" [expr {$slew > $limit ? "FAIL" : "    "}] $slew $limit $name]
}
puts [join $route_lines "\n"]
if {$::env(CHECK_REPORT) ne ""} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle [join $route_lines "\n"]
    close $handle
}

if {$route_failures} {
    if {$route_standalone} {
        exit 1
    }
    error "$route_failures clock pins over their limit on the global routes"
}
if {$route_standalone} {
    exit 0
}
