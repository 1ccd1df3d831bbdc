# =============================================================================
# cts.tcl -- clock trees, timing repair and legalization
# =============================================================================

source flow/settings.tcl
source tools/pnr_steps.tcl
source flow/clock_pads.tcl

set checkpoint_in  7_detail_place
set checkpoint_out 8_cts

# =============================================================================
# Design at the slow and fast corners
# =============================================================================

# Setup is repaired at the slow corner and hold at the fast one. The rib
# pads are chosen at all three corners, so the typical one is loaded too.
# The SRAM has a typical view only, which stands in at each.
set corner_slow    ss_100C_1v60
set corner_fast    ff_n40C_1v95
set corner_typical tt_025C_1v80

define_corners $corner_slow $corner_fast $corner_typical
foreach corner [list $corner_slow $corner_fast $corner_typical] {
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
# Macro rows
# =============================================================================

# Gap mouths of each row as {x y}, and the inner edge of each row. The clk
# pin lies in the centre band, so a row above its pin is the north row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_y      [[[$block findBTerm clk] getBBox] yMin]

set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend row_edges [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}

set row_gaps {}
foreach row_bottom [lsort -integer [dict keys $row_edges]] {
    set macros  [lsort -integer -index 0 [dict get $row_edges $row_bottom]]
    set row_top [lindex $macros 0 2]
    if {$row_bottom > $pin_y} {
        set mouth_y [expr {$row_bottom - 2 * $row_height}]
    } else {
        set mouth_y [expr {$row_top + $row_height}]
    }
    set left [$core xMin]
    set gaps {}
    foreach macro $macros {
        lappend gaps [list [expr {($left + [lindex $macro 0]) / 2}] $mouth_y]
        set left [lindex $macro 1]
    }
    lappend gaps [list [expr {($left + [$core xMax]) / 2}] $mouth_y]
    lappend row_gaps [list $row_bottom $row_top $gaps]
}
lassign [lindex $row_gaps 0] south_bottom south_top south_gaps
lassign [lindex $row_gaps 1] north_bottom north_top north_gaps

# Region of a point: the row beyond whose inner edge it lies with the gap
# nearest to it, or the centre band.
proc region_of {x y} {
    global north_bottom north_gaps south_top south_gaps
    if {$y > $north_bottom} {
        set row  north
        set gaps $north_gaps
    } elseif {$y < $south_top} {
        set row  south
        set gaps $south_gaps
    } else {
        return centre
    }
    set nearest {}
    foreach gap $gaps {
        if {$nearest eq "" || abs([lindex $gap 0] - $x) < abs([lindex $nearest 0] - $x)} {
            set nearest $gap
        }
    }
    list $row {*}$nearest
}

# =============================================================================
# Clock gate clones
# =============================================================================

# A gate whose registers lie in several regions gets a copy for each region,
# and a wide gate in the centre band one for each half of its registers' box.
# Every copy takes the clock, enable and test enable nets of its original,
# so the gated clock of each register keeps its function. The subtrees then
# stop crossing the macro rows and the wide centre groups.
set clone_min_sinks 40
set clone_min_span  [expr {round(400.0 * $dbu)}]
set clone_min_group 24
set clone_min_half  8

set clones 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set groups {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set region [region_of $x $y]
        if {$y < $south_bottom || $y > $north_top} {
            lappend region band
        }
        dict lappend groups $region $iterm
    }

    # A few registers just past a region's edge stay with the largest group.
    # Registers in an outer band keep a copy of their own from those in the
    # gap beside them once they are clone_min_half. The reference match
    # gate's 13 registers in the south band hung on its gap subtree through
    # a clkbuf_16 in the gap, at 0.225 ns on the global routes.
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [dict map {region iterms} $groups {llength $iterms}]] 0]
    dict for {region iterms} $groups {
        if {[lindex $region end] eq "band" && [lrange $region 0 2] eq [lrange $largest 0 2]
                && [llength $iterms] >= $clone_min_half} {
            continue
        }
        if {$region ne $largest && [llength $iterms] < $clone_min_group} {
            dict lappend groups $largest {*}$iterms
            dict unset groups $region
        }
    }
    if {[dict size $groups] == 1 && [llength $sinks] >= $clone_min_sinks} {
        set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
        set low  [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        if {$high - $low > $clone_min_span} {
            set middle [expr {($low + $high) / 2}]
            set halves {}
            foreach iterm $sinks {
                dict lappend halves [expr {[lindex [$iterm getAvgXY] 1] < $middle ? "west" : "east"}] $iterm
            }

            # A half of a few registers stays with the other half. The
            # reference match gate's west half of 5 registers got a copy of
            # its own, and they were the latest of the clock by 0.28 ns once
            # extracted. With 24 as the bound the reg_clk hold gate, left
            # whole, drove its two leaves at 0.36 ns.
            if {[tcl::mathfunc::min {*}[lmap {half iterms} $halves {llength $iterms}]] >= $clone_min_half} {
                set groups $halves
            }
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    foreach region [lrange [dict keys $groups] 1 end] {
        incr clones
        set clone [odb::dbInst_create $block [$inst getMaster] clk_gate_clone_$clones]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clk_gated_$clones]
        [$clone findITerm GCLK] connect $net
        foreach iterm [dict get $groups $region] {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
    }
    puts "[$inst getName]: [dict size $groups] gates, [join [lmap {region iterms} $groups {format "%s %d" [lindex $region 0] [llength $iterms]}] {, }]"
}
puts "$clones clock gate clones"

# =============================================================================
# Clock gates beside their registers
# =============================================================================

# Each gate is put at the centroid of the clock pins it drives, so that its
# own subtree starts in the middle of its registers.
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

# Every gate is taken to drive 4, because it drives the root buffer of its
# subtree over up to 70 um of wire.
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
# reg_clk trunk
# =============================================================================

# reg_clk enters a clkbuf_16 at its pin and runs east through further
# clkbuf_16 stages, at most trunk_step apart, to a tap at the centroid of the
# gates and free registers that its pin drives, so that its tree reaches
# them over short wires. At the middle of the registers' box the tap stood
# 190 um east of the gates.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step   700.0

proc first_sink_centroid {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

lassign [first_sink_centroid [[$block findBTerm reg_clk] getNet]] tap_x tap_y
set net    [[$block findBTerm reg_clk] getNet]
set root_x [$core xMin]
set root_y [[[$block findBTerm reg_clk] getBBox] yMin]
set run    [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set stages [expr {max(1, int(ceil($run / ($trunk_step * $dbu))))}]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $run / double($stages)}]
    if {$along <= abs($tap_x - $root_x)} {
        set x [expr {$root_x + $along}]
        set y $root_y
    } else {
        set x $tap_x
        set y [expr {$root_y + ($tap_y > $root_y ? 1 : -1) * ($along - abs($tap_x - $root_x))}]
    }
    set name reg_clk_trunk_$stage
    if {$stage == $stages} {
        set name reg_clk_tap
    }
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name $name -net_name $name]
    set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
}
set reg_clk_tap_net [$net getName]
puts [format "reg_clk tap at (%.1f, %.1f)" [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]

# =============================================================================
# clk spine
# =============================================================================

# clk enters a clkbuf_16 at its pin on the west edge, and the spine runs east
# along the pin's row through clkbuf_16 stages about spine_step apart, ending
# spine_end short of the east core edge. Each spine buffer drives the next
# one and the ribs of its column. Every sink stays on the last spine net
# until the branches and ribs take it.
set spine_step 385.0
set spine_end  345.0

set net      [[$block findBTerm clk] getNet]
set spine_y  [[[$block findBTerm clk] getBBox] yMin]
set spine_x0 [$core xMin]
set spine_x1 [expr {[$core xMax] - round($spine_end * $dbu)}]
set stages   [expr {int(round(($spine_x1 - $spine_x0) / ($spine_step * $dbu)))}]
set spine    {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$spine_x0 + $stage * ($spine_x1 - $spine_x0) / double($stages)}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] \
                    -location [list [expr {$x / double($dbu)}] [expr {$spine_y / double($dbu)}]] \
                    -buffer_name clk_spine_$stage -net_name clk_spine_$stage]
    set inst [$block findInst [get_full_name $buffer]]
    set net  [[$inst findITerm X] getNet]
    lappend spine $inst
}
puts "[llength $spine] spine buffers"

