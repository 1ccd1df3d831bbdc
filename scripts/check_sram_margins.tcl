# =============================================================================
# check_sram_margins.tcl -- SRAM read, pin slack and pin slew margins
# =============================================================================

# =============================================================================
# Bounds
# =============================================================================

# The read margin applies at the slow corner only. The pin hold slack is
# timed with the hold margin taken off the SRAM clock pins, and must then be
# at least that margin. The slew bounds, of the inputs and of the clock pins
# that the hold margin assumes, hold at every corner.
set slow_corner   ss_100C_1v60
set read_margin   3.0
set hold_margin   0.16
set slew_bound    0.14
set clock_bound   0.15

# Pin groups of the macro. The dout pins start read paths, and the other
# input groups end register paths at the macro.
set pin_groups {
    read1    {dout1[*]}
    read0    {dout0[*]}
    address  {addr0[*] addr1[*]}
    mask     {wmask0[*]}
    data     {din0[*]}
    control  {csb0 csb1 web0}
    clock    {clk0 clk1}
}

# =============================================================================
# Design
# =============================================================================

foreach name {CHECK_LEF CHECK_LIB CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL environment: $name is not set"
        exit 1
    }
}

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

if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

set corner $::env(CHECK_CORNER)

# =============================================================================
# Macros
# =============================================================================

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
    puts "FAIL $corner: the layout holds no macro"
    exit 1
}

set clock_pins {}
foreach macro $macros {
    lappend clock_pins {*}[get_pins $macro/clk*]
}

# =============================================================================
# Figures per macro and pin group
# =============================================================================

# worst VALUES: the smallest of a list, or "-" for none
proc worst {values} {
    if {[llength $values] == 0} {
        return "-"
    }
    return [tcl::mathfunc::min {*}$values]
}

proc largest {values} {
    if {[llength $values] == 0} {
        return "-"
    }
    return [tcl::mathfunc::max {*}$values]
}

proc column {value} {
    if {$value eq "-"} {
        return [format "%9s" -]
    }
    return [format "%9.3f" $value]
}

