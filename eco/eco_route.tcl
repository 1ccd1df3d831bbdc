# =============================================================================
# eco_route.tcl -- detailed routes of the ECO and antenna repair
# =============================================================================

source flow/settings.tcl

set checkpoint_out eco_2_route

read_db $::env(ECO_FLOW_DIR)/eco_1_edit.odb
set reports $::env(ECO_FLOW_DIR)/reports

# The router keeps the wires of the start database and routes the nets that
# the edit stage left without them.
detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $reports/$checkpoint_out.drc.rpt \
    -verbose 1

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
    detailed_route \
        -bottom_routing_layer $signal_layer_min \
        -top_routing_layer    $signal_layer_max \
        -output_drc           $reports/$checkpoint_out.drc.rpt \
        -verbose 1
}

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/$checkpoint_out.antenna.rpt]

write_db      $::env(ECO_FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(ECO_FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(ECO_FLOW_DIR)/$checkpoint_out.v

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "router violations" $violations]
puts $handle [format "%-32s %10d" "antenna violations" $antennas]
close $handle
