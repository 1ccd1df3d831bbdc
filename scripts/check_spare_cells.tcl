# =============================================================================
# check_spare_cells.tcl -- spare clusters of a layout
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF   technology, cell and SRAM LEF files
#   CHECK_DEF   layout
#   CHECK_USED  list of used spare cells, eco/used_spares.txt if not set
# The count, the content, the names and the reach bound come from
# flow/settings.tcl. Exit 0 when every cluster is complete, tied, open and
# fixed, and every logic cell is within the reach bound, 1 otherwise.

source flow/settings.tcl
source flow/spare_reach.tcl

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# =============================================================================
# Clusters
# =============================================================================

array set cells_of {}
set spare_cells 0
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> number]} {
        lappend cells_of(${spare_prefix}_$number) $inst
        incr spare_cells
    }
}

# Used spares
set used_file [expr {[info exists ::env(CHECK_USED)] ? $::env(CHECK_USED) : $spare_used_list}]
if {[catch {open $used_file} handle]} {
    puts "check_spare_cells: cannot read $used_file"
    exit 1
}
set used {}
foreach line [split [read $handle] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp "^${spare_prefix}_\[0-9\]+_" $name]} {
        fail "used: $name in $used_file is no spare cell of the layout"
        continue
    }
    lappend used $inst
}
close $handle

set per_cluster 0
foreach {master copies} $spare_content {
    incr per_cluster $copies
}
set expected [expr {$spare_clusters * $per_cluster}]
puts [format "%-24s %8d %10s" "spare cells" $spare_cells "of $expected"]
puts [format "%-24s %8d %10s" "clusters" [array size cells_of] "of $spare_clusters"]
puts [format "%-24s %8d" "used spare cells" [llength $used]]
if {$spare_cells != $expected || [array size cells_of] != $spare_clusters} {
    fail "count: $spare_cells spare cells in [array size cells_of] clusters, not $expected in $spare_clusters"
}

# =============================================================================
# Content, ties, outputs and places
# =============================================================================

foreach cluster [lsort [array names cells_of]] {
    array unset copies_of
    array set copies_of {}
    set tie_net "NULL"
    foreach inst $cells_of($cluster) {
        set master [[$inst getMaster] getName]
        incr copies_of($master)
        if {$master eq $spare_tie_master} {
            set tie_net [[$inst findITerm LO] getNet]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "place: [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }

    foreach {master copies} $spare_content {
        set found [expr {[info exists copies_of($master)] ? $copies_of($master) : 0}]
        if {$found < $copies} {
            fail "content: cluster $cluster lacks $master ($found of $copies)"
        }
    }
    foreach master [array names copies_of] {
        if {![dict exists $spare_content $master]} {
            fail "content: cluster $cluster holds $master, which is no spare kind"
        }
    }

    # Every input is on the tie net, and every output but the tie is open.
    foreach inst $cells_of($cluster) {
        if {[lsearch -exact $used $inst] >= 0} {
            continue
        }
        set flop [expr {[$inst findITerm SCD] ne "NULL"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net ne "NULL" && $net eq $tie_net} {
                    continue
                }
                if {$flop && [$mterm getName] eq "CLK"} {
                    fail "flop: [pin_name $iterm] takes a clock from $net_name"
                } elseif {$flop && [$mterm getName] eq "SCD"} {
                    fail "flop: [pin_name $iterm] is on a scan chain, fed from $net_name"
                } else {
                    fail "tie: input [pin_name $iterm] is on $net_name, not on the tie of $cluster"
                }
                continue
            }
            if {$net eq "NULL" || ($net eq $tie_net && [$mterm getName] eq "LO")} {
                continue
            }
            foreach other [$net getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                if {$flop && [[$other getMTerm] getName] eq "SCD"} {
                    fail "flop: [pin_name $iterm] is on a scan chain, feeding [pin_name $other]"
                } else {
                    fail "open: output [pin_name $iterm] is connected to [pin_name $other]"
                }
            }
            foreach bterm [$net getBTerms] {
                fail "open: output [pin_name $iterm] is connected to port [$bterm getName]"
            }
        }
    }

    # The tie reaches only its own cluster, used spares included.
    if {$tie_net eq "NULL"} {
        fail "tie: cluster $cluster has no tie net"
        continue
    }
    foreach iterm [$tie_net getITerms] {
        if {[lsearch -exact $cells_of($cluster) [$iterm getInst]] < 0} {
            fail "tie: the tie of $cluster reaches [pin_name $iterm]"
        }
    }
    foreach bterm [$tie_net getBTerms] {
        fail "tie: the tie of $cluster reaches port [$bterm getName]"
    }
}

# =============================================================================
# Used spares
# =============================================================================

# A used cell leaves the tie. A used flop must be stitched into a scan
# chain: scan enable and scan data off the tie, and Q on to the scan input
# of the next flop or a scan output, through buffers and inverters.
proc scan_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return "port [$bterm getName]"
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [pin_name $iterm]
                }
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend outputs $pin
                    }
                }
                if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

