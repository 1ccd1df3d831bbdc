# =============================================================================
# clock_pads.tcl -- clock sinks, rib means, pad chains and repeaters
# =============================================================================

# =============================================================================
# Clock sinks and arrivals
# =============================================================================

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend sinks [pin_of $iterm]
            } elseif {[string match *sdlclkp* [$master getName]]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [pin_of $iterm]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# The arrival property gives the latest corner. Another corner's arrival is
# read from the arrival report of its scene.
proc pin_arrival {pin corner} {
    if {$corner eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    sta::with_output_to_variable report {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $report -> arrival]} {
        error "no rising arrival at [get_full_name $pin] at $corner"
    }
    return $arrival
}

proc rib_mean {sinks {corner ""}} {
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    expr {$sum / [llength $sinks]}
}

# =============================================================================
# Pad cells
# =============================================================================

# Delay of each pad cell inside a chain on the global routes at ss
set rib_pad_delay {
    sky130_fd_sc_hd__clkbuf_1        0.155
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.850
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.490
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.360
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.340
    sky130_fd_sc_hd__clkbuf_2        0.175
}
set longest_pad sky130_fd_sc_hd__clkdlybuf4s50_1

# A chain is a run of the longest cell and a tail of up to four cells, and
# it ends in a clkbuf_2 that drives the rib. A clkbuf_1 drove a clkbuf_16
# rib at 0.201 ns once extracted, and a clkdlybuf4s50_1 one at 0.209 ns on
# the global routes. The delays are those of the cells inside chains on the
# global routes at ss.
set tails [list {}]
set grown [list {}]
for {set length 1} {$length <= 4} {incr length} {
    set next {}
    foreach chain $grown {
        set first [expr {[llength $chain] ? [lsearch [dict keys $rib_pad_delay] [lindex $chain end]] : 0}]
        foreach cell [lrange [dict keys $rib_pad_delay] $first end] {
            lappend next [concat $chain $cell]
        }
    }
    set grown $next
    lappend tails {*}$grown
}

proc chains_for {needed} {
    global rib_pad_delay longest_pad tails
    set cells [dict keys $rib_pad_delay]
    set most  [expr {int($needed / [dict get $rib_pad_delay $longest_pad])}]
    set chains {}
    for {set count [expr {max(0, $most - 2)}]} {$count <= $most} {incr count} {
        foreach tail $tails {
            set chain [lsort -command [list apply {{cells a b} {
                expr {[lsearch $cells $a] - [lsearch $cells $b]}}} $cells] \
                [concat [lrepeat $count $longest_pad] $tail]]
            if {[llength $chain] && [lindex $chain end] ne "sky130_fd_sc_hd__clkbuf_2"} {
                continue
            }
            lappend chains $chain
        }
    }
    lsort -unique $chains
}

# The chains are chosen at ss, tt and ff. A delay cell keeps a different
# share of its ss delay at the other corners than the clkbuf_16 stages of
# the ribs (0.55 at tt, 0.37 at ff), so chains aimed at ss alone left the
# large ribs 0.114 ns apart at tt. The shares below are the library's at a
# pad's own slew and load.
set pad_share {
    tt_025C_1v80 {
        sky130_fd_sc_hd__clkbuf_1 0.50 sky130_fd_sc_hd__clkdlybuf4s50_1 0.58
        sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 sky130_fd_sc_hd__clkdlybuf4s18_1 0.53
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.52 sky130_fd_sc_hd__clkbuf_2 0.52
    }
    ff_n40C_1v95 {
        sky130_fd_sc_hd__clkbuf_1 0.32 sky130_fd_sc_hd__clkdlybuf4s50_1 0.385
        sky130_fd_sc_hd__clkdlybuf4s25_1 0.335 sky130_fd_sc_hd__clkdlybuf4s18_1 0.345
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.335 sky130_fd_sc_hd__clkbuf_2 0.34
    }
}

proc table_delay {chain corner} {
    global rib_pad_delay pad_share corner_slow
    set sum 0.0
    foreach cell $chain {
        set share [expr {$corner eq $corner_slow ? 1.0 : [dict get $pad_share $corner $cell]}]
        set sum [expr {$sum + $share * [dict get $rib_pad_delay $cell]}]
    }
    return $sum
}

# =============================================================================
# Chains
# =============================================================================

set rib_pads {}

proc add_rib_pad {rib_name pad_cell} {
    global rib_pads block dbu row_height
    set rib [$block findInst $rib_name]
    lassign [$rib getLocation] x y
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $rib_name/A] \
                 -location [list [expr {$x / double($dbu)}] [expr {($y - $row_height) / double($dbu)}]] \
                 -buffer_name clk_pad -net_name clk_pad]
    dict lappend rib_pads $rib_name [get_full_name $pad]
}