# =============================================================================
# Branches to the outer bands
# =============================================================================

# Clock wiring on met3 and met4 cannot cross a macro, so a net from the centre
# band to a sink in an outer band detours through a gap, which the placement
# estimates do not see. Every sink beyond a macro row's inner edge is
# therefore driven by a branch buffer at the inner mouth of the nearest gap
# or end channel of that row, from where the way to the sink is as short as
# the estimates take it.
set branch_buffer sky130_fd_sc_hd__clkbuf_16

# cut_by_y PINS: the clock pins of gates cut by the gates' y into parts of
# about rib_pins registers each. One gate rib for a whole column spread its
# registers over up to 0.34 ns once extracted (columns 2 and 3, 1,407 and
# 1,630 pins), and the gates of the south gap 0.32 ns on one branch, while
# ribs of 100 to 300 pins spread 0.06 to 0.12 ns.
set rib_pins 450

proc cut_by_y {pins} {
    global block rib_pins
    set gates {}
    set total 0
    foreach pin $pins {
        set gate  [$block findInst [get_full_name [$pin instance]]]
        set count [llength [[[$gate findITerm GCLK] getNet] getITerms]]
        lappend gates [list [lindex [$gate getLocation] 1] $count $pin]
        incr total $count
    }
    set parts [expr {max(1, int(round($total / double($rib_pins))))}]
    set groups {}
    set group  {}
    set sum    0
    foreach gate [lsort -integer -index 0 $gates] {
        lassign $gate y count pin
        lappend group $pin
        incr sum $count
        if {$sum >= ([llength $groups] + 1) * $total / double($parts) && [llength $groups] < $parts - 1} {
            lappend groups $group
            set group {}
        }
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# Gates and registers beyond a row take separate branch buffers at the
# same mouth, so the deep gated subtrees do not share a tree with the
# registers beside them. The gates at one mouth are cut by their y, each
# part with a branch buffer of its own.
set branch_groups {}
set far_gate_nets {}
foreach iterm [[[[lindex $spine end] findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set region [region_of $x $y]
    if {$region eq "centre"} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set kind gates
        lappend far_gate_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
        set kind registers
    }
    dict lappend branch_groups "$region $kind" [pin_of $iterm]
}

# A group of fewer than small_registers registers beyond a row, or of a
# column in the centre band, joins the clock gates of its mouth or column,
# and the builder balances them with the registers below the gates. On its
# own such a group took a rib padded from the spine, and beyond a row a
# long branch as well, about 0.1 mW for one or two registers. With the
# column register ribs of 57 to 75 registers joined too, the clk skew came
# to 0.420 ns at ss.
set small_registers 8
set small_groups    {}

proc pin_place {pin} {
    global block
    [$block findInst [get_full_name [$pin instance]]] getLocation
}

# Index of the group of pins whose mean y lies nearest that of the pins given
proc nearest_group {groups pins} {
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_place $pin] 1}]] / double([llength $pins])}]
    set best 0
    set best_distance ""
    set index 0
    foreach group $groups {
        set group_y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex [pin_place $pin] 1}]] / double([llength $group])}]
        if {$best_distance eq "" || abs($group_y - $y) < $best_distance} {
            set best_distance [expr {abs($group_y - $y)}]
            set best $index
        }
        incr index
    }
    return $best
}

