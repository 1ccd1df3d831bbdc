# =============================================================================
# global_place.tcl -- timing-driven global placement
# =============================================================================

set checkpoint_in 4_power_grid
source flow/load_design.tcl

# =============================================================================
# Edge registers
# =============================================================================

# Flops that a net reaches through buffers and inverters alone: the flops it
# loads, or else the flop that drives it.
proc net_flops {net input} {
    set flops {}
    set nets  [list $net]
    set seen  {}
    while {$nets ne {}} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input != [$iterm isInputSignal]} {
                continue
            }
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
                continue
            }
            set ins  {}
            set outs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend ins $pin }
                if {[$pin isOutputSignal]} { lappend outs $pin }
            }
            if {[llength $ins] == 1 && [llength $outs] == 1} {
                lappend nets [[lindex [expr {$input ? $outs : $ins}] 0] getNet]
            }
        }
    }
    return $flops
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set depth  [expr {round($edge_region_depth * $dbu)}]
set margin [expr {round($edge_region_margin * $dbu)}]

array set ports_of {}
array set level_with {}
foreach pattern $edge_register_ports {
    set flops {}
    set boxes {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        lappend boxes [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        foreach inst [net_flops [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
            if {[lsearch -exact $flops $inst] < 0} {
                lappend flops $inst
            }
            lappend ports_of($inst) [list [$pin xCenter] [$pin yCenter]]
        }
    }
    set x_min [tcl::mathfunc::min {*}[lmap pin $boxes {lindex $pin 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap pin $boxes {lindex $pin 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap pin $boxes {lindex $pin 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap pin $boxes {lindex $pin 3}]]

    # The pins' common edge decides where the region stands.
    if {$x_min == [$die xMin] && $x_max < [$core xMin]} {
        set box [list [$core xMin] [expr {$y_min - $margin}] \
                      [expr {[$core xMin] + $depth}] [expr {$y_max + $margin}]]
    } elseif {$x_max == [$die xMax] && $x_min > [$core xMax]} {
        set box [list [expr {[$core xMax] - $depth}] [expr {$y_min - $margin}] \
                      [$core xMax] [expr {$y_max + $margin}]]
    } elseif {$y_min == [$die yMin] && $y_max < [$core yMin]} {
        set box [list [expr {$x_min - $margin}] [$core yMin] \
                      [expr {$x_max + $margin}] [expr {[$core yMin] + $depth}]]
    } elseif {$y_max == [$die yMax] && $y_min > [$core yMax]} {
        set box [list [expr {$x_min - $margin}] [expr {[$core yMax] - $depth}] \
                      [expr {$x_max + $margin}] [$core yMax]]
    } else {
        error "ports $pattern do not share one edge"
    }

    set name   edge_[string trimright $pattern *_]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set axis [expr {[lindex $box 0] == [$core xMin] || [lindex $box 2] == [$core xMax] ? "y" : "x"}]
    foreach inst $flops {
        $region addInst $inst
        if {[llength $ports_of($inst)] == 1} {
            set level_with($inst) [list $axis {*}[lindex $ports_of($inst) 0]]
        }
    }
    puts [format "region %-16s %4d flops in %.1f %.1f %.1f %.1f um" $name [llength $flops] \
        {*}[lmap value $box {expr {$value / $dbu}}]]
}

# =============================================================================
# SRAM port registers
# =============================================================================

# Each macro's read registers are held along its dout1 pins, and its port-0
# registers in the outer band beside it, each region spanning the pins.
# Other cells are kept out of a region, so the port-0 region lies along the
# core edge and leaves the band next to the macro to the readback logic.
set halo        [expr {round($macro_halo * $dbu)}]
set read_depth  [expr {round($bank_read_depth * $dbu)}]
set write_depth [expr {round($bank_write_depth * $dbu)}]
set bank_margin [expr {round($bank_region_margin * $dbu)}]

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    set read_flops  {}
    set read_boxes  {}
    set write_flops {}
    set write_boxes {}
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set net      [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {[regexp $bank_read_pins $pin_name]} {
            lappend read_boxes $pin_box
            foreach inst [net_flops $net 1] {
                lappend read_flops $inst
                set level_with($inst) [list x [$pin xCenter] [$pin yCenter]]
            }
        } elseif {[regexp $bank_write_pins $pin_name]} {
            foreach inst [net_flops $net 0] {
                lappend write_flops $inst
            }
            # The west-face pins are reached from the band as well, so only
            # the pins on the long edge set the region's width.
            if {[$pin yMin] == [$outline yMin] || [$pin yMax] == [$outline yMax]} {
                lappend write_boxes $pin_box
            }
        }
    }
    if {$read_flops eq {} || $write_flops eq {} || $write_boxes eq {}} {
        error "[$macro getName] has [llength $read_flops] read and [llength $write_flops] port-0 registers"
    }

    set x_min [tcl::mathfunc::min {*}[lmap pin $read_boxes {lindex $pin 0}]]
    set x_max [tcl::mathfunc::max {*}[lmap pin $read_boxes {lindex $pin 2}]]
    set y_min [tcl::mathfunc::min {*}[lmap pin $read_boxes {lindex $pin 1}]]
    if {$y_min == [$outline yMin]} {
        set read_box [list [expr {$x_min - $bank_margin}] [expr {$y_min - $halo - $read_depth}] \
                           [expr {$x_max + $bank_margin}] [expr {$y_min - $halo}]]
    } else {
        set y_max [$outline yMax]
        set read_box [list [expr {$x_min - $bank_margin}] [expr {$y_max + $halo}] \
                           [expr {$x_max + $bank_margin}] [expr {$y_max + $halo + $read_depth}]]
    }

    set x_min [tcl::mathfunc::min {*}[lmap pin $write_boxes {lindex $pin 0}]]
    set x_max [tcl::mathfunc::max {*}[lmap pin $write_boxes {lindex $pin 2}]]
    set x_min [expr {max($x_min - $bank_margin, [$outline xMin])}]
    set x_max [expr {min($x_max + $bank_margin, [$outline xMax])}]
    if {[lindex $write_boxes 0 1] == [$outline yMin]} {
        set write_box [list $x_min [$core yMin] $x_max [expr {[$core yMin] + $write_depth}]]
    } else {
        set write_box [list $x_min [expr {[$core yMax] - $write_depth}] $x_max [$core yMax]]
    }

    set macro_name [lindex [split [$macro getName] .] end-1]
    foreach {kind box flops} [list read $read_box $read_flops port0 $write_box $write_flops] {
        set name   ${kind}_$macro_name
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        foreach inst [lsort -unique $flops] {
            $region addInst $inst
        }
        puts [format "region %-22s %4d flops in %.1f %.1f %.1f %.1f um" $name [llength [lsort -unique $flops]] \
            {*}[lmap value $box {expr {$value / $dbu}}]]
    }
}

# =============================================================================
# Readback pair registers
# =============================================================================

# Flops that a net reaches through buffers and inverters and at most the given
# number of other cells.
proc cone_flops {net levels} {
    set flops {}
    set queue [list [list $net $levels]]
    set seen  {}
    while {$queue ne {}} {
        lassign [lindex $queue 0] net left
        set queue [lrange $queue 1 end]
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
                lappend flops $inst
                continue
            }
            set ins  [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            set outs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set next [expr {[llength $ins] == 1 ? $left : $left - 1}]
            if {$next < 0} {
                continue
            }
            foreach pin $outs {
                lappend queue [list [$pin getNet] $next]
            }
        }
    }
    return [lsort -unique $flops]
}

# The readback takes dout0 of the two macros of one kind and parity, which
# stand side by side, through a select into one register. That register is
# held in a strip as deep as the read registers' along the dout0 pins of both
# macros, which leaves the rest of the outer band to the buffers of the
# port-0 nets.
set readback_levels 1
set macro_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set dout0_flops {}
array set dout0_boxes {}
array set readback_pins {}
array set readback_at {}
array set readback_select {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set dout0_flops($macro) {}
    set dout0_boxes($macro) {}
    foreach iterm [$macro getITerms] {
        if {![string match {dout0\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend dout0_boxes($macro) [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        foreach inst [cone_flops [$iterm getNet] $readback_levels] {
            lappend dout0_flops($macro) $inst
            lappend readback_pins($inst) [$pin xCenter]
        }
    }
    set dout0_flops($macro) [lsort -unique $dout0_flops($macro)]
}

set macros [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [array names dout0_flops]]
set pairs 0
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    if {[lindex [$west getLocation] 1] != [lindex [$east getLocation] 1]} {
        continue
    }
    set shared [lmap inst $dout0_flops($west) {expr {$inst in $dout0_flops($east) ? $inst : [continue]}}]
    if {$shared eq {}} {
        continue
    }
    set boxes [concat $dout0_boxes($west) $dout0_boxes($east)]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set outline [$west getBBox]
    if {[lindex $boxes 0 1] == [$outline yMin]} {
        set box [list $x_min [expr {[$outline yMin] - $halo - $read_depth}] $x_max [expr {[$outline yMin] - $halo}]]
        set row_y [expr {[lindex $box 3] - $macro_row_height}]
    } else {
        set box [list $x_min [expr {[$outline yMax] + $halo}] $x_max [expr {[$outline yMax] + $halo + $read_depth}]]
        set row_y [lindex $box 1]
    }
    set name   readback_[lindex [split [$west getName] .] end-1]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $shared {
        $region addInst $inst
        set readback_at($inst) $row_y

        # The select in front of the register joins it in its region.
        set d_net [[$inst findITerm D] getNet]
        foreach iterm [$d_net getITerms] {
            set select [$iterm getInst]
            if {[$iterm isOutputSignal] && [$select findITerm SCD] eq "NULL" && [$select getRegion] eq "NULL"} {
                $region addInst $select
                set readback_select($select) $inst
            }
        }
    }
    puts [format "region %-22s %4d flops in %.1f %.1f %.1f %.1f um" $name [llength $shared] \
        {*}[lmap value $box {expr {$value / $dbu}}]]
    incr pairs
}
if {$pairs != 4} {
    error "found $pairs macro pairs with shared readback registers, not 4"
}

# =============================================================================
# Placement
# =============================================================================

# PLACE_SEED draws another placement of the same flow, on which a later
# stage can be judged beyond one placement.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# An edge or read register that serves one pin is moved level with it,
# inside its region, and detailed placement settles it there.
foreach inst [array names level_with] {
    lassign $level_with($inst) axis pin_x pin_y
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if {$axis eq "y"} {
        set y [expr {$pin_y - [$master getHeight] / 2}]
    } else {
        set x [expr {$pin_x - [$master getWidth] / 2}]
    }
    $inst setLocation $x $y
}
puts "[array size level_with] registers moved level with their pins"

# A readback pair register is moved midway between its two dout0 pins, in the
# row of its region next to the macros.
foreach inst [array names readback_at] {
    set pins $readback_pins($inst)
    set x [expr {round(([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0 \
                       - [[$inst getMaster] getWidth] / 2.0)}]
    $inst setLocation $x $readback_at($inst)
}
foreach select [array names readback_select] {
    lassign [$readback_select($select) getLocation] x y
    $select setLocation [expr {$x - [[$select getMaster] getWidth]}] $y
}
puts "[array size readback_at] readback pair registers and [array size readback_select] selects moved between their pins"

# =============================================================================
# Readiness
# =============================================================================

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "the constraints leave endpoints or registers untimed"
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are not connected"
}

write_db      $::env(FLOW_DIR)/5_global_place.odb
write_verilog $::env(FLOW_DIR)/5_global_place.v
