# =============================================================================
# drop_port.tcl -- turn output ports of a netlist top into wires
# =============================================================================
#
# Usage: tclsh tools/drop_port.tcl TOP INPUT.v OUTPUT.v PORT ...
#
# The equivalence check compares the netlist against a reference whose scan
# outputs were removed, so the same ports must leave a copy of the netlist.

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh drop_port.tcl TOP INPUT.v OUTPUT.v PORT ..."
    exit 2
}
lassign $argv top input output
set ports [lrange $argv 3 end]

set channel [open $input r]
set text [read $channel]
close $channel

set header_pattern "(^|\n)(\\s*module\\s+[string map {\\ \\\\} $top]\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices $header_pattern $text -> lead open_index list_index close_index]} {
    puts stderr "drop_port: no header of module $top in $input"
    exit 2
}

lassign $list_index first last
set names [string range $text $first $last]
foreach port $ports {
    set kept {}
    set found 0
    foreach name [split $names ","] {
        if {[string trim $name] eq $port} {
            set found 1
        } else {
            lappend kept $name
        }
    }
    if {!$found} {
        puts stderr "drop_port: $top has no port $port"
        exit 2
    }
    set names [join $kept ","]
}
set text [string replace $text $first $last $names]

foreach port $ports {
    set declaration [format {(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s(\s*;)} $port]
    if {[regsub $declaration $text "\\1wire\\2${port}\\3" text] != 1} {
        puts stderr "drop_port: no single output declaration of $port"
        exit 2
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