set joining {}
foreach key [dict keys $branch_groups] {
    lassign $key row gap_x gap_y kind
    set gates_key "$row $gap_x $gap_y gates"
    if {$kind eq "registers" && [llength [dict get $branch_groups $key]] < $small_registers
            && [dict exists $branch_groups $gates_key]} {
        dict set joining $gates_key [dict get $branch_groups $key]
        dict unset branch_groups $key
    }
}

set branch_nets {}
dict for {key pins} $branch_groups {
    lassign $key row gap_x gap_y kind
    set groups [expr {$kind eq "gates" ? [cut_by_y $pins] : [list $pins]}]
    if {[dict exists $joining $key]} {
        set registers [dict get $joining $key]
        set index [nearest_group $groups $registers]
        lset groups $index [concat [lindex $groups $index] $registers]
        lappend small_groups $registers
    }
    foreach group $groups {
        set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $group \
                        -location [list [expr {$gap_x / double($dbu)}] [expr {$gap_y / double($dbu)}]] \
                        -buffer_name clk_${row}_branch -net_name clk_${row}_branch]
        lappend branch_nets [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    }
}
set branch_nets [lmap net $branch_nets {$net getName}]
puts "[llength $branch_nets] branch buffers at the gap mouths"

# =============================================================================
# Ribs
# =============================================================================

# Each sink left on the spine is taken by the column of the nearest spine
# buffer. A column has ribs for its clock gates, cut by their y, one for its
# free registers and one for each branch, so that the gates, whose subtrees
# are deepest, get the shortest way from the spine. A rib is a clkbuf_16 two
# rows above its spine buffer.
set rib_buffer sky130_fd_sc_hd__clkbuf_16

