# =============================================================================
# cts.tcl -- clock trees, timing repair and legalization
# =============================================================================

source flow/settings.tcl
source tools/pnr_steps.tcl

set checkpoint_in  7_detail_place
set checkpoint_out 8_cts

# =============================================================================
# Design at the slow and fast corners
# =============================================================================

# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded. The SRAM has a typical view only, which stands in at both.
set corner_slow ss_100C_1v60
set corner_fast ff_n40C_1v95

define_corners $corner_slow $corner_fast
foreach corner [list $corner_slow $corner_fast] {
    read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(LIB_DIR)/${sram_master}_TT_1p8V_25C.lib
}
read_db $::env(FLOW_DIR)/$checkpoint_in.odb
read_sdc $::env(SDC)

# Wires are estimated with the kit's nominal extraction rules, so that the
# tree is balanced on the parasitics that extraction will find.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

proc is_buffer {inst} {
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}
}

proc is_inverter {inst} {
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}
}

# =============================================================================
# Scan controls
# =============================================================================

# The functional constraints hold scan_en at 0. The flow times it free
# instead, so that the shift paths get hold repair and scan_en gets a buffer
# tree. test_mode stays at 0, since it is static in either mode. Sign-off
# times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port gets a buffer at its pin. The long route from a pin
# then starts at a cell, so the antenna repair sees it as an inner net.
buffer_ports -inputs -outputs

# A port whose only cell was already a buffer keeps it, wherever placement
# left it, so such buffers are moved to their pins.
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set core       [$block getCoreArea]
set port_reach [expr {round(20.0 * $dbu)}]
set moved      0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > $port_reach} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "$moved port buffers moved to their pins"

# conb_1 and and2_0 break npc.2 beside some cells, so they keep a free site
# on each side through every legalization.
set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]

set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement

# =============================================================================
# Clock gates beside their registers
# =============================================================================

# Each gate is put at the centroid of the clock pins it drives, so that its
# own subtree starts in the middle of its registers and the gated and free
# branches below the taps have about the same depth.
proc sink_centroid {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}] $count
}

# Every gate is also taken to drive 4, because a gate of drive 1 that feeds
# its registers directly arrives about 0.1 ns late at ss.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    lassign [sink_centroid [[$inst findITerm GCLK] getNet]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates_moved
}
puts "$gates_moved clock gates moved to their registers"

set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement

# =============================================================================
# Trunks
# =============================================================================

# Both clock pins are on the west edge at mid height. Each clock enters a
# clkbuf_16 at its pin and runs through further clkbuf_16 stages, at most
# trunk_step apart, to a tap buffer at the middle of its registers' bounding
# box, first east along the pin's row and then north or south. For clk that
# is the middle of the core, and for reg_clk a point in the west of the
# centre band, beside its 84 registers.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step   450.0

proc register_box_middle {clock_name} {
    global block
    set xs {}
    set ys {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc build_trunk {clock_name tap_x tap_y} {
    global block dbu trunk_buffer trunk_step
    set bterm  [$block findBTerm $clock_name]
    set net    [$bterm getNet]
    set root_x [[$block getCoreArea] xMin]
    set root_y [[$bterm getBBox] yMin]
    set run_x  [expr {abs($tap_x - $root_x)}]
    set run_y  [expr {abs($tap_y - $root_y)}]
    set stages [expr {max(1, int(ceil(($run_x + $run_y) / ($trunk_step * $dbu))))}]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$stage * ($run_x + $run_y) / double($stages)}]
        if {$along <= $run_x} {
            set x [expr {$root_x + $along}]
            set y $root_y
        } else {
            set x $tap_x
            set y [expr {$root_y + ($tap_y > $root_y ? 1 : -1) * ($along - $run_x)}]
        }
        set name ${clock_name}_trunk_$stage
        if {$stage == $stages} {
            set name ${clock_name}_tap
        }
        set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name $name -net_name $name]
        set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    }
    return $net
}

