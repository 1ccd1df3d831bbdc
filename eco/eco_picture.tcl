# =============================================================================
# eco_picture.tcl -- the cells that the ECO added, on the final layout
# =============================================================================

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros and the ECO's cells are drawn, without wires, so that the
# new logic stands out against the floorplan.
set handle [open $::env(ECO_ADDED)]
set added [dict create]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $handle

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $added [$inst getName]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
puts "eco picture: $kept added cells drawn"

save_image -resolution 1.5 $::env(PICTURE)