set columns {}
foreach iterm [[[[lindex $spine end] findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set column 0
    for {set stage 1} {$stage < [llength $spine]} {incr stage} {
        lassign [[lindex $spine $stage] getLocation] spine_x
        lassign [[lindex $spine $column] getLocation] best_x
        if {abs($spine_x - $x) < abs($best_x - $x)} {
            set column $stage
        }
    }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set kind gates
    } elseif {[string match clk_*_branch* [$inst getName]]} {
        set kind branch_[$inst getId]
    } else {
        set kind registers
    }
    dict lappend columns "$column $kind" [pin_of $iterm]
}

foreach key [dict keys $columns] {
    lassign $key column kind
    if {$kind ne "gates"} {
        continue
    }
    set parts [cut_by_y [dict get $columns $key]]
    if {[dict exists $columns "$column registers"]
            && [llength [dict get $columns "$column registers"]] < $small_registers} {
        set registers [dict get $columns "$column registers"]
        set index [nearest_group $parts $registers]
        lset parts $index [concat [lindex $parts $index] $registers]
        lappend small_groups $registers
        dict unset columns "$column registers"
    }
    set part 0
    foreach pins $parts {
        dict set columns "$column gates_$part" $pins
        incr part
    }
    dict unset columns $key
}
puts "[llength $small_groups] small register groups join clock gates: [lmap group $small_groups {llength $group}]"

set ribs      {}
set rib_nets  {}
foreach key [lsort [dict keys $columns]] {
    lassign $key column kind
    lassign [[lindex $spine $column] getLocation] x y
    set y [expr {$y + 2 * $row_height}]

    # The gate ribs of a cut column take a clkbuf_8, whose input loads the
    # spine half as much. With clkbuf_16 the spine buffer of column 4 drove
    # the inputs of its ribs at 0.228 ns once extracted.
    set cell $rib_buffer
    if {[string match gates_* $kind] && [dict exists $columns "$column gates_1"]} {
        set cell sky130_fd_sc_hd__clkbuf_8
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [dict get $columns $key] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clk_rib_${column}_$kind -net_name clk_rib_${column}_$kind]
    set rib [$block findInst [get_full_name $buffer]]
    set input [$rib findITerm A]
    $input disconnect
    $input connect [[[lindex $spine $column] findITerm X] getNet]
    lappend ribs $rib
    if {![string match branch_* $kind]} {
        lappend rib_nets [[$rib findITerm X] getNet]
    }
}
set rib_nets [lmap net $rib_nets {$net getName}]
puts "[llength $ribs] ribs"

# =============================================================================
# Column drivers
# =============================================================================

# The ribs of a column hang on a clkbuf_16 beside its spine buffer, fed from
# the spine buffer's own input, so that a spine net drives only the next
# spine buffer and the next column driver. Every rib keeps its number of
# stages from the pin, and a pad put in front of a rib no longer changes the
# spine. The spine net of column 2 drove the next stage and nine rib pads
# through 0.12 pF at 0.213 ns once extracted. The last column keeps its ribs
# on the last spine buffer, which has no next stage.
set column_drivers {}
for {set column 0} {$column < [llength $spine] - 1} {incr column} {
    set spine_buffer [lindex $spine $column]
    set pins {}
    foreach rib $ribs {
        if {[[$rib findITerm A] getNet] eq [[$spine_buffer findITerm X] getNet]} {
            lappend pins [pin_of [$rib findITerm A]]
        }
    }
    if {![llength $pins]} {
        continue
    }
    lassign [$spine_buffer getLocation] x y
    set buffer [insert_buffer -buffer_cell $rib_buffer -load_pins $pins \
                    -location [list [expr {$x / double($dbu)}] [expr {($y - 2 * $row_height) / double($dbu)}]] \
                    -buffer_name clk_spine_column_$column -net_name clk_spine_column_$column]
    set driver [$block findInst [get_full_name $buffer]]
    set input [$driver findITerm A]
    $input disconnect
    $input connect [[$spine_buffer findITerm A] getNet]
    lappend column_drivers $driver
}
puts "[llength $column_drivers] column drivers"

# =============================================================================
# Clock nets
# =============================================================================

# The builder grows each gated subtree from a root buffer of its own, which
# the gate drives alone. A gate root placed by the flow in front of it only
# added a stage. Nets behind a gate get no tree unless they are named.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Nets of the trunk, spine, ribs, branches and gates are marked as clock
# nets, so that later repair leaves them to the tree builder. Repair on the
# global routes had put two buffers into each trunk net (0.4 ns on clk).
set clock_nets [concat clk reg_clk $branch_nets $gate_nets]
foreach inst [concat $spine $column_drivers $ribs] {
    lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[regexp {^reg_clk_(trunk_|tap)} [$inst getName]]} {
        lappend clock_nets [[[$inst findITerm X] getNet] getName]
    }
}
foreach name $clock_nets {
    [$block findNet $name] setSigType CLOCK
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
set far_slew         0.145

set_max_transition $clock_inner_slew -clock_path [all_clocks]
estimate_parasitics -placement

# The gated subtrees are built first, then the branches and the ribs, so that
# each tree above sees the insertion delay of those below it.
# The gates of reg_clk hold 10 to 32 registers each, for which the builder
# made two levels, and reg_clk then missed its insertion delay by that
# level. Each drives two clkbuf_16 instead, one for each half of its
# registers, since one clkbuf_16 left 65 pins over 0.200 ns. A leaf stands
# midway between its gate and the centroid of its half. At the centroids the
# gate drove both leaves at 0.203 ns on the global routes.
set near_gate_nets {}
foreach net $gate_nets {
    set gate [[[$block findNet $net] getFirstOutput] getInst]
    if {[[[$gate findITerm CLK] getNet] getName] eq $reg_clk_tap_net} {
        lassign [$gate getLocation] gate_x gate_y
        set sinks [lmap iterm [[$block findNet $net] getITerms] {
            if {![$iterm isInputSignal]} continue
            list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm
        }]
        set sinks [lsort -integer -index 0 $sinks]
        set half  [expr {[llength $sinks] / 2}]
        foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
            set x [expr {round(([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]) + $gate_x) / 2)}]
            set y [expr {round(([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]) + $gate_y) / 2)}]
            set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap sink $part {pin_of [lindex $sink 2]}] \
                            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                            -buffer_name reg_clk_leaf -net_name reg_clk_leaf]
            [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
        }
    } elseif {$net ni $far_gate_nets} {
        lappend near_gate_nets $net
    }
}
clock_trees $near_gate_nets          ""          $clock_buffers $clock_max_skew $clock_max_slew

