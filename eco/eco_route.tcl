# =============================================================================
# eco_route.tcl -- detailed routes of the ECO, routed repair and antennas
# =============================================================================

source flow/settings.tcl
source tools/pnr_steps.tcl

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
read_db $::env(ECO_FLOW_DIR)/eco_1_edit.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block   [ord::get_db_block]
set reports $::env(ECO_FLOW_DIR)/reports

# Antenna repair legalizes its diodes, and moved a placed diode to do so.
# Every placed cell is therefore FIRM (fixed) during this stage, and checked
# after. The start cells, marked by the edit stage, keep their sizes.
set placed [dict create]
set start_count 0
set new_names {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set start [expr {[odb::dbBoolProperty_find $inst eco_start] ne "NULL"}]
    if {$status ne "NONE"} {
        dict set placed [$inst getName] [list $status [$inst getLocation] [$inst getOrient] $start]
        $inst setPlacementStatus FIRM
    }
    if {$start} {
        incr start_count
    } else {
        lappend new_names [$inst getName]
    }
}
if {$start_count == 0} {
    error "no start cell is marked"
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]

# =============================================================================
# Detailed routes
# =============================================================================

proc route_details {} {
    detailed_route \
        -bottom_routing_layer $::signal_layer_min \
        -top_routing_layer    $::signal_layer_max \
        -output_drc           $::reports/eco_2_route.drc.rpt \
        -verbose 1
}

# The router keeps the wires of the start database and routes the nets that
# the edit stage left without them.
route_details

# =============================================================================
# Repair on extracted wires
# =============================================================================

# As in the flow's routed stage, long new nets are repaired for slew, load
# and setup on the maximum extraction rules, and routed again. The shift
# paths keep scan_en free for hold, which routed repair leaves alone.
set rules_maximum $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set slew_margin_routed 10
set cap_margin_routed  10

set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__and2_0] -left $conb_padding -right $conb_padding
set_case_analysis 0 [get_ports scan_en]
repair_routes $rules_maximum $slew_margin_routed $cap_margin_routed $signal_layer_min $signal_layer_max

# =============================================================================
# Antennas
# =============================================================================

# Rerouted long nets can break the antenna rule again. Diodes alone mend
# them, since bridges would move the routes of nets that break no rule.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/$checkpoint_out.antenna_$round.rpt]
    puts "eco: antenna round $round, $antennas violations"
    if {$antennas == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
    global_connect
    route_details
}

# =============================================================================
# Start cells in place
# =============================================================================

# Repair may take back a buffer of the edit stage, but no start cell
set moved {}
dict for {name state} $placed {
    lassign $state status location orient start
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$start} {
            error "start cell $name was removed"
        }
        continue
    }
    $inst setPlacementStatus $status
    if {$start && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved, [lindex $moved 0] among them"
}

# =============================================================================
# Outputs and reports
# =============================================================================

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/$checkpoint_out.antenna.rpt]

write_db      $::env(ECO_FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(ECO_FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(ECO_FLOW_DIR)/$checkpoint_out.v

# The cells that the ECO added, for its picture and record
set added {}
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_start] eq "NULL"} {
        lappend added [$inst getName]
    }
}
set handle [open $reports/$checkpoint_out.added.txt w]
puts $handle [join [lsort $added] "\n"]
close $handle

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "router violations" $violations]
puts $handle [format "%-32s %10d" "antenna violations" $antennas]
puts $handle [format "%-32s %10d" "cells added by the ECO" [llength $added]]
close $handle
