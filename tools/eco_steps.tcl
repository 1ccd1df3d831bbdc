# =============================================================================
# eco_steps.tcl -- ECO routing steps with laypnr's own options
# =============================================================================

# eco_route BOTTOM TOP REPORT ANTENNAS: detailed routes of the nets left
# without wires. laypnr's router cures antennas with repeaters and diodes by
# default, which a metal change cannot add, so ANTENNAS is either skip or
# bridges, the cure by metal bridges alone.
proc eco_route {bottom top report antennas} {
    set cure [dict get {skip -skip_antennas bridges -bridge_antennas} $antennas]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report $cure -verbose 1
}

# net_layers NET RANGE: holds one database net to a range of routing layers
# in the global and detailed routes that follow.
proc net_layers {net range} {
    set_net_routing -layers $range [get_nets [$net getName]]
}
