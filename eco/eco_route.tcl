# =============================================================================
# eco_route.tcl -- routes of the edited nets on met1 to met4
# =============================================================================

source flow/settings.tcl
source tools/eco_steps.tcl

set checkpoint_in  eco_1_edit
set checkpoint_out eco_2_route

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
read_db $::env(ECO_FLOW_DIR)/$checkpoint_in.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block   [ord::get_db_block]
set reports $::env(ECO_FLOW_DIR)/reports

# =============================================================================
# Wires before routing
# =============================================================================

proc wire_table {block} {
    set table [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set table [$net getName] [list [$wire getLength] [$wire length] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $table
}

set wires_before [wire_table $block]

# =============================================================================
# Global routes of the edited nets
# =============================================================================

set handle [open $::env(ECO_FLOW_DIR)/$checkpoint_in.nets.txt]
set eco_nets [split [string trim [read $handle]] "\n"]
close $handle

global_route -start_incremental

foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "edited net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental

# =============================================================================
# Detailed routes
# =============================================================================

# The router keeps the wires of the start database and routes the nets left
# without them. Its antenna cure may add repeaters or diodes, which a metal
# change cannot, so it is left out here and antennas are mended below by
# routing alone.
set route_start [clock seconds]
eco_route $signal_layer_min $signal_layer_max $reports/$checkpoint_out.drc.rpt skip

# =============================================================================
# Antennas
# =============================================================================

proc eco_antennas {round} {
    set count 0
    set nets {}
    foreach name $::eco_nets {
        set report $::reports/$::checkpoint_out.antenna_$round.[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
        set violations [check_antennas -net $name -report_file $report]
        if {$violations > 0} {
            incr count $violations
            lappend nets $name
        } else {
            file delete $report
        }
    }
    puts "eco antennas, round $round: $count violations on [llength $nets] nets $nets"
    return $nets
}

# A violation is mended by the router's metal bridges, which lift the wire
# to a higher layer next to the gate. Should that leave one, the net is
# routed again on met3 and met4, with met1 and met2 left for the ways into
# its pins.
set antenna_nets [eco_antennas 1]
if {[llength $antenna_nets] > 0} {
    eco_route $signal_layer_min $signal_layer_max $reports/$checkpoint_out.drc.rpt bridges
    set antenna_nets [eco_antennas 2]
}
if {[llength $antenna_nets] > 0} {
    global_route -start_incremental
    foreach name $antenna_nets {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        net_layers $net met3-$signal_layer_max
    }
    global_route -end_incremental
    eco_route $signal_layer_min $signal_layer_max $reports/$checkpoint_out.drc.rpt skip
    set antenna_nets [eco_antennas 3]
}
set route_seconds [expr {[clock seconds] - $route_start}]

# =============================================================================
# Outputs and reports
# =============================================================================

# The router's own check over the whole layout, fill included
detailed_route -check_only -output_drc $reports/$checkpoint_out.drc.rpt
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/$checkpoint_out.antenna.rpt]

# Nets whose wires differ from the start, the edited ones and any that the
# router moved to make way
set wires_after [wire_table $block]
set rerouted {}
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        lappend rerouted $name
    }
}
foreach name [dict keys $wires_before] {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
set others 0
foreach name $rerouted {
    if {$name ni $eco_nets} {
        incr others
    }
}

write_db      $::env(ECO_FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(ECO_FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(ECO_FLOW_DIR)/$checkpoint_out.v

set handle [open $reports/$checkpoint_out.rerouted.txt w]
puts -nonewline $handle [join [lsort $rerouted] "\n"]
close $handle

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-36s %10d" "edited nets" [llength $eco_nets]]
puts $handle [format "%-36s %10d" "nets with new wires" [llength $rerouted]]
puts $handle [format "%-36s %10d" "nets moved to make way" $others]
puts $handle [format "%-36s %10d" "router violations" $violations]
puts $handle [format "%-36s %10d" "antenna violations, edited nets" [llength $antenna_nets]]
puts $handle [format "%-36s %10d" "antenna violations, all nets" $antennas]
puts $handle [format "%-36s %10d" "routing time (s)" $route_seconds]
close $handle

if {$violations > 0 || $antennas > 0} {
    error "$violations router violations and $antennas antenna violations left"
}
