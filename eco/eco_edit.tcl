# =============================================================================
# eco_edit.tcl -- changed cones into the routed database, placed and repaired
# =============================================================================

source flow/settings.tcl

set checkpoint_out eco_1_edit

# =============================================================================
# Design at the slow and fast corners
# =============================================================================

set corner_slow ss_100C_1v60
set corner_fast ff_n40C_1v95

define_corners $corner_slow $corner_fast
foreach corner [list $corner_slow $corner_fast] {
    read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(LIB_DIR)/${sram_master}_TT_1p8V_25C.lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(ECO_FLOW_DIR)/reports
file mkdir $reports

# Every cell of the start database, with its placement status and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# The route stage finds the start cells by this mark.
foreach inst [$block getInsts] {
    odb::dbBoolProperty_create $inst eco_start 1
}

# =============================================================================
# Edits
# =============================================================================

# The generated list holds the cells of the changed cones, with their nets
# into registers, clock gates, macros and ports, and the endpoints to move.
source $::env(ECO_EDITS)

remove_fillers
global_route -start_incremental

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A port's logic hangs on the output of its input buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# net_of REFERENCE: the database net of a leaf or a new net
proc net_of {reference} {
    lassign $reference kind first second
    switch $kind {
        port { return [port_net $first] }
        pin  { return [pin_net $first $second] }
        net {
            set net [$::block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $first]
            }
            return $net
        }
    }
    error "unknown reference $reference"
}

# New cells
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name source_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        set net [net_of $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# Endpoints move onto the new logic. An output port moves at its output
# buffer.
set old_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint key reference
    set net [net_of $reference]
    if {[string match port:* $key]} {
        set bterm [$block findBTerm [string range $key 5 end]]
        set iterm ""
        foreach candidate [[$bterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set iterm [[$candidate getInst] findITerm A]
            }
        }
        if {$iterm eq "" || $iterm eq "NULL"} {
            error "output port $key has no output buffer"
        }
    } else {
        set slash [string last / $key]
        set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no endpoint cell for $key"
        }
        set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# =============================================================================
# Dead logic
# =============================================================================

# A cell is dead when none of its outputs reaches a load other than an
# antenna diode. Registers, clock gates, macros, port buffers and the cells
# of the clock trees are never removed here.
proc is_keeper {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 1
    }
    set name [$master getName]
    foreach pattern {*__sdf* *__df* *__sdlclkp* *__conb* *__tapvpwrvgnd* *__fill* *__diode*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc live_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[live_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_keeper $driver]} {
        continue
    }
    set alive 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
            set alive 1
        }
    }
    if {$alive} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $input_net
        }
    }
    foreach iterm [$driver getITerms] {
        set output_net [$iterm getNet]
        if {$output_net ne "NULL" && [$iterm isOutputSignal]} {
            foreach diode [$output_net getITerms] {
                set diode_inst [$diode getInst]
                if {$diode_inst ne $driver} {
                    lappend removed [$diode_inst getName]
                    odb::dbInst_destroy $diode_inst
                }
            }
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
        touch $input_net
        lappend queue $input_net
    }
}

# Nets left without pins go too
set empty_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $empty_nets empty nets removed"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of the pins that it connects to, taken
# from placed cells, and then legalizes with every other cell locked.
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set positions [dict create]
foreach inst $new_cells {
    dict set positions [$inst getName] {}
}
for {set pass 0} {$pass < 30} {incr pass} {
    set moved 0
    foreach inst $new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $positions $other_name]} {
                    set position [dict get $positions $other_name]
                    if {$position eq {}} {
                        continue
                    }
                } else {
                    set position [pin_centre $other]
                }
                incr xs [lindex $position 0]
                incr ys [lindex $position 1]
                incr count
            }
        }
        if {$count > 0} {
            set position [list [expr {$xs / $count}] [expr {$ys / $count}]]
            if {$position ne [dict get $positions [$inst getName]]} {
                incr moved
            }
            dict set positions [$inst getName] $position
        }
    }
    if {$moved == 0} {
        break
    }
}
set core [$block getCoreArea]
foreach inst $new_cells {
    set position [dict get $positions [$inst getName]]
    if {$position eq {}} {
        error "new cell [$inst getName] connects to nothing placed"
    }
    $inst setLocation [lindex $position 0] [lindex $position 1]
    $inst setPlacementStatus PLACED
}

# The legalizer moved some LOCKED neighbours of new cells by a few sites,
# so the start cells are FIRM (fixed) around each legalization and checked after it.
proc lock_start_cells {} {
    dict for {name state} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [lindex $state 0] ne "NONE" && ![string match sky130_fd_sc_hd__fill* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

proc unlock_start_cells {} {
    set moved {}
    dict for {name state} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [lindex $state 0] eq "NONE"} {
            continue
        }
        $inst setPlacementStatus [lindex $state 0]
        if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "[llength $moved] start cells moved, [lindex $moved 0] among them"
    }
}

set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__and2_0] -left $conb_padding -right $conb_padding
lock_start_cells
detailed_placement
unlock_start_cells
global_connect

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# =============================================================================
# Repair of the new logic
# =============================================================================

# The start cells keep their sizes, so repair works on the new cells and
# on buffers that it adds. The slew, load and hold margins are those of the
# global-route stage. New nets route round the wires already there, and
# the first routed ECO read 0.75 ns worse than its global routes, so setup
# keeps 0.4 ns in hand here and is repaired again once routed.
set slew_margin_route  35
set cap_margin_route   20
set setup_margin_route 0.40
set hold_margin_route  0.08

set_dont_touch [get_cells *]
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
unset_dont_touch [get_cells $new_names]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Repair legalizes what it adds as it goes, so the start cells stay fixed
# through it.
global_route -start_incremental
lock_start_cells
repair_design -slew_margin $slew_margin_route -cap_margin $cap_margin_route
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_route
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_route
repair_design -slew_margin $slew_margin_route -cap_margin $cap_margin_route
detailed_placement
unlock_start_cells
global_route -end_incremental
global_connect
check_placement

# =============================================================================
# Outputs and reports
# =============================================================================

write_db      $::env(ECO_FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(ECO_FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(ECO_FLOW_DIR)/$checkpoint_out.v

set handle [open $reports/$checkpoint_out.removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

estimate_parasitics -global_routing
report_checks -path_delay max -scenes $corner_slow -group_path_count 10 -digits 3 > $reports/$checkpoint_out.setup.rpt
report_checks -path_delay min -scenes $corner_fast -group_path_count 10 -digits 3 > $reports/$checkpoint_out.hold.rpt
set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "cells added by the edits" [llength $new_cells]]
puts $handle [format "%-32s %10d" "cells removed" [llength $removed]]
set_case_analysis 0 [get_ports scan_en]
foreach corner [list $corner_slow $corner_fast] {
    puts $handle [format "%-32s %10.3f" "setup WNS $corner (ns)" [sta::worst_slack -max -scene $corner]]
    puts $handle [format "%-32s %10.3f" "hold WNS $corner (ns)" [sta::worst_slack -min -scene $corner]]
}
close $handle
