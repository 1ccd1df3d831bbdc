# =============================================================================
# check_views_timing.tcl -- port slack of the layout or its views
# =============================================================================

source flow/settings.tcl

set side     $::env(CHECK_SIDE)
set corner   $::env(CHECK_CORNER)
set work     $::env(CHECK_WORK)
set failures 0

file mkdir $work

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIB) {
    read_liberty $liberty
}

# =============================================================================
# Final netlist with its parasitics
# =============================================================================

if {$side eq "layout"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $top_module
    read_spef $::env(CHECK_SPEF)

    # A driver whose net has no load (an unused carry output, the spare
    # output of a tie cell) has no wire to extract, so only loaded nets count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set unloaded    0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
            continue
        }
        if {[string first / $name] >= 0} {
            set driver [get_pins -quiet $name]
        } else {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "unparsed line in the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $driver]
        set loads {}
        if {$net ni {"" NULL}} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                              [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads]} {
            puts "FAIL parasitics: $name drives [llength $loads] loads and has no or partial parasitics"
            incr unannotated
        } else {
            incr unloaded
        }
    }
    puts "parasitics $corner: $unannotated loaded nets without parasitics, $unloaded unloaded drivers left out"
    if {$unannotated} {
        incr failures
    }
}

# =============================================================================
# Block as a cell of its Liberty and LEF views
# =============================================================================

if {$side eq "model"} {
    set master [[ord::get_db] findMaster $top_module]
    if {$master eq "NULL"} {
        error "the LEF view holds no macro $top_module"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Outline against the die of the final layout
    set die {}
    set def [open $::env(CHECK_DEF)]
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            break
        }
    }
    close $def
    set size [list [$master getWidth] [$master getHeight]]
    if {$die ne $size} {
        puts "FAIL lef: size $size against the die $die of the layout (database units)"
        incr failures
    }

    # Pin layers and the Liberty port of every signal pin
    set liberty_cell [get_lib_cells */$top_module]
    if {[llength $liberty_cell] != 1} {
        error "expected one Liberty cell $top_module, found [llength $liberty_cell]"
    }
    set liberty_name [get_name [get_property $liberty_cell library]]
    set signal_top [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
    set buses      {}
    set directions {}
    set signals    0
    foreach term [$master getMTerms] {
        set name [$term getName]
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        if {[$term getSigType] in {POWER GROUND}} {
            if {$layers ne $strap_h_layer} {
                puts "FAIL lef: supply pin $name on $layers, not on $strap_h_layer alone"
                incr failures
            }
            continue
        }
        incr signals
        foreach layer $layers {
            if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $signal_top} {
                puts "FAIL lef: signal pin $name on $layer, above $signal_layer_max"
                incr failures
            }
        }
        if {[get_lib_pins -quiet $liberty_name/$top_module/$name] eq ""} {
            puts "FAIL lef: pin $name has no port in the Liberty view"
            incr failures
        }
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict set buses $bus [expr {max($bit, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
            dict set directions $bus [string tolower [$term getIoType]]
        } else {
            dict set buses $name -1
            dict set directions $name [string tolower [$term getIoType]]
        }
    }
    puts [format "lef: outline %.2f x %.2f um, %d signal pins" \
        [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}] $signals]

    # A wrapper that holds the block as its only cell, with one port for each
    # of the block's own.
    set wrapper_file $work/${top_module}_wrapper.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${top_module}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {bus high} $buses {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $wrapper "  [dict get $directions $bus] $range$bus;"
    }
    set connections [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}]
    puts $wrapper "  $top_module u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_verilog $wrapper_file
    link_design ${top_module}_wrapper
}

# =============================================================================
# Port constraints
# =============================================================================

# Without a built tree the port budgets count from the clock pin, which is
# the reference of the Liberty view. With it they count from the mean clock
# arrival, as in sign-off.
set ::clock_tree_built $::env(CHECK_TREE)

