# =============================================================================
# eco_edit.tcl -- metal-only edits of the routed database
# =============================================================================

source flow/settings.tcl

set checkpoint_out eco_1_edit

read_db $::env(ECO_START)

set block   [ord::get_db_block]
set reports $::env(ECO_FLOW_DIR)/reports
file mkdir $reports

# =============================================================================
# Edits
# =============================================================================

# Names are given as the netlist prints them. The database escapes the
# brackets of bus bits, so both spellings are tried.
proc find_object {kind name} {
    set finder [expr {$kind eq "inst" ? "findInst" : "findNet"}]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block $finder $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc find_pin {line inst_name pin_name} {
    set inst [find_object inst $inst_name]
    if {$inst eq "NULL"} {
        error "line $line: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "line $line: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "line $line: $inst_name/$pin_name is a supply pin"
    }
    release $inst
    return $iterm
}

# Spare and revision cells are dont_touch, which also locks their pins and
# nets. The mark is lifted for the edit and set again after it.
set released {}
proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        set kind [expr {[string match *dbInst $object] ? "inst" : "net"}]
        lappend ::released [list $kind [$object getName]]
    }
}

set touched [dict create]
set edited_cells [dict create]
set created_nets {}
set connects 0
set disconnects 0

set handle [open $::env(ECO_EDITS)]
set line 0
while {[gets $handle text] >= 0} {
    incr line
    set text [string trim [regsub {#.*$} $text ""]]
    if {$text eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
        connect {
            if {[llength $words] != 4} {
                error "line $line: connect takes INST PIN NET: $text"
            }
            lassign $words - inst_name pin_name net_name
            set iterm [find_pin $line $inst_name $pin_name]
            set net [find_object net $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend created_nets $net_name
            }
            set old [$iterm getNet]
            release $old
            release $net
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
            incr connects
        }
        disconnect {
            if {[llength $words] != 3} {
                error "line $line: disconnect takes INST PIN: $text"
            }
            lassign $words - inst_name pin_name
            set iterm [find_pin $line $inst_name $pin_name]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "line $line: $inst_name/$pin_name is on no net"
            }
            release $old
            dict set touched [$old getName] 1
            $iterm disconnect
            incr disconnects
        }
        default {
            error "line $line: unknown edit [lindex $words 0]"
        }
    }
    dict set edited_cells [[$iterm getInst] getName] 1
}
close $handle

if {$connects + $disconnects == 0} {
    error "no edit in $::env(ECO_EDITS)"
}

# =============================================================================
# Nets after the edits
# =============================================================================

# A net left without pins goes. Every other touched net must have one
# driver, an output pin or an input port, if anything loads it.
set removed_nets {}
set faults {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers + $loads == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend removed_nets $name
    } elseif {$drivers > 1} {
        lappend faults "net $name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "net $name has $loads loads and no driver"
    }
}

foreach entry [lsort -unique $released] {
    lassign $entry kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL $fault"
    }
    error "[llength $faults] faults in the edits"
}

# =============================================================================
# Outputs and reports
# =============================================================================

write_db      $::env(ECO_FLOW_DIR)/$checkpoint_out.odb
write_def     $::env(ECO_FLOW_DIR)/$checkpoint_out.def
write_verilog $::env(ECO_FLOW_DIR)/$checkpoint_out.v

set handle [open $::env(ECO_FLOW_DIR)/$checkpoint_out.nets.txt w]
puts -nonewline $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

set handle [open $reports/$checkpoint_out.summary.rpt w]
puts $handle [format "%-32s %10d" "connect edits" $connects]
puts $handle [format "%-32s %10d" "disconnect edits" $disconnects]
puts $handle [format "%-32s %10d" "cells with edited pins" [dict size $edited_cells]]
puts $handle [format "%-32s %10d" "nets created" [llength $created_nets]]
puts $handle [format "%-32s %10d" "nets left without pins" [llength $removed_nets]]
puts $handle [format "%-32s %10d" "nets to route again" [dict size $touched]]
close $handle
puts "eco edit: $connects connects, $disconnects disconnects on [dict size $edited_cells] cells,\
    [dict size $touched] nets to route again, [llength $removed_nets] empty nets removed"
