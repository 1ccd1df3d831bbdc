# =============================================================================
# fill.tcl -- filler cells and the final checkpoint
# =============================================================================

source flow/settings.tcl

set checkpoint_in  10_detail_route
set checkpoint_out 11_final

read_db $::env(FLOW_DIR)/$checkpoint_in.odb

set reports $::env(FLOW_DIR)/reports

# =============================================================================
# Fillers
# =============================================================================

# Plain fill only, from the approved list. Decap cells beside and2_0 break
# npc.2, and the fill cells hold rails alone, so the routed metal is untouched.
set filler_masters {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement $filler_masters
global_connect
check_placement

# The router's own check, again with the fillers in place
detailed_route -check_only -output_drc $reports/$checkpoint_out.drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations with fillers: $violations"

write_db      $::env(FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(FLOW_DIR)/$checkpoint_out.v

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "router violations" $violations]
close $handle
