# =============================================================================
# layout_picture.tcl -- picture of the placed block
# =============================================================================

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/7_detail_place.def

# The supply grid and the taps cover the cells at this scale, so they are
# removed from this session's copy before the picture is taken.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        odb::dbInst_destroy $inst
    }
}

save_image -resolution 1.5 $::env(PICTURE)
