# =============================================================================
# spare_cells.tcl -- spare clusters and revision tie cells
# =============================================================================

# Sourced by detail_place.tcl once the logic is legal. The cells made or
# moved here are then made legal with every other cell held, so they take
# only empty sites and the logic stays where it was placed.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Regions of the standard-cell area
# =============================================================================

# The macros stand in two rows. The regions are the centre band between
# them, the gaps and end channels beside the macros of each row, the outer
# bands above and below the rows, cut into one segment per macro at the
# middle of each gap, and the edge-register regions of the streams.
set core [$block getCoreArea]
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $macro_rows] != 2} {
    error "expected two macro rows, found [dict size $macro_rows]"
}
lassign [lsort -integer [dict keys $macro_rows]] south_bottom north_bottom
set south_top [lindex [dict get $macro_rows $south_bottom] 0 2]
set north_top [lindex [dict get $macro_rows $north_bottom] 0 2]

set regions [list [list centre_band [$core xMin] $south_top [$core xMax] $north_bottom]]

# The edge-register regions of the streams lie along the core edges, far from
# the packed logic, and come first so that their cells count there.
foreach region [$block getRegions] {
    if {[string match edge_* [$region getName]]} {
        set box [lindex [$region getBoundaries] 0]
        set regions [linsert $regions 0 [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
foreach {row bottom top band_bottom band_top} [list \
        south $south_bottom $south_top [$core yMin] $south_bottom \
        north $north_bottom $north_top $north_top [$core yMax]] {
    set macros [lsort -integer -index 0 [dict get $macro_rows $bottom]]
    set left   [$core xMin]
    set index  0
    foreach macro $macros {
        lappend regions [list ${row}_gap_$index $left $bottom [lindex $macro 0] $top]
        set left [lindex $macro 1]
        incr index
    }
    lappend regions [list ${row}_gap_$index $left $bottom [$core xMax] $top]

    set cut [$core xMin]
    set index 0
    foreach macro $macros next [lrange $macros 1 end] {
        set end [expr {$next eq "" ? [$core xMax] : ([lindex $macro 1] + [lindex $next 0]) / 2}]
        lappend regions [list ${row}_band_$index $cut $band_bottom $end $band_top]
        set cut $end
        incr index
    }
}

# =============================================================================
# Logic cells of each region
# =============================================================================

array set points {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach region $regions {
        lassign $region name x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            lappend points($name) [list $x $y]
            incr logic_cells
            break
        }
    }
}

# =============================================================================
# Clusters of each region
# =============================================================================

# A region with at least spare_region_cells logic cells gets one cluster,
# so that the logic of every unit has spares near it. Each further cluster
# goes to the region that is furthest below its share in proportion to its
# logic cells.
array set clusters_of {}
array set share_of {}
set given 0
foreach region $regions {
    set name  [lindex $region 0]
    set cells [expr {[info exists points($name)] ? [llength $points($name)] : 0}]
    set share_of($name) [expr {double($spare_clusters) * $cells / $logic_cells}]
    set clusters_of($name) [expr {$cells >= $spare_region_cells ? 1 : 0}]
    incr given $clusters_of($name)
}
for {} {$given < $spare_clusters} {incr given} {
    set neediest ""
    foreach name [array names share_of] {
        if {$neediest eq "" ||
            $share_of($name) - $clusters_of($name) > $share_of($neediest) - $clusters_of($neediest)} {
            set neediest $name
        }
    }
    incr clusters_of($neediest)
}

# Splits the points across the longer side of their bounding box into groups
# of equal count, one for each cluster, and gives each group's median.
proc cluster_points {points count} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    if {$count == 1} {
        set middle [expr {[llength $points] / 2}]
        return [list [list [lindex $xs $middle] [lindex $ys $middle]]]
    }
    set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first  [expr {$count / 2}]
    set cut    [expr {round(double([llength $points]) * $first / $count)}]
    concat [cluster_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [cluster_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

set sites {}
foreach region $regions {
    set name     [lindex $region 0]
    set clusters $clusters_of($name)
    set cells    [expr {[info exists points($name)] ? [llength $points($name)] : 0}]
    puts [format "spare region %-12s %6d logic cells  share %6.2f  %2d clusters" \
        $name $cells $share_of($name) $clusters]
    if {$clusters > 0} {
        foreach point [cluster_points $points($name) $clusters] {
            lappend sites [list {*}$point $name]
        }
    }
}

# Clusters are numbered from south to north and west to east.
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -index 1 $sites]

# =============================================================================
# Spare cells
# =============================================================================

set db [ord::get_db]
set new_cells {}
set spare_cells 0
set cluster 0
foreach site $sites {
    lassign $site site_x site_y region
    set label [format "%s_%02d" $spare_prefix $cluster]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${label}_tie]
    set tie_net [odb::dbNet_create $block ${label}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set cells [list $tie]

    foreach {master_name copies} $spare_content {
        if {$master_name eq $spare_tie_master} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the library"
        }
        set kind [regsub {^sky130_fd_sc_hd__} $master_name ""]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block $master ${label}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }

    # Widest cells first, each into the shortest row, the rows centred on
    # the cluster's point. Detailed placement then makes them legal.
    set rows [lrepeat $spare_cluster_rows {}]
    set widths [lrepeat $spare_cluster_rows 0]
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells] {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset rows $row [concat [lindex $rows $row] [list $inst]]
        lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
        set x [expr {$site_x - [lindex $widths $row] / 2}]
        set y [expr {$site_y + ($row - $spare_cluster_rows / 2) * $row_height}]
        foreach inst [lindex $rows $row] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }

    # Repair may neither size nor remove a spare. The flop stays free,
    # because a dont_touch flop stops the tree builder.
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }

    set new_cells [concat $new_cells $cells]
    puts [format "spare cluster %s %-12s at %.1f %.1f um" $label $region \
        [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    incr spare_cells [llength $cells]
    incr cluster
}
puts "$spare_cells spare cells in $cluster clusters, for $logic_cells logic cells"

# =============================================================================
# Revision cells
# =============================================================================

# Each tie cell of the version field is put beside the read hold register
# that its bit reaches, so that a metal change to it stays local.
proc first_register {net} {
    set nets [list $net]
    set seen {}
    while {$nets ne {}} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
                continue
            }
            lappend seen $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm SCD] ne "NULL"} {
                    return $inst
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return "NULL"
}

set revision_cells 0
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [$inst getName]]} {
        continue
    }
    set register "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $register eq "NULL"} {
            set register [first_register [$iterm getNet]]
        }
    }
    if {$register eq "NULL" || ![string match *read_hold* [$register getName]]} {
        error "revision cell [$inst getName] reaches no read hold register"
    }
    lassign [$register getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend new_cells $inst
    puts "revision cell [$inst getName] beside [$register getName]"
    incr revision_cells
}
if {$revision_cells != 8} {
    error "found $revision_cells revision cells, not 8"
}

# =============================================================================
# Legal places
# =============================================================================

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# No later legalization moves a spare or revision cell.
foreach inst $new_cells {
    $inst setPlacementStatus FIRM
}
puts "[llength $new_cells] spare and revision cells placed on empty sites and fixed"

global_connect
