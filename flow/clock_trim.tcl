# =============================================================================
# clock_trim.tcl -- clock slew and rib pads on the extracted routes
# =============================================================================

# The clock stage builds and pads the trees on global routes, which put some
# long clock nets and whole ribs off their extracted figures. One placement
# gave a south branch rib 0.10 ns later once extracted than on the global
# routes, and a branch rib net of 837 um 0.214 ns at ss. Here the routed
# layout is extracted as the clock checks read it, and the trees are mended
# on those figures.

source flow/clock_pads.tcl

set trim_corners [list $corner_slow $corner_typical $corner_fast]
set trim_folder $::env(FLOW_DIR)/trim
file mkdir $trim_folder

set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Extraction
# =============================================================================

# The layout is extracted as for the hand-off views, in the open tool from a
# DEF, one corner a process, since the router's own extraction put the ribs
# up to 0.076 ns off.
proc extract_corners {} {
    global trim_corners trim_folder
    write_def $trim_folder/trim.def
    set commands {}
    foreach corner $trim_corners {
        file delete -force $trim_folder/$corner.spef
        lappend commands "FLOW_DIR=$::env(FLOW_DIR) EXTRACT_DEF=$trim_folder/trim.def\
            EXTRACT_LEF='$::env(EXTRACT_LEF)' EXTRACT_SPEF=$trim_folder/$corner.spef VIEWS_CORNER=$corner\
            $::env(TRIM_EXTRACTOR) flow/extract.tcl > $trim_folder/extract_$corner.log 2>&1 &"
    }
    exec sh -c "[join $commands "\n"]\nwait"
    foreach corner $trim_corners {
        if {![file exists $trim_folder/$corner.spef] || [file size $trim_folder/$corner.spef] == 0} {
            error "extraction at $corner failed, see $trim_folder/extract_$corner.log"
        }
        read_spef -corner $corner $trim_folder/$corner.spef
    }
}

# =============================================================================
# Edits on the routed layout
# =============================================================================

# Cells that move or are added lose the wires of their nets, and so do the
# nets named, which are then routed again. A rib's own net is left alone
# when only its pads change, since routing a long branch net again moved
# its rib by up to 0.18 ns.
proc begin_edit {} {
    global block placed_before
    set placed_before {}
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
}

proc end_edit {touched {named {}}} {
    global block placed_before padded_masters conb_padding signal_layer_min signal_layer_max reports
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [$inst getLocation]} {
            lappend touched $name
        }
    }
    set nets {}
    foreach name $named {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    foreach name [lsort -unique $touched] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $signal_layer_min \
        -top_routing_layer    $signal_layer_max \
        -output_drc           $reports/10_detail_route.trim_drc.rpt
    puts "[llength [lsort -unique $touched]] cells changed or moved, [dict size $nets] nets routed again"
}

# =============================================================================
# Clock slew
# =============================================================================

# Every clock pin is held to trim_slew at ss, 0.01 ns inside the layout
# limit. A driver over it takes the next size. A driver at its largest size
# that drives a few buffers has each moved halfway back to it, and each
# takes the next size, which shares the wire between the nets at about the
# same delay. Moving the driver instead overloaded its input net
# (0.239 ns), and a clkbuf_16 put halfway into a branch rib's net made the
# rib 0.25 ns later, more than its pads could give back. Any other driver at
# its largest size drives its loads through a repeater halfway to them, or
# through one for each of two groups of loads whose centres lie more than
# repeater_split apart. One placement left a tree root driving a leaf buffer
# 200 um from its other four loads, and four repeaters in a row, each
# halfway to the same centre, kept that net over the bound. A repeater is a
# clkbuf_8, and takes the next size in the next pass where it is over. The
# six clkbuf_16 repeaters of release 1.7 drew 0.167 mW, most of them on
# nets of a few buffers.
set trim_slew 0.190
set trim_larger {
    sky130_fd_sc_hd__clkbuf_2   sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4   sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_8      sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1  sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_4
}

# SRAM clock pins are held to trim_sram_slew, 0.01 ns inside their limit.
set trim_sram_slew 0.140

proc slow_clock_drivers {} {
    global block trim_slew trim_sram_slew
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin clocks] eq ""} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        set bound [expr {[[[$iterm getInst] getMaster] isBlock] ? $trim_sram_slew : $trim_slew}]
        if {[get_property $pin slew_max] <= $bound} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    dict values $drivers
}

# A load moved halfway back lengthens its own output net, which can then be
# over the bound in turn, down to the leaf buffers, whose registers take a
# repeater. One placement kept a south branch tree over the bound after two,
# three and four passes, one level lower each time, so the repair runs up to
# six passes, one for each level of a branch tree and one to spare.
set slew_passes 6