foreach inst $used {
    regexp "^(${spare_prefix}_\[0-9\]+)_" [$inst getName] -> cluster
    set tie_net "NULL"
    foreach cell $cells_of($cluster) {
        if {[[$cell getMaster] getName] eq $spare_tie_master} {
            set tie_net [[$cell findITerm LO] getNet]
        }
    }
    set inputs 0
    set tied 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
            if {[$iterm getNet] eq $tie_net} {
                incr tied
            }
        }
    }
    if {$inputs > 0 && $tied == $inputs} {
        fail "used: [$inst getName] is listed as used but every input is on its tie"
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    foreach pin {CLK SCE SCD} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $net eq $tie_net} {
            fail "chain: used flop [$inst getName] has $pin on [expr {$net eq "NULL" ? "no net" : "its tie"}], so it is on no scan chain"
        }
    }
    set load [scan_load [[$inst findITerm Q] getNet]]
    if {$load eq ""} {
        fail "chain: used flop [$inst getName] feeds no scan input, so it is on no scan chain"
    } else {
        puts [format "%-24s %s feeds %s" "used flop" [$inst getName] $load]
    }
}

# =============================================================================
# Reach
# =============================================================================

# Reach round the macros from every logic cell to the centre of the nearest
# cluster's box
reach_grid $block $spare_reach_step_um
foreach cluster [lsort [array names cells_of]] {
    set boxes [lmap inst $cells_of($cluster) {$inst getBBox}]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] +
                  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] +
                  [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
    reach_add $x $y $cluster
}

array set reach_of {}
set far {}
foreach inst [reach_cells $block $spare_reach_excluded $spare_prefix] {
    set box [$inst getBBox]
    lassign [reach_at [$box xCenter] [$box yCenter]] distance cluster
    set band [reach_band $block [$box yCenter]]
    lappend reach_of($band) $distance
    if {[string match *port1_data_q* [$inst getName]]} {
        lappend reach_of(port1_data_q) $distance
    }
    if {$distance > $spare_reach_um} {
        lappend far [list $distance [$inst getName] $cluster [$box xCenter] [$box yCenter]]
    }
}

puts ""
puts [format "%-24s %8s %10s %10s %10s" "reach (um)" "cells" "median" "95%" "most"]
foreach group {"centre band" "south outer band" "north outer band" "south row gap" "north row gap" core port1_data_q} {
    if {![info exists reach_of($group)]} {
        continue
    }
    set distances [lsort -real $reach_of($group)]
    set count [llength $distances]
    puts [format "%-24s %8d %10.0f %10.0f %10.0f" $group $count [lindex $distances [expr {$count / 2}]] \
        [lindex $distances [expr {int($count * 0.95)}]] [lindex $distances end]]
}
set far [lsort -real -decreasing -index 0 $far]
foreach cell [lrange $far 0 9] {
    lassign $cell distance name cluster x y
    fail [format "reach: %s at (%.0f, %.0f) is %.0f um from %s round the macros, over %.0f um" \
        $name [expr {$x / $dbu}] [expr {$y / $dbu}] $distance $cluster $spare_reach_um]
}
if {[llength $far] > 10} {
    fail "reach: [expr {[llength $far] - 10}] more logic cells are over $spare_reach_um um"
}

if {$failures} {
    puts "check_spare_cells: $failures failures"
    exit 1
}
puts "check_spare_cells: $spare_cells cells in $spare_clusters clusters, complete, tied, open and fixed,\
    [llength $used] used, every logic cell within $spare_reach_um um"
exit 0
