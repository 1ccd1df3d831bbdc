# =============================================================================
# eco_picture.tcl -- used spares and rerouted nets of the ECO layout
# =============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc read_names {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set name [string trim [lindex [split $line "#"] 0]]
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

set block [ord::get_db_block]
set eco_nets [read_names $::env(ECO_NETS)]
set used [read_names $::env(ECO_USED)]

# Cells on the rerouted nets, the used spares and the macros stay, and only
# the rerouted nets keep their wires.
set kept [dict create]
foreach name $used {
    dict set kept $name 1
}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco picture: net $name is not in the layout"
        exit 1
    }
    foreach iterm [$net getITerms] {
        dict set kept [[$iterm getInst] getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    if {[lsearch -exact $eco_nets [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Area round the kept cells
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set unit [$block getDbUnitsPerMicron]
set margin 40.0
set area [list [expr {$x0 / $unit - $margin}] [expr {$y0 / $unit - $margin}] \
              [expr {$x1 / $unit + $margin}] [expr {$y1 / $unit + $margin}]]
puts "eco picture: [dict size $kept] cells, [llength $eco_nets] nets, area $area um"

save_image -area $area -width 1200 $::env(PICTURE)
save_image -width 1200 $::env(PICTURE_FULL)
