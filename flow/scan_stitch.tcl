# =============================================================================
# scan_stitch.tcl -- scan chains stitched by placement
# =============================================================================

set checkpoint_in 5_global_place
source flow/load_design.tcl

# =============================================================================
# Clock domain of each scan flop
# =============================================================================

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    global clock_of_net
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL"} {
        if {[info exists clock_of_net($net)]} {
            set port $clock_of_net($net)
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {$bterms ne {}} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                set next [[$inst findITerm CLK] getNet]
            } else {
                set inputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend inputs $pin
                    }
                }
                if {[llength $inputs] == 1} {
                    set next [[lindex $inputs 0] getNet]
                }
            }
        }
        set net $next
        set port {}
    }
    foreach step $path {
        set clock_of_net($step) $port
    }
    return $port
}

# Spare flops stay off the chains, with their scan pins tied.
array set flops_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    lappend flops_of($port) $inst
}

foreach port [array names flops_of] {
    if {![dict exists $scan_chains $port]} {
        error "[llength $flops_of($port)] scan flops are clocked from '$port', which has no chain"
    }
}

# =============================================================================
# Chain order
# =============================================================================

# Flops are taken in a serpentine through horizontal bands, and each domain's
# sequence is cut into its chains, which then differ by one flop at most.
set chains {}
dict for {port count} $scan_chains {
    if {![info exists flops_of($port)]} {
        error "no scan flops on clock $port"
    }
    set band_height [expr {round($scan_band_height * $dbu)}]
    set keyed {}
    foreach inst $flops_of($port) {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    set total [llength $ordered]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
        set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
        set chain  [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # No chain may end on a synchronizer's first stage, nor on a flop
        # that already drives a port.
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0} {
            set inst [lindex $chain $last]
            if {![string match $scan_no_end_pattern [$inst getName]] &&
                [[[$inst findITerm Q] getNet] getBTerms] eq {}} {
                break
            }
            incr last -1
        }
        if {$last < 0} {
            error "no flop of a chain on $port can end it"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list $port $chain]
    }
}

# =============================================================================
# Stitch
# =============================================================================

# Removes what drove a port net that has been left without loads.
proc sweep_net {net} {
    while {$net ne "NULL" && [$net getBTerms] eq {}} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net} {
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} {
                        return
                    }
                }
                if {[$other getBTerms] ne {}} {
                    return
                }
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %-40s  %s" chain clock length first last]

set index 0
foreach item $chains {
    lassign $item port chain

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }

    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [[$inst findITerm Q] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    sweep_net $old_net

    puts $report [format "%-5d  %-8s  %6d  %-40s  %s" $index $port [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

write_db      $::env(FLOW_DIR)/6_scan_stitch.odb
write_verilog $::env(FLOW_DIR)/6_scan_stitch.v
write_def     $::env(FLOW_DIR)/6_scan_stitch.def
