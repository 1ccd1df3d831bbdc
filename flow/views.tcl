# =============================================================================
# views.tcl -- hand-off views of one mode and corner
# =============================================================================

source flow/settings.tcl

set checkpoint_in 11_final
set mode          $::env(VIEWS_MODE)
set corner        $::env(VIEWS_CORNER)
set views         $::env(VIEWS_DIR)

if {$mode ni {func shift}} {
    error "no views for mode $mode"
}

# =============================================================================
# Design at one corner
# =============================================================================

# One corner per session, because with several loaded every timing model
# takes the slow corner's clock-to-output.
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_DIR)/${sram_master}_TT_1p8V_25C.lib
read_db $::env(FLOW_DIR)/$checkpoint_in.odb

# =============================================================================
# Parasitics
# =============================================================================

# The SPEF of the corner comes from flow/extract.tcl. The timer sees
# parasitics only once they are read, and without them the model is written
# with pin loads alone.
read_spef $views/${top_module}_$corner.spef

# =============================================================================
# Timing model
# =============================================================================

# The constraints are a copy without set_driving_cell, which would otherwise
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A functional view carries no mode in its name.
if {$mode eq "func"} {
    set library ${top_module}_$corner
} else {
    set library ${top_module}_${mode}_$corner
}
write_timing_model -library_name $library -cell_name $top_module $views/$library.lib

# =============================================================================
# Corner-free views
# =============================================================================

# Written once, from the typical functional session
if {$mode eq "func" && $corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
        $views/$top_module.v
}
