# =============================================================================
# compare_port_slack.tcl -- port slack of two timing sessions compared
# =============================================================================

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh compare_port_slack.tcl LABEL BOUND_NS REFERENCE.tsv OTHER.tsv"
    exit 2
}
lassign $argv label bound reference_file other_file

# =============================================================================
# Slack tables
# =============================================================================

# Each line holds port, direction, check and slack in ns, or none where the
# check times no path through the port.
proc read_table {path} {
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 2] ni {setup hold}} {
            error "$path: unparsed line: $line"
        }
        lassign $fields port direction check slack
        if {$slack ne "none" && ![string is double -strict $slack]} {
            error "$path: unparsed slack: $line"
        }
        dict set rows [list $port $check] [list $direction $slack]
    }
    close $file
    if {![dict size $rows]} {
        error "$path holds no port"
    }
    return $rows
}

set reference [read_table $reference_file]
set other     [read_table $other_file]

# =============================================================================
# Comparison per port
# =============================================================================

set failures 0
set compared 0
set groups   {}

# The first failures are printed, and the rest only counted.
proc failure {text} {
    if {[incr ::failures] <= 12} {
        puts "FAIL $::label: $text"
    }
}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $other]]] {
    lassign $key port check
    if {![dict exists $reference $key] || ![dict exists $other $key]} {
        failure "$port ($check) stands in one table only"
        continue
    }
    set slack_reference [lindex [dict get $reference $key] 1]
    set slack_other     [lindex [dict get $other $key] 1]
    if {$slack_reference eq "none" && $slack_other eq "none"} {
        continue
    }
    if {$slack_reference eq "none" || $slack_other eq "none"} {
        failure "$port ($check) is timed in one session only ($slack_reference, $slack_other)"
        continue
    }
    incr compared
    set difference [expr {$slack_other - $slack_reference}]
    if {abs($difference) > $bound} {
        failure [format "%s (%s) slack %.3f against %.3f ns, %+.3f ns (bound %.3f)" \
            $port $check $slack_other $slack_reference $difference $bound]
    }

    # Worst slack and largest difference of each bus
    regsub {\[\d+\]$} $port {} bus
    set group [list $bus $check]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] worst_reference worst_other largest count
        set worst_reference [expr {min($worst_reference, $slack_reference)}]
        set worst_other     [expr {min($worst_other, $slack_other)}]
        if {abs($difference) > abs($largest)} {
            set largest $difference
        }
        incr count
    } else {
        lassign [list $slack_reference $slack_other $difference 1] worst_reference worst_other largest count
    }
    dict set groups $group [list $worst_reference $worst_other $largest $count]
}

# =============================================================================
# Report
# =============================================================================

puts [format "%-22s %-5s %5s %12s %12s %12s" port check bits "reference" "other" "largest"]
foreach group [lsort [dict keys $groups]] {
    lassign $group bus check
    lassign [dict get $groups $group] worst_reference worst_other largest count
    puts [format "%-22s %-5s %5d %12.3f %12.3f %+12.3f" $bus $check $count $worst_reference $worst_other $largest]
}
puts "$label: $compared port checks compared, $failures failed (bound $bound ns)"
exit [expr {$failures ? 1 : 0}]
