# =============================================================================
# lef_pin_table.tcl -- outline and pin shapes of a LEF view as a table
# =============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh lef_pin_table.tcl VIEW.lef"
    exit 2
}

set handle [open [lindex $argv 0]]
set lines  [split [read $handle] "\n"]
close $handle

# Every shape of every pin, sorted, so that the table does not follow the
# order in which the view lists its pins
set size      ""
set rows      {}
set pin       ""
set direction ""
set use       SIGNAL
set layer     ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            if {$pin eq ""} {
                set size [format "size %.3f %.3f" [lindex $words 1] [lindex $words 3]]
            }
        }
        PIN {
            set pin       [lindex $words 1]
            set direction ""
            set use       SIGNAL
        }
        DIRECTION {
            set direction [lindex $words 1]
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            if {$pin ne "" && [llength $words] == 3} {
                set layer [lindex $words 1]
            }
        }
        RECT {
            if {$pin ne ""} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                lappend rows [format "pin %-28s %-6s %-7s %-5s %10.3f %10.3f %10.3f %10.3f" \
                                  $pin $direction $use $layer $x0 $y0 $x1 $y1]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}

if {$size eq "" || [llength $rows] == 0} {
    puts stderr "lef_pin_table: no SIZE or no pin shape in [lindex $argv 0]"
    exit 1
}
puts $size
puts [join [lsort $rows] "\n"]