set tap_nets {}
foreach clock_name {clk reg_clk} {
    lassign [register_box_middle $clock_name] tap_x tap_y
    puts [format "%s tap at (%.1f, %.1f)" $clock_name [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
    lappend tap_nets [[build_trunk $clock_name $tap_x $tap_y] getName]
}

# =============================================================================
# Branches to the outer bands
# =============================================================================

# Clock wiring on met3 and met4 cannot cross a macro, so a net from the centre
# band to a sink in an outer band detours through a gap, which the placement
# estimates do not see (a port-0 gate reached 0.30 ns of slew at ss that
# way). Every sink of a tap beyond a macro row's inner edge is therefore
# driven by a branch buffer in the middle of the nearest gap or end channel
# of that row.
set branch_buffer sky130_fd_sc_hd__clkbuf_16

set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend row_edges [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}

# gap centres of each row as {x y}, and the inner edge of each row
set row_gaps {}
foreach row_bottom [lsort -integer [dict keys $row_edges]] {
    set macros   [lsort -integer -index 0 [dict get $row_edges $row_bottom]]
    set row_top  [lindex $macros 0 2]
    set middle_y [expr {($row_bottom + $row_top) / 2}]
    set left     [$core xMin]
    set gaps     {}
    foreach macro $macros {
        lappend gaps [list [expr {($left + [lindex $macro 0]) / 2}] $middle_y]
        set left [lindex $macro 1]
    }
    lappend gaps [list [expr {($left + [$core xMax]) / 2}] $middle_y]
    lappend row_gaps [list $row_bottom $row_top $gaps]
}
lassign [lindex $row_gaps 0] south_bottom south_top south_gaps
lassign [lindex $row_gaps 1] north_bottom north_top north_gaps

set branch_nets {}
foreach tap_net $tap_nets {
    set groups {}
    foreach iterm [[$block findNet $tap_net] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y > $north_bottom} {
            set row north
            set gaps $north_gaps
        } elseif {$y < $south_top} {
            set row south
            set gaps $south_gaps
        } else {
            continue
        }
        set nearest {}
        foreach gap $gaps {
            if {$nearest eq "" || abs([lindex $gap 0] - $x) < abs([lindex $nearest 0] - $x)} {
                set nearest $gap
            }
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict lappend groups "$row $nearest" $pin
    }
    dict for {key pins} $groups {
        lassign $key row gap_x gap_y
        set name ${tap_net}_${row}_branch
        set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pins \
                        -location [list [expr {$gap_x / double($dbu)}] [expr {$gap_y / double($dbu)}]] \
                        -buffer_name $name -net_name $name]
        lappend branch_nets [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    }
}
set branch_nets [lmap net $branch_nets {$net getName}]
puts "[llength $branch_nets] branch buffers in the macro gaps"

# =============================================================================
# Gate roots
# =============================================================================

# A drive-4 gate that fed the first level of its subtree directly reached
# 0.270 ns at ss on 121 um of wire. Every gate therefore drives one
# clkbuf_16 beside it, and the builder grows the subtree from that buffer.
# The builder leaves a net behind a gate without a tree unless it is named.
set gate_root_cell sky130_fd_sc_hd__clkbuf_16
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_nets      {}
set gate_roots     {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set gated  [[[$inst findITerm GCLK] getNet] getName]
    set name   gate_root_$gated
    set buffer [insert_buffer -buffer_cell $gate_root_cell -net $gated \
                    -location [list [expr {$x / double($dbu)}] [expr {($y + $row_height) / double($dbu)}]] \
                    -buffer_name $name -net_name $name]
    set root [$block findInst [get_full_name $buffer]]
    lappend gate_roots $root
    lappend gate_nets  [[$root findITerm X] getNet]
}
set gate_nets [lmap net $gate_nets {$net getName}]
puts "[llength $gate_roots] gate root buffers"

# Nets of the trunks, branches and gate roots are marked as clock nets, so
# that later repair leaves them to the tree builder. Repair on the global
# routes had put two buffers into each trunk net (0.4 ns on clk).
set clock_nets [lmap name [concat clk reg_clk $branch_nets $gate_nets] {$block findNet $name}]
foreach inst [$block getInsts] {
    if {[regexp {^(reg_)?clk_(trunk_|tap)} [$inst getName]] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend clock_nets [$iterm getNet]
            }
        }
    }
}
foreach net $clock_nets {
    $net setSigType CLOCK
}

