# =============================================================================
# list_check.tcl -- fail on any instance outside the approved list
# =============================================================================
#
# Usage: tclsh flow/list_check.tcl APPROVED_LIST NETLIST.v|LAYOUT.def ...
#
# Exit 0 when every instance is of an approved cell, 1 when some are not, and
# 2 when a file cannot be read or holds no instance at all.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh list_check.tcl APPROVED_LIST NETLIST.v|LAYOUT.def ..."
    exit 2
}

proc give_up {message} {
    puts stderr "list check: $message"
    exit 2
}

proc read_file {path} {
    if {![file isfile $path] || ![file readable $path]} { give_up "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# =============================================================================
# Approved list
# =============================================================================

array set approved {}
foreach line [split [read_file [lindex $argv 0]] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} { set approved($line) 1 }
}
if {[array size approved] == 0} { give_up "the approved list [lindex $argv 0] is empty" }

# =============================================================================
# Readers
# =============================================================================

set verilog_keywords {
    module endmodule macromodule input output inout wire reg tri wand wor
    supply0 supply1 assign parameter localparam defparam specify endspecify
    genvar generate endgenerate integer real time initial always function
    endfunction task endtask timescale
}

# Instances of a structural Verilog netlist as {instance cell}. Instances of
# modules that the same file defines are hierarchy, not cells, and are skipped.
proc verilog_instances {text} {
    # Comments and attributes go, escaped identifiers stay whole.
    set comment {(\\\S+)|//[^\n]*|/\*([^*]|\*+[^*/])*\*+/|\(\*([^*]|\*+[^*)])*\*+\)}
    regsub -all $comment $text {\1} text

    set defined {}
    foreach {match name} [regexp -all -inline {(?:^|\s)module\s+(\\\S+|[A-Za-z_][\w$]*)} $text] {
        lappend defined $name
    }
    if {[llength $defined] == 0} { give_up "no module found" }

    set instances {}
    set identifier {(\\\S+|[A-Za-z_][\w$]*)}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^(endmodule\s+)+} $statement "" statement
        if {![regexp "^$identifier\\s*" $statement head cell]} continue
        if {$cell in $::verilog_keywords || $cell in $defined} continue
        set rest [string range $statement [string length $head] end]
        if {[string index $rest 0] eq "#"} {
            # Parameters of a cell are skipped up to the matching parenthesis.
            set depth 0
            for {set index 1} {$index < [string length $rest]} {incr index} {
                set char [string index $rest $index]
                if {$char eq "("} { incr depth }
                if {$char eq ")" && [incr depth -1] == 0} break
            }
            set rest [string trimleft [string range $rest [expr {$index + 1}] end]]
        }
        if {![regexp "^$identifier\\s*\\(" $rest -> instance]} continue
        lappend instances [list $instance $cell]
    }
    return $instances
}

# Components of a DEF file as {instance cell}.
proc def_instances {text} {
    if {![regexp -indices {\nCOMPONENTS\s+\d+\s*;} $text start]} {
        give_up "no COMPONENTS section"
    }
    set first [expr {[lindex $start 1] + 1}]
    set last [string first "\nEND COMPONENTS" $text $first]
    if {$last < 0} { give_up "COMPONENTS section has no end" }
    set section [string range $text $first [expr {$last - 1}]]
    set instances {}
    foreach statement [split $section ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
            lappend instances [list $instance $cell]
        }
    }
    return $instances
}

# =============================================================================
# Check
# =============================================================================

set failed 0
foreach path [lrange $argv 1 end] {
    set text [read_file $path]
    if {[string match -nocase *.def $path]} {
        set instances [def_instances $text]
    } else {
        set instances [verilog_instances $text]
    }
    if {[llength $instances] == 0} { give_up "$path holds no instance" }

    array unset used
    array unset outside
    foreach entry $instances {
        lassign $entry instance cell
        incr used($cell)
        if {![info exists approved($cell)]} { lappend outside($cell) $instance }
    }

    set count 0
    foreach cell [lsort [array names outside]] {
        set names $outside($cell)
        incr count [llength $names]
        set shown [lrange $names 0 4]
        if {[llength $names] > 5} { lappend shown "..." }
        puts [format "  %-40s %6d  %s" $cell [llength $names] [join $shown " "]]
    }
    if {$count > 0} {
        puts "list check: FAIL $path: $count of [llength $instances] instances\
              ([array size outside] cells) outside the approved list"
        set failed 1
    } else {
        puts "list check: PASS $path: [llength $instances] instances of\
              [array size used] cells, all approved"
    }
}
exit $failed