# Beyond the macro rows the nets run through the gaps, where the routes
# detour most, and some that the builder had sized to 0.175 ns on the
# estimates came out at 0.201 to 0.206 ns once extracted. The gated subtrees
# and branch trees there are built to far_slew. Built to 0.160 ns, six of
# their drivers on one placement came out over the trim's 0.190 ns, and the
# trim's repairs spread the registers of one rib over 0.25 ns.
set_max_transition $far_slew -clock_path [all_clocks]
clock_trees $far_gate_nets           ""          $clock_buffers $clock_max_skew $far_slew
clock_trees $branch_nets             $clock_root $clock_buffers $clock_max_skew $far_slew
set_max_transition $clock_inner_slew -clock_path [all_clocks]
clock_trees $rib_nets                ""          $clock_buffers $clock_max_skew $clock_max_slew
clock_trees [list $reg_clk_tap_net]  ""          $clock_buffers $clock_max_skew $clock_max_slew

# =============================================================================
# Clock nets on the global routes
# =============================================================================

# The trees are judged on global routes with the maximum extraction rules,
# which sign-off uses at ss. A driver with a pin over route_slew on them
# takes the next larger size.
set route_slew 0.175
set larger {
    sky130_fd_sc_hd__clkbuf_4  sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_8     sky130_fd_sc_hd__clkbuf_16
}

set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
estimate_parasitics -global_routing

# =============================================================================
# Clock gates beside their loads
# =============================================================================

# A gate has no larger size. An sdlclkp_4 gives 0.152 ns at 23.8 fF at ss,
# so a gate is held to gate_slew here, the bound of a driver made smaller
# for power. A gate over it takes a copy for each builder buffer it drives
# beyond the first, each copy beside its buffer, and a gate with one buffer
# moves beside it. u_stage2_gate drove two clkbuf_16 124 um apart at
# 0.224 ns here, and 0.216 ns once extracted.
set gate_slew      0.150
set gate_max_loads 4

proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
    return $worst
}

# The gates of reg_clk drive two leaves midway to their registers by design,
# and are left out.
set gates_over {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]
            && [[[$inst findITerm CLK] getNet] getName] ne $reg_clk_tap_net
            && [net_worst_slew [[$inst findITerm GCLK] getNet]] > $gate_slew} {
        lappend gates_over $inst
    }
}

set gate_copies 0
if {[llength $gates_over]} {
    global_route -start_incremental
    foreach inst $gates_over {
        set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set buffers [lmap iterm $loads {
            if {![is_buffer [$iterm getInst]]} continue
            set iterm
        }]
        if {[llength $buffers] != [llength $loads] || [llength $loads] > $gate_max_loads} {
            puts "[$inst getName]: [llength $loads] loads, not all builder buffers, left in place"
            continue
        }
        set gate $inst
        foreach iterm $loads {
            if {$gate eq ""} {
                incr clones
                incr gate_copies
                set gate [odb::dbInst_create $block [$inst getMaster] clk_gate_clone_$clones]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block clk_gated_$clones]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                $iterm disconnect
                $iterm connect $net
            }
            lassign [[$iterm getInst] getLocation] x y
            $gate setLocation $x [expr {$y + $row_height}]
            $gate setPlacementStatus PLACED
            set gate ""
        }
        puts "[$inst getName]: [llength $loads] builder buffers, [expr {[llength $loads] - 1}] copies"
    }
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "[llength $gates_over] clock gates over $gate_slew ns, $gate_copies copies"

# =============================================================================
# Clock drivers on the global routes
# =============================================================================

# SRAM clock pins are held to sram_route_slew here, 0.02 ns inside their
# 0.150 ns limit. One placement of release 1.4 gave 0.168 ns on these routes.
set sram_route_slew 0.130

set resized {}
set at_largest {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set bound [expr {[[[$iterm getInst] getMaster] isBlock] ? $sram_route_slew : $route_slew}]
    if {[get_property $pin slew_max] <= $bound} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master] && [$inst getName] ni $resized} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        lappend resized [$inst getName]
    } elseif {![dict exists $larger $master]} {
        lappend at_largest [get_full_name $pin]
    }
}
puts "[llength $resized] clock drivers resized on the global routes,\
    [llength [lsort -unique $at_largest]] pins over their bound behind drivers at their largest size"

