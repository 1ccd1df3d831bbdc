# =============================================================================
# spare_repair.tcl -- spare clusters moved to logic beyond their reach
# =============================================================================

# Sourced by detail_route.tcl once the trim and the hold repair are done,
# since every stage after detailed placement moves or adds cells. Clock
# gates end beside their loads, and an SRAM port gate beside its clock pin.

source flow/spare_reach.tcl
reach_grid $block $spare_reach_step_um

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clusters and logic cells
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}_\[0-9\]+)_" [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}

proc cluster_point {cells} {
    set boxes [lmap inst $cells {$inst getBBox}]
    list [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] +
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}] \
         [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] +
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
}

set points {}
foreach inst [reach_cells $block $spare_reach_excluded $spare_prefix] {
    set box [$inst getBBox]
    lappend points [list [$box xCenter] [$box yCenter] [$inst getName]]
}

# Reach of every logic cell with clusters at the points given
proc point_reach {sites} {
    global reach points
    set reach(distance) [lrepeat [expr {$reach(nx) * $reach(ny)}] 1000000000]
    set reach(owner)    [lrepeat [expr {$reach(nx) * $reach(ny)}] -1]
    set index 0
    foreach site $sites {
        reach_add {*}$site $index
        incr index
    }
    lmap point $points {lindex [reach_at {*}[lrange $point 0 1]] 0}
}

# Logic cells over the bound, farthest first, as {distance x y name}
proc far_cells {distances} {
    global points spare_reach_um
    set far {}
    foreach point $points distance $distances {
        if {$distance > $spare_reach_um} {
            lappend far [list $distance {*}$point]
        }
    }
    lsort -real -decreasing -index 0 $far
}

# Macro rows as {bottom top}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
    }
}

# =============================================================================
# Moves
# =============================================================================

# The farthest cell takes the cluster nearest to it that can move the
# least part of the way from its place to the cell and leave no other cell
# uncovered. Of the spare_repair_near nearest clusters, each step of the way
# is tried, and any other cluster is tried at the cell. The clusters near a
# west end channel each cover cells that no other reaches. A place in a gap
# or end channel of a macro row goes beside the row, three rows out on the
# nearer side, so that the cluster leaves the narrow channel to the routes.
set spare_repair_moves 4
set spare_repair_near  8
set spare_repair_steps {0.2 0.4 0.6 0.8 1.0}

proc outside_rows {x y} {
    global rows row_height
    dict for {bottom top} $rows {
        if {$y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom - 3 * $row_height : $top + 3 * $row_height}]
        }
    }
    list $x $y
}

set moves 0
set moved_cells {}
while {$moves < $spare_repair_moves} {
    set names [dict keys $clusters]
    set sites [lmap name $names {cluster_point [dict get $clusters $name]}]
    set far   [far_cells [point_reach $sites]]
    if {![llength $far]} {
        break
    }
    if {$moves == 0} {
        begin_edit
    }
    lassign [lindex $far 0] distance x y cell
    set far_names [lmap entry $far {lindex $entry 3}]
    set order [lsort -integer -index 1 [lmap name $names site $sites {
        list $name [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    }]]
    set chosen ""
    set rank 0
    foreach candidate $order {
        set name  [lindex $candidate 0]
        set index [lsearch -exact $names $name]
        lassign [lindex $sites $index] old_x old_y
        set others [point_reach [lreplace $sites $index $index]]
        set steps [expr {[incr rank] <= $spare_repair_near ? $spare_repair_steps : {1.0}}]
        foreach step $steps {
            set place [outside_rows [expr {round($old_x + $step * ($x - $old_x))}] \
                                    [expr {round($old_y + $step * ($y - $old_y))}]]
            set alone [point_reach [list $place]]
            set after [lmap entry [far_cells [lmap near $others single $alone {expr {min($near, $single)}}]] {
                lindex $entry 3
            }]
            set uncovered 0
            foreach other $after {
                if {$other ni $far_names} {
                    incr uncovered
                }
            }
            if {$cell ni $after && $uncovered == 0} {
                set chosen $name
                break
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        error [format "spare repair: no cluster can cover %s at %.0f um without leaving another cell uncovered" \
            $cell $distance]
    }
    lassign $place x y

    # The cluster keeps its shape, moved by whole rows.
    lassign [cluster_point [dict get $clusters $chosen]] cluster_x cluster_y
    set dx [expr {$x - $cluster_x}]
    set dy [expr {round(double($y - $cluster_y) / $row_height) * $row_height}]
    foreach inst [dict get $clusters $chosen] {
        lassign [$inst getLocation] inst_x inst_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
        lappend moved_cells $inst
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_cells $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst [dict get $clusters $chosen] {
        $inst setPlacementStatus FIRM
    }
    puts [format "spare repair: %s at %.0f um from its cluster, %s moved to (%.1f, %.1f) um" $cell $distance \
        $chosen {*}[lmap value [cluster_point [dict get $clusters $chosen]] {expr {$value / double($dbu)}}]]
    incr moves
}
if {$moves > 0} {
    end_edit {}
}
set far [far_cells [point_reach [lmap name [dict keys $clusters] {cluster_point [dict get $clusters $name]}]]]
if {[llength $far]} {
    error "spare repair: [llength $far] logic cells over $spare_reach_um um after $moves moves"
}
puts "spare repair: $moves clusters moved, every logic cell within $spare_reach_um um"