# A pin that no path reaches gives an infinite slack, which is left out.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# tie_driven PIN: the pin's net is driven by a tie cell
proc tie_driven {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match *conb* [get_property [$driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

array set setup {}
array set slew  {}
array set pins  {}
array set tied  {}
array set open  {}
foreach macro $macros {
    foreach {group patterns} $pin_groups {
        set found {}
        set tied($macro,$group) 0
        set open($macro,$group) {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $macro/$pattern] {
                if {[get_property $pin direction] eq "input" && [get_nets -quiet -of_objects $pin] eq ""} {
                    lappend open($macro,$group) [get_full_name $pin]
                } elseif {$group ni {read1 read0 clock} && [tie_driven $pin]} {
                    incr tied($macro,$group)
                } else {
                    lappend found $pin
                }
            }
        }
        set pins($macro,$group) $found
        set setup_values {}
        set slew_values  {}
        foreach pin $found {
            set value [get_property $pin slack_max]
            if {$group ne "clock" && [finite $value]} {
                lappend setup_values $value
            }
            lappend slew_values [get_property $pin slew_max]
        }
        set setup($macro,$group) [worst $setup_values]
        set slew($macro,$group)  [largest $slew_values]
    }
}

# worst_hold_slack: hold slack of every driven SRAM input pin, by macro and group
proc worst_hold_slack {} {
    set result {}
    foreach macro $::macros {
        foreach {group patterns} $::pin_groups {
            set values {}
            if {$group ni {read1 read0 clock}} {
                foreach pin $::pins($macro,$group) {
                    set value [get_property $pin slack_min]
                    if {[finite $value]} {
                        lappend values $value
                    }
                }
            }
            lappend result $macro,$group [worst $values]
        }
    }
    return $result
}

array set constrained [worst_hold_slack]

# Hold slack without the margin: the SRAM clock pins fall back to the
# uncertainty of their clock.
unset_clock_uncertainty -hold $clock_pins
array set hold [worst_hold_slack]

# =============================================================================
# Report and bounds
# =============================================================================

set failures 0

proc miss {message} {
    puts "FAIL $message"
    incr ::failures
}

array set worst_setup {}
array set worst_hold  {}
array set worst_slew  {}

puts [format "%-34s %-14s %-8s %5s %5s %9s %9s %9s" macro corner group pins tied "setup ns" "hold ns" "slew ns"]
foreach macro $macros {
    foreach {group patterns} $pin_groups {
        set count [llength $pins($macro,$group)]
        set setup_value $setup($macro,$group)
        set hold_value  $hold($macro,$group)
        set slew_value  $slew($macro,$group)
        puts [format "%-34s %-14s %-8s %5d %5d %s %s %s" $macro $corner $group $count $tied($macro,$group) \
            [column $setup_value] [column $hold_value] [column $slew_value]]

        foreach {name value} [list worst_setup $setup_value worst_hold $hold_value] {
            if {$value ne "-" && (![info exists ${name}($group)] || $value < [set ${name}($group)])} {
                set ${name}($group) $value
            }
        }
        if {$slew_value ne "-" && (![info exists worst_slew($group)] || $slew_value > $worst_slew($group))} {
            set worst_slew($group) $slew_value
        }

        foreach pin $open($macro,$group) {
            miss "$pin is not connected"
        }
        if {$count == 0} {
            if {$tied($macro,$group) == 0 && [llength $open($macro,$group)] == 0} {
                miss "$macro $group: no pin found"
            }
            continue
        }

        if {$group in {read1 read0}} {
            if {$group eq "read1" && $setup_value eq "-"} {
                miss "$macro $group: no timed path starts at dout1"
            } elseif {$setup_value ne "-" && $corner eq $slow_corner && $setup_value < $read_margin} {
                miss [format "%s %s %s: read slack %.3f ns is under the %.1f ns margin" \
                    $macro $group $corner $setup_value $read_margin]
            } elseif {$setup_value ne "-" && $setup_value < 0} {
                miss [format "%s %s %s: read slack %.3f ns is negative" $macro $group $corner $setup_value]
            }
            continue
        }
        if {$group eq "clock"} {
            if {![finite $slew_value]} {
                miss "$macro $group $corner: the clock pins have no slew"
            } elseif {$slew_value > $clock_bound} {
                miss [format "%s %s %s: slew %.3f ns is over %.3f ns" $macro $group $corner $slew_value $clock_bound]
            }
            continue
        }

        if {$setup_value eq "-" || $hold_value eq "-"} {
            miss "$macro $group $corner: a driven pin of the group is not timed"
            continue
        }
        if {$setup_value < 0} {
            miss [format "%s %s %s: setup slack %.3f ns is negative" $macro $group $corner $setup_value]
        }
        if {$hold_value < $hold_margin} {
            miss [format "%s %s %s: hold slack %.3f ns is under the %.2f ns margin" \
                $macro $group $corner $hold_value $hold_margin]
        }
        if {$slew_value > $slew_bound} {
            miss [format "%s %s %s: slew %.3f ns is over %.3f ns" $macro $group $corner $slew_value $slew_bound]
        }
    }
}

# The constraints must hold the SRAM pins to the margin, so that sign-off
# and repair see it.
set constrained_values {}
set raw_values {}
foreach key [array names hold] {
    if {$hold($key) ne "-"} {
        lappend raw_values $hold($key)
        lappend constrained_values $constrained($key)
    }
}
if {[llength $raw_values]} {
    set carried [expr {[worst $raw_values] - [worst $constrained_values]}]
    puts [format "hold margin carried by the constraints at %s: %.3f ns" $corner $carried]
    if {$carried < $hold_margin - 0.001} {
        miss [format "%s: the constraints carry %.3f ns of hold margin at the SRAM clock pins, not %.2f ns" \
            $corner $carried $hold_margin]
    }
}

# Worst of every macro
puts ""
foreach {group patterns} $pin_groups {
    set values {}
    foreach name {worst_setup worst_hold worst_slew} {
        if {[info exists ${name}($group)]} {
            lappend values [column [set ${name}($group)]]
        } else {
            lappend values [column -]
        }
    }
    puts [format "%-34s %-14s %-8s %5s %5s %s" worst $corner $group "" "" [join $values " "]]
}

if {$failures} {
    puts "check_sram_margins: $failures bounds missed at $corner"
    exit 1
}
puts "check_sram_margins: every SRAM pin within its bounds at $corner"
exit 0
