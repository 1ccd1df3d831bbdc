# =============================================================================
# views_sdc.tcl -- hand-off constraints of one mode and corner
# =============================================================================

source flow/settings.tcl

set checkpoint_in 11_final
set mode          $::env(VIEWS_MODE)
set corner        $::env(VIEWS_CORNER)
set views         $::env(VIEWS_DIR)

# =============================================================================
# Design at one corner
# =============================================================================

read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_DIR)/${sram_master}_TT_1p8V_25C.lib
read_db $::env(FLOW_DIR)/$checkpoint_in.odb
read_spef $views/${top_module}_$corner.spef

# =============================================================================
# Constraints
# =============================================================================

# Each port budget counts from the register nearest the mean clock arrival,
# which differs from corner to corner, so each corner has a file of its own.
# The file holds plain commands with that register named, and needs none of
# the sign-off helpers.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/${top_module}_${mode}_$corner.sdc