# A branch rib drives the branch buffer at its gap mouth over one long wire
# from the spine. Where that buffer's pin is over the bound, a repeater
# halfway takes it here, so that the pads take up its delay. Left to the
# routing stage, the trim moved the branch buffers towards the spine, and
# the moves went on down their trees.
set branch_repeaters {}
foreach name [lsort -unique $at_largest] {
    set driver [[[$block findITerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_rib_*_branch_* [[$driver getInst] getName]]} {
        continue
    }
    dict set branch_repeaters [[$driver getInst] getName] [$driver getInst]
}
if {[dict size $branch_repeaters]} {
    global_route -start_incremental
    dict for {name inst} $branch_repeaters {
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        puts "branch rib $name: repeaters [add_repeaters $inst $loads sky130_fd_sc_hd__clkbuf_16]"
    }
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "[dict size $branch_repeaters] branch ribs over their bound take repeaters"

# Most builder buffers that drive a short net are clkbuf_16 or buf_8, whose
# own switching is a third of the clock power. A driver under light_load
# takes a clkbuf_8, one under small_load a clkbuf_4, unless a pin it drives
# then goes over light_slew. With route_slew as the bound, 11 pins came out
# at 0.201 ns once extracted, and 4 SRAM clock pins over their 0.15 ns, so
# drivers of SRAM clock pins keep their size.
set light_load 0.050
set small_load 0.025
set light_slew 0.150
set lighter {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_8}

set downsized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $lighter || [$inst getName] in $resized || [regexp {^(clk_spine|clk_rib|reg_clk_)} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {[[$inst findITerm A] getNet] eq "NULL" || [$output getNet] eq "NULL"
            || [get_property [pin_of [$inst findITerm A]] clocks] eq ""} {
        continue
    }
    set drives_macro 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {$drives_macro} {
        continue
    }
    set load [get_property [get_nets [[$output getNet] getName]] capacitance]
    if {$load >= $light_load} {
        continue
    }
    set smaller [expr {$load < $small_load ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    lappend downsized [list $inst $master]
}
set restored 0
foreach item $downsized {
    lassign $item inst master
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [get_property [pin_of $iterm] slew_max] > $light_slew} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
            break
        }
    }
}
puts "[expr {[llength $downsized] - $restored}] clock drivers under $light_load pF made smaller, $restored kept"

# =============================================================================
# Padding on the global routes
# =============================================================================

# Gates and ribs are slowed by delay cells in front of them until the mean
# arrival of the registers and SRAM clock pins below each is within pad_band
# of the latest. On placement estimates with the nominal rules the ribs of
# delay cells came out early once routed, so the padding is done on the
# global routes.
set pad_band 0.04

set rib_sinks [lmap rib $ribs {clock_sinks_below [[$rib findITerm X] getNet]}]

# delay cells, largest first, with their delay at ss on the global routes
set pad_delay {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.45
    sky130_fd_sc_hd__clkbuf_2        0.22
    sky130_fd_sc_hd__clkbuf_1        0.17
}

# One incremental pass without a change comes first, so that every round
# measures routes that went through the same steps.
global_route -start_incremental
set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental

# =============================================================================
# Gate padding
# =============================================================================

# The builder balances the gates of one rib tree against each other only
# coarsely, and on the global routes their means spread by up to 0.36 ns
# inside one rib. Within each rib, every gate is padded towards the latest
# unpadded gate of that rib.
proc gates_below {net} {
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                lappend gates $inst
            } elseif {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $gates
}

proc pad_cell_for {missing} {
    global pad_delay pad_band
    dict for {cell delay} $pad_delay {
        if {$delay <= $missing + $pad_band / 2} {
            return $cell
        }
    }
    return ""
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
            }
        }
    }
    return $worst
}

set rib_gates {}
foreach rib $ribs {
    set gates [gates_below [[$rib findITerm X] getNet]]
    if {[llength $gates] > 1} {
        lappend rib_gates [lmap gate $gates {list $gate [clock_sinks_below [[$gate findITerm GCLK] getNet]]}]
    }
}

set padded_gates {}
set gate_pads 0
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set added 0
    foreach gates $rib_gates {
        set means  [lmap item $gates {rib_mean [lindex $item 1]}]
        set latest 0.0
        foreach item $gates mean $means {
            if {[[lindex $item 0] getName] ni $padded_gates} {
                set latest [expr {max($latest, $mean)}]
            }
        }
        foreach item $gates mean $means {
            set gate [lindex $item 0]
            set pad_cell [pad_cell_for [expr {$latest - $mean}]]
            if {$latest - $mean <= $pad_band} {
                continue
            }

            # A gate missing less than the shortest delay cell takes the
            # weaker gate instead, while its own loads stay under light_slew.
            # The two gates of rib 0 stayed 0.11 ns apart without it. An
            # SRAM port gate drives its macro's clock pin, which is held to
            # sram_route_slew, so it keeps its size.
            if {$pad_cell eq ""} {
                set drives_sram 0
                foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {[[[$iterm getInst] getMaster] isBlock]} {
                        set drives_sram 1
                    }
                }
                if {!$drives_sram && [[$gate getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
                    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
                    if {[worst_load_slew $gate] > $light_slew} {
                        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
                    } else {
                        lappend padded_gates [$gate getName]
                        incr added
                    }
                }
                continue
            }
            lassign [$gate getLocation] x y
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {$x / double($dbu)}] [expr {($y + $row_height) / double($dbu)}]] \
                -buffer_name clk_gate_pad -net_name clk_gate_pad
            lappend padded_gates [$gate getName]
            incr added
        }
    }
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
    incr gate_pads $added
    if {$added == 0} {
        break
    }
}
puts "$gate_pads gate pads in [llength $rib_gates] ribs"

