# =============================================================================
# approved_library.tcl -- restricted sky130_fd_sc_hd views for the approved list
# =============================================================================
#
# Usage: tclsh flow/approved_library.tcl OUTPUT_FOLDER

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh approved_library.tcl OUTPUT_FOLDER"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

if {[info exists env(PDK_ROOT)]} {
    set pdk_root $env(PDK_ROOT)
} else {
    set pdk_root /opt/pdk
}
set cell_dir  [file join $pdk_root sky130A libs.ref sky130_fd_sc_hd]
set sram_dir  [file join $pdk_root sky130A libs.ref sky130_sram_macros]
set prefix    sky130_fd_sc_hd__
set corners   {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
    puts stderr "approved_library: $message"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path.tmp w]
    puts $channel [join $lines "\n"]
    close $channel
    file rename -force $path.tmp $path
}

proc brace_balance {line} {
    expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# =============================================================================
# Liberty cell groups
# =============================================================================

# Splits a Liberty file into the text around its cells and one entry per cell:
# {name first_line last_line}. Cell groups sit one level inside the library group.
proc liberty_cells {lines} {
    set cells {}
    set depth 0
    set current ""
    set index 0
    foreach line $lines {
        if {$depth == 1 && $current eq "" &&
                [regexp {^\s*cell\s*\(\s*"?([^"\s\)]+)"?\s*\)} $line -> name]} {
            set current $name
            set first $index
        }
        incr depth [brace_balance $line]
        if {$current ne "" && $depth == 1} {
            lappend cells [list $current $first $index]
            set current ""
        }
        incr index
    }
    if {$depth != 0} { fail "unbalanced braces in a Liberty file" }
    return $cells
}

# Pins of one cell group whose direction is input. Power and ground pins are
# pg_pin groups, so they are never counted.
proc input_pins {lines first last} {
    set inputs {}
    set depth 0
    set pin ""
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $lines $index]
        if {$depth == 1 && [regexp {^\s*pin\s*\(\s*"?([^"\s\)]+)"?\s*\)} $line -> name]} {
            set pin $name
        }
        if {$pin ne "" && $depth == 2 &&
                [regexp {^\s*direction\s*:\s*"?input"?\s*;} $line]} {
            lappend inputs $pin
        }
        incr depth [brace_balance $line]
        if {$depth == 1} { set pin "" }
    }
    return $inputs
}

proc cell_text {lines first last} {
    join [lrange $lines $first $last] "\n"
}

# =============================================================================
# Removal rules
# =============================================================================

