# =============================================================================
# clock_picture.tcl -- clock tree and spare clusters on the final layout
# =============================================================================

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros, the cells that drive clock nets, the spare cells and the
# clock nets' wires are drawn, so that the tree and the clusters stand out
# against the floorplan.
set block [ord::get_db_block]
set kept  [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set kept [[$iterm getInst] getName] 1
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set clock_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        continue
    }
    if {[dict exists $kept [$inst getName]]} {
        incr clock_cells
        continue
    }
    odb::dbInst_destroy $inst
}
puts "clock picture: $clock_cells clock cells and $spare_cells spare cells drawn"

save_image -resolution 1.5 $::env(PICTURE)