# =============================================================================
# Rib padding
# =============================================================================

# Every rib gets a chain of delay cells in front of it, chosen afresh in
# each round so that its mean comes nearest the aim. The aim is set from the
# latest rib before any pad. Changing one pad at a time instead left the
# south-gap branch rib of column 4 going 0.13 ns past the aim and back in
# alternate rounds until the last one.
set pad_corners [list $corner_slow $corner_typical $corner_fast]

# A rib's mean with a chain it has had is taken as measured. With any other
# chain it is taken as its mean without pads, plus the chain's sum in the
# table, plus the mean error of the table on the chains it has had, at each
# corner apart. A pad's delay depends on its place in the chain, and the
# rib's own delay on the slew that the last pad gives it, so the table alone
# left the large ribs 0.14 ns apart.
set mean_seen {}
set mean_bare {}

proc predicted_mean {rib_name chain corner} {
    global mean_seen mean_bare
    if {[dict exists $mean_seen $corner $rib_name $chain]} {
        return [dict get $mean_seen $corner $rib_name $chain]
    }
    set bare   [dict get $mean_bare $corner $rib_name]
    set errors {}
    if {[dict exists $mean_seen $corner $rib_name]} {
        dict for {seen mean} [dict get $mean_seen $corner $rib_name] {
            if {[llength $seen]} {
                lappend errors [expr {$mean - $bare - [table_delay $seen $corner]}]
            }
        }
    }
    set error [expr {[llength $errors] ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
    expr {$bare + [table_delay $chain $corner] + $error}
}

# Large ribs hold at least large_share of the pins below all ribs, as in the
# clock check.
set large_share 0.02
set all_rib_pins [tcl::mathop::+ 0 {*}[lmap sinks $rib_sinks {llength $sinks}]]
set large_ribs   [lmap rib $ribs sinks $rib_sinks {
    if {[llength $sinks] < $large_share * $all_rib_pins} continue
    $rib getName
}]

proc large_spread {means} {
    global ribs large_ribs
    set large {}
    foreach rib $ribs mean $means {
        if {[$rib getName] in $large_ribs} {
            lappend large $mean
        }
    }
    expr {[tcl::mathfunc::max {*}$large] - [tcl::mathfunc::min {*}$large]}
}

proc large_average {means} {
    global ribs large_ribs
    set large {}
    foreach rib $ribs mean $means {
        if {[$rib getName] in $large_ribs} {
            lappend large $mean
        }
    }
    expr {[tcl::mathop::+ {*}$large] / [llength $large]}
}

# The ss aim lies aim_margin past the latest rib. Chains shorter than about
# 0.5 ns come in steps of 0.15 ns or more, and without the margin the large
# ribs near the latest one stayed 0.06 to 0.16 ns off the aim. Longer chains
# come in steps of a few tens of ps. At tt and ff the aim is the average of
# the large ribs in the round before.
set aim_margin 0.25

# The ss aim stays at or under aim_ceiling. The extracted layout comes out
# 0.18 to 0.21 ns earlier than this aim, and the trim keeps the mean near it,
# so 5.13 ns holds the mean insertion delay near 4.95 ns, inside its 5.0 ns
# limit. Latest ribs at 4.957 and 5.137 ns put the aim at 5.207 and 5.387 ns
# and the mean at 5.01 and 5.18 ns. A rib later than the ceiling less its
# shortest chain then stays late by the difference.
set aim_ceiling 5.130

# A rib keeps its chain unless another comes nearer the aims by more than
# chain_gain, so that a few ps of change in the routes do not swap chains.
# Each cell of a chain counts cell_cost against it, so that of two chains
# about as near the aims the shorter one is taken.
set chain_gain 0.010
set cell_cost  0.002

# Once extracted, a rib comes out earlier than on the global routes by about
# 0.19 ns plus 0.014 to 0.023 ns for each ns of its chain (K10g on both
# placements), so a rib is aimed later by chain_shrink times its chain.
set chain_shrink 0.02

proc extracted_mean {rib_name mean corner} {
    global mean_bare chain_shrink
    expr {$mean - $chain_shrink * ($mean - [dict get $mean_bare $corner $rib_name])}
}

# Largest miss of a chain over the corners that have an aim
proc chain_miss {rib_name chain} {
    global aims cell_cost
    set miss 0.0
    dict for {corner aim} $aims {
        set miss [expr {max($miss, abs($aim - [extracted_mean $rib_name [predicted_mean $rib_name $chain $corner] $corner]))}]
    }
    expr {$miss + $cell_cost * [llength $chain]}
}

set best_spread 1e9
set best_chains {}
set rib_chains  {}
set aims        {}
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -global_routing
    set spreads {}
    foreach corner $pad_corners {
        set means [lmap sinks $rib_sinks {rib_mean $sinks $corner}]
        foreach rib $ribs mean $means {
            if {$round == 0} {
                dict set mean_bare $corner [$rib getName] $mean
            } else {
                dict set mean_seen $corner [$rib getName] [dict get $rib_chains [$rib getName]] $mean
            }
        }
        set adjusted [lmap rib $ribs mean $means {extracted_mean [$rib getName] $mean $corner}]
        if {$round == 0 && $corner eq $corner_slow} {
            dict set aims $corner [expr {min([tcl::mathfunc::max {*}$means] + $aim_margin, $aim_ceiling)}]
        } elseif {$round > 0 && $corner ne $corner_slow} {
            dict set aims $corner [large_average $adjusted]
        }
        dict set spreads $corner [large_spread $adjusted]
        if {$corner eq $corner_slow} {
            set slow_means $means
        }
    }
    set spread [tcl::mathfunc::max {*}[dict values $spreads]]
    puts [format "pad round %d: rib means %.3f to %.3f ns at ss, large ribs %s ns apart, aim %.3f ns" $round \
        [tcl::mathfunc::min {*}$slow_means] [tcl::mathfunc::max {*}$slow_means] \
        [join [lmap {corner value} $spreads {format "%.3f" $value}] /] [dict get $aims $corner_slow]]
    if {$round > 0 && $spread < $best_spread} {
        set best_spread $spread
        set best_chains $rib_chains
    }

    set next_chains {}
    foreach rib $ribs mean $slow_means sinks $rib_sinks {
        set rib_name [$rib getName]
        set bare   [dict get $mean_bare $corner_slow $rib_name]
        set best   [rib_chain $rib_name]
        set error  [expr {[chain_miss $rib_name $best] - $chain_gain}]
        foreach chain [chains_for [expr {[dict get $aims $corner_slow] - $bare}]] {
            set miss [chain_miss $rib_name $chain]
            if {$miss < $error - 0.001} {
                set best  $chain
                set error $miss
            }
        }
        dict set next_chains $rib_name $best
        puts [format "  %-36s %4d sinks mean %.3f bare %.3f: %s" $rib_name [llength $sinks] \
            $mean $bare [expr {[llength $best] ? [lmap cell $best {string range $cell 16 end}] : "none"}]]
    }
    if {$next_chains eq $rib_chains} {
        break
    }

    global_route -start_incremental
    dict for {rib_name chain} $next_chains {
        set_rib_chain $rib_name $chain
    }
    set rib_chains $next_chains
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
}

# The round with the smallest band of the large ribs over the corners is
# kept.
if {$best_chains ne "" && $best_chains ne $rib_chains} {
    global_route -start_incremental
    dict for {rib_name chain} $best_chains {
        set_rib_chain $rib_name $chain
    }
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
}
# A gate made weaker in the gate padding can end over route_slew once the
# pads are in, and then takes sdlclkp_4 again.
estimate_parasitics -global_routing
set restored_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_2"
            && [net_worst_slew [[$inst findITerm GCLK] getNet]] > $route_slew} {
        lappend restored_gates $inst
    }
}
if {[llength $restored_gates]} {
    global_route -start_incremental
    foreach inst $restored_gates {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
    set_placement_padding -masters $padded_masters -left $conb_padding -right $conb_padding
    detailed_placement
    global_route -end_incremental
}
puts "[llength $restored_gates] weaker clock gates over $route_slew ns restored"

set pads [llength [concat {*}[dict values $rib_pads]]]
estimate_parasitics -global_routing
set means [lmap sinks $rib_sinks {rib_mean $sinks}]
puts [format "%d pad cells, rib means %.3f to %.3f ns, large ribs %.3f ns apart" $pads \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [large_spread $means]]
foreach rib $ribs mean $means {
    puts [format "rib %-40s %.3f ns  %s" [$rib getName] $mean [lmap cell [rib_chain [$rib getName]] {string range $cell 16 end}]]
}

# Band and skew of clk at each corner, without derates as the clock check
# reads them. The build aims at band_aim and skew_aim, inside the 0.10 and
# 0.35 ns limits of the final layout. The constraints are read again below,
# which restores the derates.
set band_aim 0.07
set skew_aim 0.30
unset_timing_derate
set register_pins [lmap pin [concat {*}$rib_sinks] {
    if {![string match */CLK [get_full_name $pin]]} continue
    set pin
}]
foreach corner $pad_corners {
    set corner_means [lmap sinks $rib_sinks {rib_mean $sinks $corner}]
    set band [large_spread [lmap rib $ribs mean $corner_means {extracted_mean [$rib getName] $mean $corner}]]
    set arrivals [lmap pin $register_pins {pin_arrival $pin $corner}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "clk at %s on the global routes: large ribs %.3f ns apart (aim %.2f), skew %.3f ns (aim %.2f)%s" \
        $corner $band $band_aim $skew $skew_aim \
        [expr {$band > $band_aim || $skew > $skew_aim ? ", over its aim" : ""}]]
}
foreach net [$block getNets] {
    if {[string match clk_pad* [$net getName]]} {
        $net setSigType CLOCK
    }
}
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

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
