# =============================================================================
# global_route.tcl -- global routes, repair on routes and antennas
# =============================================================================

source flow/settings.tcl

set checkpoint_in  8_cts
set checkpoint_out 9_global_route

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
read_db $::env(FLOW_DIR)/$checkpoint_in.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_en stays free in the flow, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]

# Wires are estimated with the kit's nominal extraction rules, as in the
# clock tree stage.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block   [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# =============================================================================
# SRAM antenna view
# =============================================================================

# The SRAM LEF states no gate area, so the antenna check cannot see the
# gates behind its pins. The run-time copy gives every input 0.06 um2,
# which is copied onto the macro's pins here.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set handle [open $::env(SRAM_ANTENNA_LEF)]
set pin ""
set pins_with_area 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        set mterm [$sram_master_db findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "pin $pin of $::env(SRAM_ANTENNA_LEF) is not on $sram_master"
        }
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area
        }
        incr pins_with_area
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $handle
if {$pins_with_area == 0} {
    error "$::env(SRAM_ANTENNA_LEF) gives no pin a gate area"
}
puts "$pins_with_area SRAM pins carry a gate area"

# =============================================================================
# Global routes
# =============================================================================

# Lower layers lose more capacity, so that detailed routing finds room at the
# cell pins and at the mouths of the channels between macros.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route -congestion_report_file $reports/$checkpoint_out.congestion.rpt

# =============================================================================
# Repair on routes
# =============================================================================

# The routes are estimated with the nominal extraction rules, and sign-off
# extracts the slow corner with the maximum ones. A long net to an SRAM pin
# on the port-0 edge (addr1[7]) came out at 0.200 ns against the 0.14 ns
# bound with a 20% slew margin, so the margin is 35%. Hold repaired to
# 0.08 ns here left +0.077 ns at ff once extracted, between two reference
# FIFO entries whose clocks part at the spine, and 0.10 ns left +0.073 ns
# between entries whose clocks part at the column driver of column 4, so
# hold is repaired to 0.12 ns. Setup is repaired to the 0.40 ns of the
# setup target. A margin of 0.02 ns gave +0.573 ns at sign-off on one
# placement and +0.108 ns on another.
set slew_margin_route  35
set cap_margin_route   20
set setup_margin_route 0.40
set hold_margin_route  0.12

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin_route -cap_margin $cap_margin_route
repair_timing -setup -setup_margin $setup_margin_route

# Power recovery sizes cells down on paths with slack, with scan_en at 0 as
# sign-off times func. The flow holds the scan_en paths to the func clock,
# which no mode of sign-off does, and with them under the margin the repair
# takes every change back. A margin of 0.45 ns left +0.367 ns at sign-off,
# where a smaller mux drove 97 fF on the weight_half_q paths, before the
# repair on the extracted routes restored the setup target there. On
# release 1.8's placement 0.50 ns left +0.719 ns at sign-off and 0.60 ns
# +0.519 ns, at the same power.
set recover_percent    100
set recover_margin     0.50

set_case_analysis 0 [get_ports scan_en]
repair_timing -recover_power $recover_percent -setup_margin $recover_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]

# The input port buffers keep their size through hold repair. Sized up to
# delay cells there, the slew repair after it sized them back, which left
# s_axis_main_tdata[56] at +0.015 ns of hold at ff against the 0.12 ns
# margin. The delay then goes ahead of the port buffer.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            lappend port_buffers $inst
        }
    }
}
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin_route
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
repair_design -slew_margin $slew_margin_route -cap_margin $cap_margin_route
# conb_1 and and2_0 keep a free site on each side, as in the clock tree stage.
set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__and2_0] -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================

repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
global_connect
check_placement
check_antennas -report_file $reports/$checkpoint_out.antenna.rpt

write_db      $::env(FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(FLOW_DIR)/$checkpoint_out.v

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing

report_checks -path_delay max -scenes $corner_slow -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $reports/$checkpoint_out.setup.rpt
report_checks -path_delay min -scenes $corner_fast -group_path_count 20 -digits 3 \
    > $reports/$checkpoint_out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/$checkpoint_out.limits.rpt

set handle [open $reports/$checkpoint_out.summary.rpt w]
foreach corner [list $corner_slow $corner_fast] {
    puts $handle [format "%-32s %10.3f" "setup WNS $corner (ns)" [sta::worst_slack -max -scene $corner]]
    puts $handle [format "%-32s %10.3f" "setup TNS $corner (ns)" [sta::total_negative_slack -max -scene $corner]]
    puts $handle [format "%-32s %10.3f" "hold WNS $corner (ns)" [sta::worst_slack -min -scene $corner]]
    puts $handle [format "%-32s %10.3f" "hold TNS $corner (ns)" [sta::total_negative_slack -min -scene $corner]]
}
puts $handle [format "%-32s %10d" "antenna violations" [ant::antenna_violation_count]]
close $handle

report_design_area

# =============================================================================
# Clock-path slew on the routes
# =============================================================================

# Sign-off extracts the slow corner with the maximum rules, so every clock
# pin is held to its limit here, on the global routes with those rules, and
# the stage fails before detailed routing if one is over.
set ::route_clock_slew_in_flow 1
set ::env(CHECK_SDC)    $::env(SDC)
set ::env(CHECK_REPORT) $reports/$checkpoint_out.clock_slew.rpt
source scripts/check_route_clock_slew.tcl
