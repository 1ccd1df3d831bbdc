# =============================================================================
# spare_cells.tcl -- spare clusters and revision tie cells
# =============================================================================

# Sourced by detail_place.tcl once the logic is legal. The cells made or
# moved here are then made legal with every other cell held, so they take
# only empty sites and the logic stays where it was placed.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Reach grid and logic cells
# =============================================================================

source flow/spare_reach.tcl
reach_grid $block $spare_reach_step_um

set points {}
foreach inst [reach_cells $block $spare_reach_excluded $spare_prefix] {
    set box [$inst getBBox]
    lappend points [list [$box xCenter] [$box yCenter] [reach_square [$box xCenter] [$box yCenter]]]
}
set logic_cells [llength $points]

proc worst_reach {points} {
    global reach
    set worst {0 {}}
    foreach point $points {
        set distance [lindex $reach(distance) [lindex $point 2]]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance $point]
        }
    }
    return $worst
}

proc place_sites {sites} {
    global reach
    set reach(distance) [lrepeat [expr {$reach(nx) * $reach(ny)}] 1000000000]
    set reach(owner)    [lrepeat [expr {$reach(nx) * $reach(ny)}] -1]
    set index 0
    foreach site $sites {
        reach_add {*}[lrange $site 0 1] $index
        incr index
    }
}

# =============================================================================
# Cover
# =============================================================================

# Clusters are first placed to bound the reach. Farthest-point placement
# puts each new cluster on the logic cell farthest from every cluster so far,
# starting from the median cell. It runs until no cell is farther than the
# bound, and each set is then centred.
set xs [lsort -integer [lmap point $points {lindex $point 0}]]
set ys [lsort -integer [lmap point $points {lindex $point 1}]]
set middle [expr {$logic_cells / 2}]
set farthest_sites [list [list [lindex $xs $middle] [lindex $ys $middle]]]
place_sites $farthest_sites
while {[llength $farthest_sites] < $spare_clusters} {
    lassign [worst_reach $points] distance point
    if {$distance * $spare_reach_step_um <= $spare_reach_um} {
        break
    }
    reach_add {*}[lrange $point 0 1] [llength $farthest_sites]
    lappend farthest_sites [lrange $point 0 1]
}

# Farthest-point placement leaves clusters on the outermost cells. Each pass
# moves every cluster to the cell of its group nearest the middle of the
# group's extremes along the diagonals, and the best set is kept.
proc centre_sites {sites points passes} {
    global reach
    place_sites $sites
    set best_sites $sites
    set best_worst [lindex [worst_reach $points] 0]
    for {set pass 0} {$pass < $passes} {incr pass} {
        array unset group
        array unset low
        array unset high
        foreach point $points {
            lassign $point x y square
            set owner [lindex $reach(owner) $square]
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            if {![info exists low($owner)]} {
                set low($owner)  [list $u $v]
                set high($owner) [list $u $v]
            }
            set low($owner)  [list [expr {min([lindex $low($owner) 0], $u)}] [expr {min([lindex $low($owner) 1], $v)}]]
            set high($owner) [list [expr {max([lindex $high($owner) 0], $u)}] [expr {max([lindex $high($owner) 1], $v)}]]
            lappend group($owner) $point
        }
        set moved {}
        for {set index 0} {$index < [llength $sites]} {incr index} {
            if {![info exists group($index)]} {
                lappend moved [lindex $sites $index]
                continue
            }
            set extremes {}
            foreach point $group($index) {
                lassign $point x y
                if {$x + $y in [list [lindex $low($index) 0] [lindex $high($index) 0]] ||
                    $x - $y in [list [lindex $low($index) 1] [lindex $high($index) 1]]} {
                    lappend extremes $point
                }
            }
            set nearest ""
            foreach point $group($index) {
                lassign $point x y
                set farthest 0
                foreach extreme $extremes {
                    set farthest [expr {max($farthest, abs($x - [lindex $extreme 0]) + abs($y - [lindex $extreme 1]))}]
                }
                if {$nearest eq "" || $farthest < $nearest} {
                    set nearest $farthest
                    set chosen [lrange $point 0 1]
                }
            }
            lappend moved $chosen
        }
        set sites $moved
        place_sites $sites
        set worst [lindex [worst_reach $points] 0]
        if {$worst < $best_worst} {
            set best_worst $worst
            set best_sites $sites
        }
    }
    place_sites $best_sites
    list $best_sites $best_worst
}

# The cover target lies below the bound by the legalization of the clusters
# and the moves of later repair. While the centred set misses it, the set
# takes one more farthest point.
set covering [llength $farthest_sites]
while 1 {
    lassign [centre_sites [lrange $farthest_sites 0 [expr {$covering - 1}]] $points $spare_centring_passes] \
        sites worst
    puts [format "spare cover: %2d clusters, worst reach %.0f um" $covering [expr {$worst * $spare_reach_step_um}]]
    if {$worst * $spare_reach_step_um <= $spare_cover_um || $covering >= $spare_clusters} {
        break
    }
    if {$covering == [llength $farthest_sites]} {
        place_sites $farthest_sites
        lassign [worst_reach $points] distance point
        lappend farthest_sites [lrange $point 0 1]
    }
    incr covering
}

# =============================================================================
# Share
# =============================================================================

# The remaining clusters follow the logic. Each goes to the farthest cell of
# the cluster that serves the most logic cells.
while {[llength $sites] < $spare_clusters} {
    array unset served
    array unset farthest
    foreach point $points {
        set square [lindex $point 2]
        set owner [lindex $reach(owner) $square]
        incr served($owner)
        set distance [lindex $reach(distance) $square]
        if {![info exists farthest($owner)] || $distance > [lindex $farthest($owner) 0]} {
            set farthest($owner) [list $distance {*}[lrange $point 0 1]]
        }
    }
    set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get served]] 0]
    reach_add {*}[lrange $farthest($busiest) 1 2] [llength $sites]
    lappend sites [lrange $farthest($busiest) 1 2]
}

# Clusters are numbered from south to north and west to east.
array unset served
foreach point $points {
    incr served([lindex $reach(owner) [lindex $point 2]])
}
set numbered {}
set index 0
foreach site $sites {
    set served_cells [expr {[info exists served($index)] ? $served($index) : 0}]
    lappend numbered [list {*}$site [reach_band $block [lindex $site 1]] $served_cells]
    incr index
}
set sites [lsort -integer -index 0 $numbered]
set sites [lsort -integer -index 1 $sites]
set distances [lsort -integer [lmap point $points {lindex $reach(distance) [lindex $point 2]}]]
puts [format "spare reach: %d clusters to cover %.0f um, %d shared by logic, median %.0f um, worst %.0f um" \
    $covering $spare_cover_um [expr {$spare_clusters - $covering}] \
    [expr {[lindex $distances [expr {$logic_cells / 2}]] * $spare_reach_step_um}] \
    [expr {[lindex $distances end] * $spare_reach_step_um}]]

# =============================================================================
# Spare cells
# =============================================================================

set db [ord::get_db]
set new_cells {}
set spare_cells 0
set cluster 0
foreach site $sites {
    lassign $site site_x site_y region served_cells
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
    puts [format "spare cluster %s %-16s at %7.1f %7.1f um, %5d logic cells" $label $region \
        [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] $served_cells]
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
