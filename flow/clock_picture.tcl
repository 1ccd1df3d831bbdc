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

# A cluster is about 32 um of cells, under a pixel or so of the shrunk
# picture, so each one is marked by a met5 square 60 um wider on every side.
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set margin  [expr {round(60.0 * $dbu)}]
set boxes   [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set mark_net   [odb::dbNet_create $block spare_marks]
$mark_net setSpecial
set mark_wire  [odb::dbSWire_create $mark_net ROUTED]
set mark_layer [[ord::get_db_tech] findLayer met5]
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $mark_wire $mark_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}] NONE
}
puts "clock picture: [dict size $boxes] spare clusters marked"

save_image -resolution 1.5 $::env(PICTURE)
