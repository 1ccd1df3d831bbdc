# =============================================================================
# check_spare_cells.tcl -- spare clusters of a layout
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF  technology, cell and SRAM LEF files
#   CHECK_DEF  layout
# The count, the content and the names come from flow/settings.tcl. Exit 0
# when every cluster is complete, tied, open and fixed, 1 otherwise.

source flow/settings.tcl

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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

set per_cluster 0
foreach {master copies} $spare_content {
    incr per_cluster $copies
}
set expected [expr {$spare_clusters * $per_cluster}]
puts [format "%-24s %8d %10s" "spare cells" $spare_cells "of $expected"]
puts [format "%-24s %8d %10s" "clusters" [array size cells_of] "of $spare_clusters"]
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

    # The tie reaches only its own cluster.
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

if {$failures} {
    puts "check_spare_cells: $failures failures"
    exit 1
}
puts "check_spare_cells: $spare_cells cells in $spare_clusters clusters, complete, tied, open and fixed"
exit 0