# Returns the reason a cell is removed, or an empty string if it stays.
# Liberty-only facts (inputs, latch groups, isolation and level-shifter flags)
# are empty for cells that have a LEF view alone, such as taps and fill.
proc removal_reason {cell inputs text} {
    set base [string range $cell [string length $::prefix] end]
    set drive ""
    regexp {^(.*)_([0-9]+)$} $base -> base drive

    if {[string match lpflow_* $base]} {
        return "lpflow cell"
    }
    if {[regexp {is_isolation_cell\s*:\s*"?true} $text]} {
        return "isolation cell"
    }
    if {[regexp {is_level_shifter\s*:\s*"?true} $text]} {
        return "level shifter"
    }
    if {[regexp {^(nand4|nor4)(b|bb)?$} $base]} {
        return "four-input NAND or NOR"
    }
    # An and-or or or-and cell is named a or o and a digit (a21o, a2bb2o,
    # o2111ai). Every input pin counts, inverted ones (A1_N) included, since
    # the wider reading can only cost area.
    if {[regexp {^[ao][0-9]} $base] && [llength $inputs] >= 4} {
        return "and-or or or-and cell with [llength $inputs] inputs"
    }
    if {$base eq "mux4"} {
        return "4:1 multiplexer"
    }
    if {[regexp {(^|\n)\s*latch\s*\(} $text] && $base ni {dlclkp sdlclkp}} {
        return "latch"
    }
    if {$base in {buf inv bufbuf bufinv} && $drive in {12 16}} {
        return "plain buffer or inverter at drive $drive"
    }
    return ""
}

# =============================================================================
# Classification on the slow corner
# =============================================================================

set slow_lines [read_lines [file join $cell_dir lib ${prefix}[lindex $corners 0].lib]]
set slow_cells [liberty_cells $slow_lines]
if {[llength $slow_cells] == 0} { fail "no cells found in the slow Liberty" }

array set reason {}
array set input_count {}
foreach entry $slow_cells {
    lassign $entry cell first last
    set inputs [input_pins $slow_lines $first $last]
    set input_count($cell) [llength $inputs]
    set reason($cell) [removal_reason $cell $inputs [cell_text $slow_lines $first $last]]
}
unset slow_lines

set lef_lines [read_lines [file join $cell_dir lef sky130_fd_sc_hd.lef]]
set lef_cells {}
foreach line $lef_lines {
    if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
        lappend lef_cells $cell
        if {![info exists reason($cell)]} {
            set reason($cell) [removal_reason $cell {} ""]
        }
    }
}

# Every rule must still find its cells, or the kit has changed under us.
foreach {rule pattern} {
    nand4/nor4    {four-input NAND or NOR}
    and-or        {and-or or or-and cell*}
    mux4          {4:1 multiplexer}
    lpflow        {lpflow cell}
    latch         {latch}
    buffers       {plain buffer or inverter*}
} {
    set hits 0
    foreach cell [array names reason] {
        if {[string match $pattern $reason($cell)]} { incr hits }
    }
    if {$hits == 0} { fail "rule $rule removed no cell" }
}

set removed {}
set approved {}
foreach cell [lsort [array names reason]] {
    if {$reason($cell) eq ""} {
        lappend approved $cell
    } else {
        lappend removed $cell
    }
}

# =============================================================================
# Restricted Liberty, one file per corner
# =============================================================================

foreach corner $corners {
    set name ${prefix}$corner.lib
    set lines [read_lines [file join $cell_dir lib $name]]
    set cells [liberty_cells $lines]
    set names [lsort [lmap entry $cells {lindex $entry 0}]]
    set expected [lsort [array names input_count]]
    if {$names ne $expected} { fail "$name has another cell set than the slow corner" }

    set kept {}
    set next 0
    set count 0
    foreach entry $cells {
        lassign $entry cell first last
        if {$reason($cell) eq ""} {
            incr count
            continue
        }
        lappend kept {*}[lrange $lines $next [expr {$first - 1}]]
        set next [expr {$last + 1}]
    }
    lappend kept {*}[lrange $lines $next end]
    write_lines [file join $out_dir $name] $kept
    puts "approved_library: $name: [llength $cells] cells in, $count out"
}

# =============================================================================
# Restricted cell LEF
# =============================================================================

# The kit gives the diode's DIODE pin a gate area as well as its diffusion
# area. The router then counts each inserted diode as gate and takes the net
# as repaired, where the antenna check of sign-off does not. That one line is
# dropped, as the flow platform's LEF has it.
set kept {}
set skipping ""
set count 0
set macro ""
foreach line $lef_lines {
    if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> cell] && $reason($cell) ne ""} {
        set skipping $cell
        continue
    }
    regexp {^MACRO\s+(\S+)} $line -> macro
    if {[string match sky130_fd_sc_hd__diode_* $macro] && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        continue
    }
    if {$skipping ne ""} {
        if {[regexp "^END\\s+[string map {. \\.} $skipping]\\s*$" $line]} { set skipping "" }
        continue
    }
    if {[regexp {^MACRO\s} $line]} { incr count }
    lappend kept $line
}
if {$skipping ne ""} { fail "LEF macro $skipping has no END line" }
write_lines [file join $out_dir sky130_fd_sc_hd.lef] $kept
puts "approved_library: sky130_fd_sc_hd.lef: [llength $lef_cells] macros in, $count out"

# =============================================================================
# SRAM Liberty with an input slew limit that can be met
# =============================================================================

# The macro view limits addr0, addr1 and wmask0 to 0.04 ns, which no cell of
# the kit can drive at the slow corner, and leaves din0 and the controls at its
# default of 0.5 ns. The copy holds every input but the clocks to 0.14 ns, the
# bound up to which the view's tables may be extended.
set sram_lib       ${sram_name}_TT_1p8V_25C.lib
set sram_pin_slew  0.14
set lines [read_lines [file join $sram_dir lib $sram_lib]]
set kept {}
set group ""
set replaced 0
set added 0
foreach line $lines {
    regexp {^\s*(?:bus|pin)\s*\(\s*"?([^"\s\)\[]+)"?\s*\)} $line -> group
    if {$group in {addr0 addr1 wmask0} && [regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        lappend kept "        max_transition : $sram_pin_slew ;"
        incr replaced
        continue
    }
    lappend kept $line
    if {$group in {din0 csb0 web0 csb1} && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
        lappend kept "        max_transition : $sram_pin_slew ;"
        incr added
    }
}
if {$replaced != 3} { fail "$sram_lib: expected 3 address and mask limits, found $replaced" }
if {$added != 4} { fail "$sram_lib: expected din0, csb0, web0 and csb1, found $added" }
write_lines [file join $out_dir $sram_lib] $kept

# =============================================================================
# Lists
# =============================================================================

set rows {}
foreach cell $removed {
    lappend rows [format "%-44s %s" $cell $reason($cell)]
}
write_lines [file join $out_dir removed_cells.txt] $rows

set rows [concat $approved [list "# macro" $sram_name]]
write_lines [file join $out_dir approved_cells.txt] $rows

puts "approved_library: [llength $removed] cells removed, [llength $approved] approved, plus $sram_name"
