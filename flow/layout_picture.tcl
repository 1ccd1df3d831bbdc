# =============================================================================
# layout_picture.tcl -- picture of the placed or routed block
# =============================================================================

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set picture_def $::env(FLOW_DIR)/7_detail_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set picture_def $::env(PICTURE_DEF)
}
read_def $picture_def

# The supply grid, the taps and the fill cover the cells at this scale, so
# they are removed from this session's copy before the picture is taken.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master || [string match sky130_fd_sc_hd__fill_* $master]} {
        odb::dbInst_destroy $inst
    }
}

save_image -resolution 1.5 $::env(PICTURE)