set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement

# =============================================================================
# Clock trees
# =============================================================================

# The SRAM clock pins stay on the tree as sinks. This tree builder balances
# them with the registers rather than ahead of them, where taking them off
# and hanging them on leaves afterwards left them up to 0.5 ns late.

# The builder aims at 0.175 ns at every pin of the trees, the register pins
# and the nets inside. With only the constraints' 0.225 ns the inner nets
# were built to the limit on nominal estimates, and 13 of their pins ended
# over it once routed and extracted at ss.
set clock_buffers    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root       sky130_fd_sc_hd__clkbuf_16
set clock_max_skew   0.150
set clock_max_slew   0.175
set clock_inner_slew 0.175

set_max_transition $clock_inner_slew -clock_path [all_clocks]
estimate_parasitics -placement
# The gated subtrees are built first, then the branches, so that each tree
# above sees the insertion delay of those below it and balances it against
# its free registers.
clock_trees $gate_nets   ""          $clock_buffers $clock_max_skew $clock_max_slew
clock_trees $branch_nets $clock_root $clock_buffers $clock_max_skew $clock_max_slew
clock_trees $tap_nets    $clock_root $clock_buffers $clock_max_skew $clock_max_slew

even_clock_trees $clock_max_skew $clock_max_slew

# =============================================================================
# Constraints against the built tree
# =============================================================================

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# =============================================================================
# Repair
# =============================================================================

# Slew and load first, which also gives scan_en its buffer tree. The margins
# cover what routed wires add to the estimates.
set slew_margin_cts 20
set cap_margin_cts  20

repair_design -slew_margin $slew_margin_cts -cap_margin $cap_margin_cts

set setup_margin_cts 0.05
set hold_margin_cts  0.10

repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin_cts

# Timing repair can leave a long net behind a small buffer.
repair_design -slew_margin $slew_margin_cts -cap_margin $cap_margin_cts

set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement
global_connect
check_placement

write_db      $::env(FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(FLOW_DIR)/$checkpoint_out.v

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

report_checks -path_delay max -scenes $corner_slow -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $reports/$checkpoint_out.setup.rpt
report_checks -path_delay min -scenes $corner_fast -group_path_count 20 -digits 3 \
    > $reports/$checkpoint_out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/$checkpoint_out.limits.rpt
report_cts -out_file $reports/$checkpoint_out.cts.rpt

# scan_en tree: buffers behind the port and the widest net among them
set buffers 0
set widest  0
set queue   [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

set handle [open $reports/$checkpoint_out.summary.rpt w]
foreach corner [list $corner_slow $corner_fast] {
    puts $handle [format "%-32s %10.3f" "setup WNS $corner (ns)" [sta::worst_slack -max -scene $corner]]
    puts $handle [format "%-32s %10.3f" "setup TNS $corner (ns)" [sta::total_negative_slack -max -scene $corner]]
    puts $handle [format "%-32s %10.3f" "hold WNS $corner (ns)" [sta::worst_slack -min -scene $corner]]
    puts $handle [format "%-32s %10.3f" "hold TNS $corner (ns)" [sta::total_negative_slack -min -scene $corner]]
}
puts $handle [format "%-32s %10d" "scan_en buffers" $buffers]
puts $handle [format "%-32s %10d" "scan_en widest net (pins)" $widest]
close $handle

foreach corner [list $corner_slow $corner_fast] {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
report_design_area