extract_corners
for {set pass 0} {$pass < $slew_passes} {incr pass} {
    set drivers [slow_clock_drivers]
    puts "slew pass $pass: [llength $drivers] clock drivers over their bound at ss"
    if {![llength $drivers]} {
        break
    }
    begin_edit
    set touched {}
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        lappend touched $name
        lassign [$inst getLocation] x y
        if {[regexp {^(clk_spine|clk_pad|reg_clk_)} $name]} {
            puts "clock driver $name: left, a trunk or pad cell"
        } elseif {[dict exists $trim_larger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $trim_larger $master]]
            puts "clock driver $name: [dict get $trim_larger $master]"
        } else {
            set output [[lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }] 0] getNet]
            set loads  [lmap iterm [$output getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            set buffers [lmap iterm $loads {
                if {![regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
                set iterm
            }]
            if {[llength $buffers] == [llength $loads] && [llength $loads] <= 4} {
                foreach load $loads {
                    set load_inst   [$load getInst]
                    set load_master [[$load_inst getMaster] getName]
                    lassign [$load_inst getLocation] load_x load_y
                    set to_x [expr {round(($x + $load_x) / 2.0)}]
                    set to_y [expr {round(($y + $load_y) / 2.0)}]
                    lappend touched [$load_inst getName]
                    $load_inst setLocation $to_x $to_y
                    if {[dict exists $trim_larger $load_master]} {
                        $load_inst swapMaster [[ord::get_db] findMaster [dict get $trim_larger $load_master]]
                    }
                    puts [format "clock driver %s: its load %s moved to (%.1f, %.1f)" $name [$load_inst getName] \
                        [expr {$to_x / $dbu}] [expr {$to_y / $dbu}]]
                }
            } else {
                foreach repeater [add_repeaters $inst $loads sky130_fd_sc_hd__clkbuf_8] {
                    lappend touched $repeater
                    puts "clock driver $name: repeater $repeater"
                }
            }
        }
    }
    end_edit $touched
    extract_corners
}

# =============================================================================
# Rib pads
# =============================================================================

# The ribs and their chains are read back from the cell names of the clock
# stage. Pads run from the column driver to the rib.
set ribs {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_rib_\d+_} [$inst getName]]} {
        lappend ribs $inst
    }
}
set ribs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ribs]
set rib_pads {}
foreach rib $ribs {
    set pads {}
    set driver [[[$rib findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clk_pad* [[$driver getInst] getName]]} {
        set pads [linsert $pads 0 [[$driver getInst] getName]]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    dict set rib_pads [$rib getName] $pads
}
set rib_sinks    [lmap rib $ribs {clock_sinks_below [[$rib findITerm X] getNet]}]
set all_rib_pins [tcl::mathop::+ 0 {*}[lmap sinks $rib_sinks {llength $sinks}]]
set large_ribs   [lmap rib $ribs sinks $rib_sinks {
    if {[llength $sinks] < 0.02 * $all_rib_pins} continue
    $rib getName
}]

# Each corner has a fixed aim, the median of the large ribs before any
# change. A rib whose mean lies more than trim_tolerance from the aim at any
# corner takes the option of its chain predicted nearest the aims at every
# corner, if that gains over trim_gain, from the pad delays measured at each
# corner. Only the nets of the changed cells are routed again. Routing a
# long branch rib net again moved its rib by up to 0.18 ns, and the mean
# error of a rib's earlier changes, added to the next one, sent two ribs
# past their aims.
set trim_tolerance 0.025
set trim_gain      0.010
set trim_rounds    5
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set short_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# The trim stops once the large ribs lie within trim_band at every corner,
# and the round with the narrowest band is kept.
set trim_band 0.060

unset_timing_derate

proc large_median {means} {
    global ribs large_ribs
    set large {}
    foreach rib $ribs mean $means {
        if {[$rib getName] in $large_ribs} {
            lappend large $mean
        }
    }
    set large [lsort -real $large]
    set count [llength $large]
    list [expr {([lindex $large [expr {($count - 1) / 2}]] + [lindex $large [expr {$count / 2}]]) / 2.0}] \
         [expr {[lindex $large end] - [lindex $large 0]}]
}

# Mean delay of each delay cell inside the chains at each corner, measured
# on the extracted layout
proc measure_pads {} {
    global block rib_pads delay_cells short_cells trim_corners pad_measured
    set sums {}
    dict for {rib_name pads} $rib_pads {
        foreach pad $pads {
            set cell [[[$block findInst $pad] getMaster] getName]
            if {$cell ni $delay_cells && ($cell ni $short_cells || $pad eq [lindex $pads end])} {
                continue
            }
            foreach corner $trim_corners {
                set delay [expr {[pin_arrival [get_pins $pad/X] $corner] - [pin_arrival [get_pins $pad/A] $corner]}]
                dict set sums $corner $cell \
                    [concat [expr {[dict exists $sums $corner $cell] ? [dict get $sums $corner $cell] : {}}] $delay]
            }
        }
    }
    set pad_measured {}
    foreach corner $trim_corners {
        foreach cell [concat $delay_cells $short_cells] {
            if {[dict exists $sums $corner $cell]} {
                set delays [dict get $sums $corner $cell]
                dict set pad_measured $corner $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
            } else {
                dict set pad_measured $corner $cell [table_delay [list $cell] $corner]
            }
        }
    }
}

# Options of a chain as {edit chain}. The edit is empty for the masters of
# at most two delay cells swapped in place, front for a clkbuf_1 or a delay
# cell put ahead of the chain, or the place of a clkbuf_1 or clkbuf_2 inside
# the chain that is taken out, each with up to two swaps. Each cell keeps
# its place, since the same cells in another order load each other
# differently, and the same cells in another order are no option. The swaps
# alone move a rib in steps of 0.017 and 0.12 ns at ss, which left the large
# ribs 0.116 ns apart.
proc in_place_options {chain most} {
    global delay_cells
    set options [list $chain]
    set cells [lsort $chain]
    set positions {}
    set index 0
    foreach cell $chain {
        if {$cell in $delay_cells} {
            lappend positions $index
        }
        incr index
    }
    foreach first $positions {
        foreach cell [lsearch -all -inline -not -exact $delay_cells [lindex $chain $first]] {
            set one [lreplace $chain $first $first $cell]
            lappend options $one
            if {$most < 2} {
                continue
            }
            foreach second $positions {
                if {$second <= $first} {
                    continue
                }
                foreach other [lsearch -all -inline -not -exact $delay_cells [lindex $chain $second]] {
                    set two [lreplace $one $second $second $other]
                    if {[lsort $two] ne $cells} {
                        lappend options $two
                    }
                }
            }
        }
    }
    return $options
}

proc chain_options {chain} {
    global short_cells delay_cells
    set options {}
    foreach option [in_place_options $chain 2] {
        lappend options [list {} $option]
    }
    if {[llength $chain]} {
        foreach option [in_place_options $chain 2] {
            foreach cell [concat sky130_fd_sc_hd__clkbuf_1 $delay_cells] {
                lappend options [list front [concat $cell $option]]
            }
        }
    }
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        if {[lindex $chain $index] in $short_cells} {
            foreach option [in_place_options [lreplace $chain $index $index] 2] {
                lappend options [list $index $option]
            }
        }
    }
    return $options
}

proc swap_shift {old new corner} {
    global pad_measured
    set shift 0.0
    foreach before $old after $new {
        if {$before ne $after} {
            set shift [expr {$shift + [dict get $pad_measured $corner $after] - [dict get $pad_measured $corner $before]}]
        }
    }
    return $shift
}

# Shift of a rib's mean at a corner for an option
proc option_shift {old option corner} {
    global pad_measured
    lassign $option edit new
    if {$edit eq ""} {
        return [swap_shift $old $new $corner]
    } elseif {$edit eq "front"} {
        return [expr {[dict get $pad_measured $corner [lindex $new 0]] + [swap_shift $old [lrange $new 1 end] $corner]}]
    }
    expr {[swap_shift [lreplace $old $edit $edit] $new $corner] - [dict get $pad_measured $corner [lindex $old $edit]]}
}

proc trim_cost {offsets old option} {
    set worst 0.0
    dict for {corner offset} $offsets {
        set moved [expr {$offset + [option_shift $old $option $corner]}]
        set worst [expr {max($worst, abs($moved))}]
    }
    return $worst
}

# The chains reach their ribs in steps of 0.017 ns (clkdlybuf4s15_1 and
# s18_1) and 0.12 ns (s18_1 and s25_1) at ss, so a rib can stay up to
# 0.06 ns off the median. The ss aim is therefore moved within aim_reach of
# the median to where the chains predicted best for the large ribs lie in
# the narrowest band, each corner counted. Before that, every aim may rise
# by up to aim_rise at ss, and in proportion at the other corners, where
# that narrows the band. The slew repair once left a large rib 0.22 ns
# after the median with nothing in its chain to take out, and the other
# ribs then have to come up to it.
set aim_reach 0.060
set aim_step  0.005
set aim_rise  0.300
set rise_step 0.020

# The ss aim never goes past aim_ceiling, 0.05 ns inside the 5.0 ns limit of
# the mean insertion delay, which the extracted mean follows to within
# 0.02 ns. Rising by 0.14 and 0.30 ns, two placements ended at 5.119 and
# 5.211 ns.
set aim_ceiling 4.950

# Band of the large ribs with each taking its best option, the aims moved
# by shifts, a dict of corner and shift
proc predicted_band {offsets shifts} {
    global large_ribs
    set predicted {}
    foreach rib_name $large_ribs {
        set rib_offsets [dict get $offsets $rib_name]
        dict for {corner shift} $shifts {
            dict set rib_offsets $corner [expr {[dict get $rib_offsets $corner] - $shift}]
        }
        set old  [rib_chain $rib_name]
        set best [list {} $old]
        set cost [trim_cost $rib_offsets $old $best]
        foreach option [chain_options $old] {
            set option_cost [trim_cost $rib_offsets $old $option]
            if {$option_cost < $cost} {
                set best $option
                set cost $option_cost
            }
        }
        dict for {corner offset} $rib_offsets {
            dict lappend predicted $corner [expr {$offset + [option_shift $old $best $corner]}]
        }
    }
    tcl::mathfunc::max {*}[lmap {corner values} $predicted {
        expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
    }]
}

# Shifts of the aims, a dict of corner and shift
proc best_aim_shifts {offsets aims} {
    global aim_reach aim_step aim_rise rise_step corner_slow aim_ceiling
    set best_shifts [dict map {corner aim} $aims {expr {0.0}}]
    set best_band   [predicted_band $offsets $best_shifts]
    set headroom [expr {$aim_ceiling - [dict get $aims $corner_slow]}]
    set steps [expr {int(round($aim_rise / $rise_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set rise   [expr {$step * $rise_step}]
        if {$rise > $headroom} {
            break
        }
        set shifts [dict map {corner aim} $aims {expr {$rise * $aim / [dict get $aims $corner_slow]}}]
        set band   [predicted_band $offsets $shifts]
        if {$band < $best_band - 0.005} {
            set best_band   $band
            set best_shifts $shifts
        }
    }
    set rise_shifts $best_shifts
    set best_fine 0.0
    set steps [expr {int(round($aim_reach / $aim_step))}]
    for {set step [expr {-$steps}]} {$step <= $steps} {incr step} {
        set fine   [expr {$step * $aim_step}]
        if {[dict get $rise_shifts $corner_slow] + $fine > $headroom && $fine > 0} {
            continue
        }
        set shifts $rise_shifts
        dict set shifts $corner_slow [expr {[dict get $rise_shifts $corner_slow] + $fine}]
        set band [predicted_band $offsets $shifts]
        if {$band < $best_band - 0.001 || ($band < $best_band + 0.001 && abs($fine) < abs($best_fine))} {
            set best_band   $band
            set best_fine   $fine
            set best_shifts $shifts
        }
    }
    return $best_shifts
}

# An option made on a rib's chain, with the names of the nets whose pins
# changed
proc make_option {rib_name option} {
    global block rib_pads dbu
    lassign $option edit chain
    set pads  [dict get $rib_pads $rib_name]
    set named {}
    if {$edit eq "front"} {
        set first [expr {[llength $pads] ? [lindex $pads 0] : $rib_name}]
        set feed  [[[$block findInst $first] findITerm A] getNet]
        lassign [[$block findInst $first] getLocation] x y
        lappend named [$feed getName]
        set pad [insert_buffer -buffer_cell [lindex $chain 0] -load_pins [get_pins $first/A] \
                     -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                     -buffer_name clk_pad -net_name clk_pad]
        set pads [linsert $pads 0 [get_full_name $pad]]
        lappend named [[[$block findInst [get_full_name $pad]] findITerm X] getNet] getName]
    } elseif {$edit ne ""} {
        set inst   [$block findInst [lindex $pads $edit]]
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
        lappend named [$input getName]
        set pads [lreplace $pads $edit $edit]
    }
    dict set rib_pads $rib_name $pads
    foreach pad $pads cell $chain {
        set inst [$block findInst $pad]
        if {[[$inst getMaster] getName] ne $cell} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            lappend named [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        }
    }
    return $named
}

proc apply_options {options} {
    global block
    begin_edit
    set named {}
    dict for {rib_name option} $options {
        lappend named {*}[make_option $rib_name $option]
    }
    end_edit {} [lsort -unique $named]
    foreach net [$block getNets] {
        if {[string match clk_pad* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    extract_corners
}

set best_score  1e9
set best_round  0
set best_chains {}
set aims        {}
for {set round 0} {$round <= $trim_rounds} {incr round} {
    set offsets {}
    set bands   {}
    foreach corner $trim_corners {
        set means [lmap sinks $rib_sinks {rib_mean $sinks $corner}]
        lassign [large_median $means] median band
        if {$round == 0} {
            dict set aims $corner $median
        }
        dict set bands $corner $band
        foreach rib $ribs mean $means {
            set rib_name [$rib getName]
            set offset [expr {$mean - [dict get $aims $corner]}]
            dict set offsets $rib_name $corner $offset
        }
    }
    measure_pads
    if {$round == 0} {
        set shifts [best_aim_shifts $offsets $aims]
        dict for {corner shift} $shifts {
            dict set aims $corner [expr {[dict get $aims $corner] + $shift}]
            dict for {rib_name rib_offsets} $offsets {
                dict set offsets $rib_name $corner [expr {[dict get $rib_offsets $corner] - $shift}]
            }
        }
        puts [format "trim aims %s ns, %s ns from the medians" \
            [join [lmap {corner aim} $aims {format "%.3f" $aim}] /] \
            [join [lmap {corner shift} $shifts {format "%+.3f" $shift}] /]]
    }
    set score [tcl::mathfunc::max {*}[dict values $bands]]
    puts [format "trim round %d: large ribs %s ns apart" $round \
        [join [lmap {corner band} $bands {format "%.3f" $band}] /]]
    if {$score < $best_score} {
        set best_score  $score
        set best_round  $round
        set best_chains [dict map {rib_name pads} $rib_pads {rib_chain $rib_name}]
    }
    if {$round == $trim_rounds || $score <= $trim_band} {
        break
    }

    set changes {}
    foreach rib $ribs {
        set rib_name [$rib getName]
        set rib_offsets [dict get $offsets $rib_name]
        if {[tcl::mathfunc::max {*}[lmap {corner offset} $rib_offsets {expr {abs($offset)}}]] <= $trim_tolerance} {
            continue
        }
        set old  [rib_chain $rib_name]
        set best [list {} $old]
        set cost [expr {[trim_cost $rib_offsets $old $best] - $trim_gain}]
        foreach option [chain_options $old] {
            set option_cost [trim_cost $rib_offsets $old $option]
            if {$option_cost < $cost - 0.001} {
                set best $option
                set cost $option_cost
            }
        }
        if {$best ne [list {} $old]} {
            dict set changes $rib_name $best
            puts [format "  %-36s %s: %s to %s" $rib_name \
                [join [lmap {corner offset} $rib_offsets {format "%+.3f" $offset}] /] \
                [lmap cell $old {string range $cell 16 end}] [lmap cell [lindex $best 1] {string range $cell 16 end}]]
        }
    }
    if {![dict size $changes]} {
        break
    }
    apply_options $changes
}

# The kept round's chains are restored by options made afresh, since cells
# may have been added or taken out since.
if {$score > $best_score} {
    set changes {}
    dict for {rib_name chain} $best_chains {
        set now [rib_chain $rib_name]
        if {$now eq $chain} {
            continue
        }
        if {[llength $chain] == [llength $now]} {
            dict set changes $rib_name [list {} $chain]
        } elseif {[llength $chain] == [llength $now] - 1 && [lrange $now 1 end] eq $chain} {
            dict set changes $rib_name [list 0 $chain]
        } elseif {[llength $chain] == [llength $now] - 1} {
            set drop [lsearch -exact [lmap a $now b [concat $chain [list {}]] {expr {$a eq $b}}] 0]
            dict set changes $rib_name [list $drop $chain]
        } elseif {[llength $chain] == [llength $now] + 1} {
            dict set changes $rib_name [list front $chain]
        }
    }
    apply_options $changes
    set bands {}
    foreach corner $trim_corners {
        lassign [large_median [lmap sinks $rib_sinks {rib_mean $sinks $corner}]] median band
        dict set bands $corner $band
    }
    puts [format "trim: chains of round %d kept, large ribs %s ns apart" $best_round \
        [join [lmap {corner band} $bands {format "%.3f" $band}] /]]
}

set drivers [slow_clock_drivers]
foreach inst $drivers {
    puts "clock driver [$inst getName] over its bound after the pads"
}
puts "[llength $drivers] clock drivers over $trim_slew ns at ss after the pads"
