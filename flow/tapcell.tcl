# =============================================================================
# tapcell.tcl -- well taps across the rows
# =============================================================================

set checkpoint_in 2_scan_swap
source flow/load_design.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db      $::env(FLOW_DIR)/3_tapcell.odb
write_verilog $::env(FLOW_DIR)/3_tapcell.v
