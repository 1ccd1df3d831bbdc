# =============================================================================
# detail_route.tcl -- detailed routes on met1 to met4
# =============================================================================

source flow/settings.tcl
source tools/pnr_steps.tcl

set checkpoint_in  9_global_route
set checkpoint_out 10_detail_route

# =============================================================================
# Design at the slow and fast corners
# =============================================================================

# The router times its nets, so the corners and the constraints are loaded.
# The clock trim reads the rib means at the typical corner too.
set corner_slow    ss_100C_1v60
set corner_fast    ff_n40C_1v95
set corner_typical tt_025C_1v80

define_corners $corner_slow $corner_fast $corner_typical
foreach corner [list $corner_slow $corner_fast $corner_typical] {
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

set reports $::env(FLOW_DIR)/reports

# =============================================================================
# Detailed routes
# =============================================================================

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $reports/$checkpoint_out.drc.rpt \
    -verbose 1

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Some nets come out of routing longer than their estimates, past the slew or
# load limits or the setup target. They are repaired on extracted parasitics
# and routed again. One flop's output net into the cancel lane's multiplier
# took 78 fF once routed, and its path kept +0.295 ns at sign-off against
# the 0.40 ns target, so setup is repaired to that target here too. Hold was
# repaired with margin before routing, and padding it here again added over
# a thousand buffers for no failing end. Extraction takes the maximum RC
# rules, since the limits bind at the slow corner.
set rules_maximum $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set setup_margin_routed 0.40
set slew_margin_routed  10
set cap_margin_routed   10

# New cells keep the padding of the earlier legalizations.
set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__and2_0] -left $conb_padding -right $conb_padding

repair_routes $rules_maximum $setup_margin_routed $slew_margin_routed $cap_margin_routed \
    $signal_layer_min $signal_layer_max

# =============================================================================
# Clock trees on the extracted routes
# =============================================================================

source flow/clock_trim.tcl

# =============================================================================
# Hold on the extracted layout
# =============================================================================

# The trim moves rib clocks after every repair. Hold between reference FIFO
# entries on the south-gap ribs of column 4 then came to +0.077 ns at ff at
# sign-off, under the 0.08 ns target. The ends under a margin of 0.10 ns are
# repaired on the trim's extraction, which is the sign-off's, and their nets
# are routed again.
set hold_margin_routed 0.10

extract_corners
begin_edit
repair_timing -hold -hold_margin $hold_margin_routed
end_edit {}

# =============================================================================
# Spare clusters
# =============================================================================

source flow/spare_repair.tcl

# Nets routed again in the trim can break the antenna rules anew.
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/$checkpoint_out.antenna.rpt]
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route \
        -bottom_routing_layer $signal_layer_min \
        -top_routing_layer    $signal_layer_max \
        -output_drc           $reports/$checkpoint_out.drc.rpt \
        -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas   [check_antennas -report_file $reports/$checkpoint_out.antenna.rpt]
}

write_db      $::env(FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(FLOW_DIR)/$checkpoint_out.v

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "router violations" $violations]
puts $handle [format "%-32s %10d" "antenna violations" $antennas]
close $handle