# Sign-off times an output budget from its reference register's late clock
# arrival at setup and early arrival at hold, with no reconvergence credit.
# The router's timer takes that register as a capture clock instead, early
# at setup and late at hold, and read up to 0.43 ns less output slack at ss
# on run 26. An output delay with a reference pin is therefore held back
# while the constraints are read, and set afterwards against the clock edge,
# less the register's late arrival at setup and its early arrival at hold.
set referenced_outputs {}
rename set_output_delay timer_set_output_delay
proc set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [timer_set_output_delay {*}$args]
    }
    lappend ::referenced_outputs [list [lindex $args $at+1] [lreplace $args $at $at+1]]
}

read_sdc $::env(CHECK_SDC)
rename set_output_delay {}
rename timer_set_output_delay set_output_delay
set_propagated_clock [all_clocks]

# Reference arrivals
# Every arrival is read before the first delay is set, so that the timer
# updates once and not after each command.
set arrivals {}
foreach entry $referenced_outputs {
    set pin [lindex $entry 0 0]
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
        continue
    }
    foreach bound {max min} {
        set arrival [get_property $pin arrival_${bound}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at the reference pin $name"
        }
        dict set arrivals $name $bound $arrival
    }
}

# Output delays from the reference arrivals
foreach entry $referenced_outputs {
    lassign $entry reference arguments
    set name [get_full_name [lindex $reference 0]]
    if {"-clock_fall" in $arguments} {
        error "output delay against the falling edge at $name"
    }
    set bounds {}
    foreach bound {max min} {
        if {"-$bound" in $arguments} {
            lappend bounds $bound
        }
    }
    if {![llength $bounds]} {
        set bounds {max min}
    }

    # The delay is the first word that is neither an option nor its value.
    set words [lsearch -all -inline -not -regexp $arguments {^-(max|min)$}]
    set delay_at -1
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word eq "-clock"} {
            incr i
        } elseif {![string match -* $word]} {
            set delay_at $i
            break
        }
    }
    set delay [lindex $words $delay_at]
    if {$delay_at < 0 || ![string is double -strict $delay]} {
        error "no delay in the output delay against $name: $arguments"
    }

    foreach bound $bounds {
        set arrival [dict get $arrivals $name $bound]
        set_output_delay -$bound {*}[lreplace $words $delay_at $delay_at [expr {$delay - $arrival}]]
        if {"-add_delay" ni $words} {
            lappend words -add_delay
        }
    }
}
if {$::clock_tree_built} {
    if {![llength $referenced_outputs]} {
        error "no output delay with a reference pin in $::env(CHECK_SDC)"
    }
    puts "outputs $corner: [llength $referenced_outputs] output delays set from their reference registers"
}

# Reset pins against the view
# A Liberty view can hold a reset pin only as a recovery and removal arc
# against the block's clock pin, with the insertion delay folded in, while
# the constraints bound the reset pins without clock latency. Both sides of
# the Liberty comparison therefore time the reset pins as inputs of the
# clock of each register they reach, as a chip's timer does with the view.
# Their release passes through the reset synchronizers, so neither side has
# a removal check, as in the constraints.
if {!$::clock_tree_built} {
    set reset_ports [get_ports {rst_n reg_rst_n}]
    unset_path_exceptions -from $reset_ports
    set_input_delay 0.0 -clock clk $reset_ports
    set_input_delay 0.0 -clock reg_clk -add_delay $reset_ports
    set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from $reset_ports
}

# The derates of the constraints are kept on the model side too. The view's
# delay arcs are nominal and take the derate like any cell, while its setup
# and hold arcs already contain the block's own and take none.

# =============================================================================
# Slack per port
# =============================================================================

set table [open $work/ports_$::env(CHECK_NAME).tsv w]
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    set direction [get_property $port direction]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e6} {
            set slack none
        }
        puts $table [join [list $name $direction $check $slack] \t]
    }
}

# Worst slack of every path, internal paths included, where the budgets are
# those of sign-off
if {$side eq "layout" && $::clock_tree_built} {
    puts $table [join [list all_paths design setup [worst_slack -max]] \t]
    puts $table [join [list all_paths design hold [worst_slack -min]] \t]
}
close $table

exit [expr {$failures ? 1 : 0}]
