# =============================================================================
# spare_reach.tcl -- wire reach to spare clusters round the macros
# =============================================================================

# The reach is the length of the shortest path along x and y from a cell to
# a cluster, on a grid whose squares under a macro are closed, because the
# signal layers cannot cross a macro.

# Grid of the die
proc reach_grid {block step_um} {
    global reach
    set tech [[$block getDataBase] getTech]
    set step [expr {int(round($step_um * [$tech getDbUnitsPerMicron]))}]
    set die  [$block getDieArea]
    set nx   [expr {[$die dx] / $step + 1}]
    set ny   [expr {[$die dy] / $step + 1}]
    array set reach [list step $step um [expr {double($step_um)}] nx $nx ny $ny \
        x0 [$die xMin] y0 [$die yMin]]

    set closed [lrepeat [expr {$nx * $ny}] 0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set i_min [expr {max(0, int(ceil(double([$box xMin] - $reach(x0)) / $step - 0.5)))}]
        set i_max [expr {min($nx - 1, int(floor(double([$box xMax] - $reach(x0)) / $step - 0.5)))}]
        set j_min [expr {max(0, int(ceil(double([$box yMin] - $reach(y0)) / $step - 0.5)))}]
        set j_max [expr {min($ny - 1, int(floor(double([$box yMax] - $reach(y0)) / $step - 0.5)))}]
        for {set j $j_min} {$j <= $j_max} {incr j} {
            for {set i $i_min} {$i <= $i_max} {incr i} {
                lset closed [expr {$j * $nx + $i}] 1
            }
        }
    }
    set reach(closed) $closed
    set reach(distance) [lrepeat [expr {$nx * $ny}] 1000000000]
    set reach(owner) [lrepeat [expr {$nx * $ny}] -1]
}

# Square of a point in database units
proc reach_square {x y} {
    global reach
    set i [expr {min($reach(nx) - 1, max(0, ($x - $reach(x0)) / $reach(step)))}]
    set j [expr {min($reach(ny) - 1, max(0, ($y - $reach(y0)) / $reach(step)))}]
    expr {$j * $reach(nx) + $i}
}

# Adds a cluster at a point and shortens the distances that it improves.
# The owner of a square is the index of its nearest cluster.
proc reach_add {x y owner} {
    global reach
    set nx $reach(nx)
    set last [expr {$nx * $reach(ny) - 1}]
    set closed   $reach(closed)
    set distance $reach(distance)
    set owners   $reach(owner)
    unset reach(distance) reach(owner)

    set start [reach_square $x $y]
    lset distance $start 0
    lset owners $start $owner
    set front [list $start]
    set step 0
    while {[llength $front]} {
        incr step
        set next {}
        foreach square $front {
            set i [expr {$square % $nx}]
            set neighbours {}
            if {$i > 0}         { lappend neighbours [expr {$square - 1}] }
            if {$i < $nx - 1}   { lappend neighbours [expr {$square + 1}] }
            if {$square >= $nx} { lappend neighbours [expr {$square - $nx}] }
            if {$square + $nx <= $last} { lappend neighbours [expr {$square + $nx}] }
            foreach neighbour $neighbours {
                if {[lindex $closed $neighbour] || [lindex $distance $neighbour] <= $step} {
                    continue
                }
                lset distance $neighbour $step
                lset owners $neighbour $owner
                lappend next $neighbour
            }
        }
        set front $next
    }
    set reach(distance) $distance
    set reach(owner) $owners
}

# Reach in um and nearest cluster of a point
proc reach_at {x y} {
    global reach
    set square [reach_square $x $y]
    list [expr {[lindex $reach(distance) $square] * $reach(um)}] [lindex $reach(owner) $square]
}

# Logic cells whose reach counts: taps, fill, ties, buffers, the clock
# tree and spares are left out, since a fix connects to the logic.
proc reach_cells {block excluded prefix} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" ||
            [regexp $excluded [$master getName]] || [string match ${prefix}_* [$inst getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# Band of the standard-cell area at a height, from the two macro rows
proc reach_band {block y} {
    global reach
    if {![info exists reach(rows)]} {
        set rows {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                dict set rows [$box yMin] [$box yMax]
            }
        }
        set reach(rows) {}
        foreach bottom [lsort -integer [dict keys $rows]] {
            lappend reach(rows) $bottom [dict get $rows $bottom]
        }
    }
    if {[llength $reach(rows)] != 4} { return "core" }
    lassign $reach(rows) south_bottom south_top north_bottom north_top
    if {$y < $south_bottom} { return "south outer band" }
    if {$y < $south_top}    { return "south row gap" }
    if {$y < $north_bottom} { return "centre band" }
    if {$y < $north_top}    { return "north row gap" }
    return "north outer band"
}
