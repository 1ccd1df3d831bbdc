# =============================================================================
# check_lef_pins.tcl -- pin shapes of the LEF view against the layout
# =============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_lef_pins.tcl VIEW.lef LAYOUT.def"
    exit 2
}
lassign $argv lef_file def_file

proc give_up {message} {
    puts stderr "check_lef_pins: $message"
    exit 2
}

# The first failures are printed, and the rest only counted.
set failures 0
proc failure {text} {
    if {[incr ::failures] <= 12} {
        puts "FAIL lef pins: $text"
    }
}

# Rectangle as text in um, to 1 nm
proc rectangle {layer x0 y0 x1 y1} {
    format "%s (%.3f %.3f %.3f %.3f)" $layer \
        [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

# =============================================================================
# LEF view
# =============================================================================

# Shapes of every pin, kept as a list so that a shape given twice stays twice
set shapes  {}
set uses    {}
set macro   ""
set pin     ""
set layer   ""
set in_port 0

if {[catch {open $lef_file} lef]} {
    give_up "cannot read $lef_file"
}
while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {$macro eq ""} {
        regexp {^MACRO\s+(\S+)} $line -> macro
        continue
    }
    if {$pin eq ""} {
        if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set shapes $pin {}
            dict set uses $pin SIGNAL
        } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $macro} {
            break
        }
        continue
    }
    if {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^USE\s+(\S+)\s*;} $line -> use]} {
        dict set uses $pin $use
    } elseif {$line eq "PORT"} {
        set in_port 1
    } elseif {$in_port && $line eq "END"} {
        set in_port 0
    } elseif {$in_port && [regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_port && [regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line \
            -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [rectangle $layer $x0 $y0 $x1 $y1]
    } elseif {$in_port && $line ne ""} {
        give_up "$lef_file: unparsed line in pin $pin: $line"
    }
}
close $lef
if {$macro eq ""} {
    give_up "$lef_file holds no macro"
}

set supplies [dict keys [dict filter $uses script {name use} {expr {$use in {POWER GROUND}}}]]
if {![llength $supplies]} {
    give_up "$lef_file holds no supply pin"
}

# Each shape once within its pin
dict for {name list} $shapes {
    if {![llength $list]} {
        failure "$name has no shape"
    }
    foreach shape [lsort -unique $list] {
        set count [llength [lsearch -all -exact $list $shape]]
        if {$count > 1} {
            failure "$name shape $shape stands $count times"
        }
    }
}

# =============================================================================
# Strap ends on the die edge
# =============================================================================

# Every special wire of a supply net that ends on the die edge must end on
# exactly one pin shape of that net, a square of the wire's width.
set dbu      ""
set die      {}
set net      ""
set in_nets  0
set expected [dict create]
foreach name $supplies {
    dict set expected $name {}
}

if {[catch {open $def_file} def]} {
    give_up "cannot read $def_file"
}
set point {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)}
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        if {[string is space [string index $line 0]]} {
            continue
        } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx0 dy0 dx1 dy1]} {
            set die [list $dx0 $dy0 $dx1 $dy1]
        } elseif {[regexp {^SPECIALNETS\s} $line]} {
            if {$dbu eq "" || ![llength $die]} {
                give_up "$def_file gives no units or die area ahead of its special nets"
            }
            set in_nets 1
        }
        continue
    }
    if {[regexp {^END SPECIALNETS} $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
        continue
    }
    if {$net ni $supplies} {
        continue
    }
    if {![regexp "(?:ROUTED|NEW)\\s+(\\S+)\\s+(\\d+)\\s+(?:\\+\\s+SHAPE\\s+\\S+\\s+)?$point\\s*$point\\s*;?\\s*\$" \
            $line -> layer width x0 y0 x1 y1]} {
        continue
    }
    if {$x1 eq "*"} {
        set x1 $x0
    }
    if {$y1 eq "*"} {
        set y1 $y0
    }
    lassign $die dx0 dy0 dx1 dy1
    set half [expr {$width / 2.0}]
    if {$y0 == $y1} {
        foreach x [list $x0 $x1] {
            if {$x == $dx0} {
                dict lappend expected $net [list $layer $dx0 [expr {$y0 - $half}] [expr {$dx0 + $width}] [expr {$y0 + $half}]]
            } elseif {$x == $dx1} {
                dict lappend expected $net [list $layer [expr {$dx1 - $width}] [expr {$y0 - $half}] $dx1 [expr {$y0 + $half}]]
            }
        }
    } elseif {$x0 == $x1} {
        foreach y [list $y0 $y1] {
            if {$y == $dy0} {
                dict lappend expected $net [list $layer [expr {$x0 - $half}] $dy0 [expr {$x0 + $half}] [expr {$dy0 + $width}]]
            } elseif {$y == $dy1} {
                dict lappend expected $net [list $layer [expr {$x0 - $half}] [expr {$dy1 - $width}] [expr {$x0 + $half}] $dy1]
            }
        }
    }
}
close $def
if {!$in_nets} {
    give_up "$def_file holds no special nets"
}

# =============================================================================
# Supply pins against the strap ends
# =============================================================================

lassign $die dx0 dy0
foreach name $supplies {
    set ends {}
    foreach end [dict get $expected $name] {
        lassign $end layer x0 y0 x1 y1
        lappend ends [rectangle $layer {*}[lmap value [list [expr {$x0 - $dx0}] [expr {$y0 - $dy0}] \
            [expr {$x1 - $dx0}] [expr {$y1 - $dy0}]] {expr {double($value) / $dbu}}]]
    }
    set list [dict get $shapes $name]
    foreach end [lsort -unique $ends] {
        if {$end ni $list} {
            failure "$name strap end $end has no pin shape"
        }
    }
    foreach shape [lsort -unique $list] {
        if {$shape ni $ends} {
            failure "$name shape $shape lies on no strap end"
        }
    }
    set layers [lsort -unique [lmap shape $list {lindex $shape 0}]]
    puts [format "%-8s %5d shapes on %s, %5d strap ends on the die edge" \
        $name [llength $list] [join $layers ,] [llength $ends]]
}

set signals [expr {[dict size $shapes] - [llength $supplies]}]
puts "check_lef_pins: $signals signal pins and [llength $supplies] supply pins read, $failures failures"
exit [expr {$failures ? 1 : 0}]