# The pad next to the rib is taken out and its loads go back on its input.
proc remove_rib_pad {rib_name} {
    global rib_pads block
    set pad  [lindex [dict get $rib_pads $rib_name] end]
    set inst [$block findInst $pad]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads  [lmap iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    dict set rib_pads $rib_name [lrange [dict get $rib_pads $rib_name] 0 end-1]
}

# Pads run from the column driver to the rib in the order of the chain.
proc set_rib_chain {rib_name chain} {
    global rib_pads block
    if {![dict exists $rib_pads $rib_name]} {
        dict set rib_pads $rib_name {}
    }
    while {[llength [dict get $rib_pads $rib_name]] > [llength $chain]} {
        remove_rib_pad $rib_name
    }
    set index 0
    foreach cell $chain {
        set pads [dict get $rib_pads $rib_name]
        if {$index < [llength $pads]} {
            set inst [$block findInst [lindex $pads $index]]
            if {[[$inst getMaster] getName] ne $cell} {
                $inst swapMaster [[ord::get_db] findMaster $cell]
            }
        } else {
            add_rib_pad $rib_name $cell
        }
        incr index
    }
}

proc rib_chain {rib_name} {
    global rib_pads block
    if {![dict exists $rib_pads $rib_name]} {
        return {}
    }
    lmap pad [dict get $rib_pads $rib_name] {[[$block findInst $pad] getMaster] getName}
}

# =============================================================================
# Repeater groups
# =============================================================================

# A driver at its largest size drives a net through a repeater halfway to
# its loads, or through one for each of two groups of loads whose centres
# lie more than repeater_split apart.
set repeater_split 100.0

# Loads in two groups by their places, seeded with the two loads furthest
# apart, or in one group where the centres lie within repeater_split
proc load_groups {loads} {
    global dbu repeater_split
    set places [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
    set count  [llength $loads]
    set seeds  {0 0}
    set far    -1.0
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $places $first] x1 y1
            lassign [lindex $places $second] x2 y2
            set distance [expr {hypot($x1 - $x2, $y1 - $y2)}]
            if {$distance > $far} {
                set far   $distance
                set seeds [list $first $second]
            }
        }
    }
    if {$far <= $repeater_split * $dbu} {
        return [list $loads]
    }
    set centres [lmap seed $seeds {lindex $places $seed}]
    for {set round 0} {$round < 5} {incr round} {
        set groups {{} {}}
        foreach iterm $loads place $places {
            lassign $place x y
            set near [lmap centre $centres {
                lassign $centre cx cy
                expr {hypot($x - $cx, $y - $cy)}
            }]
            set side [expr {[lindex $near 0] <= [lindex $near 1] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $iterm]]
        }
        set centres [lmap group $groups {group_centre $group}]
    }
    lassign $centres first second
    if {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])
            <= $repeater_split * $dbu} {
        return [list $loads]
    }
    return $groups
}

proc group_centre {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# Repeaters of a master from a driver to its loads, each halfway to its
# group's centre, with their names
proc add_repeaters {inst loads master} {
    global block dbu
    lassign [$inst getLocation] x y
    set repeaters {}
    foreach group [load_groups $loads] {
        lassign [group_centre $group] group_x group_y
        set repeater [insert_buffer -buffer_cell $master \
                          -load_pins [lmap iterm $group {pin_of $iterm}] \
                          -location [list [expr {($x + $group_x) / 2.0 / $dbu}] [expr {($y + $group_y) / 2.0 / $dbu}]] \
                          -buffer_name clk_repeater -net_name clk_repeater]
        [[[$block findInst [get_full_name $repeater]] findITerm X] getNet] setSigType CLOCK
        lappend repeaters [get_full_name $repeater]
    }
    return $repeaters
}
