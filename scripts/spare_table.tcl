# =============================================================================
# spare_table.tcl -- spare cells by cluster and position
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF    technology, cell and SRAM LEF files
#   CHECK_DEF    final layout
#   TABLE_OUT    reStructuredText file to write
#   TABLE_SOURCE the command and the layout, for the table's first line

source flow/settings.tcl
source flow/spare_reach.tcl

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    format "%.2f" [expr {double($value) / $dbu}]
}

# =============================================================================
# Macro rows
# =============================================================================

set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set row_bottoms [$box yMin] [$box yMax]
    }
}
lassign [lsort -integer [dict keys $row_bottoms]] south_bottom north_bottom
set south_top [dict get $row_bottoms $south_bottom]
set north_top [dict get $row_bottoms $north_bottom]

proc region_of {y} {
    global south_bottom south_top north_bottom north_top
    if {$y < $south_bottom} { return "south outer band" }
    if {$y < $south_top}    { return "south row gap" }
    if {$y < $north_bottom} { return "centre band" }
    if {$y < $north_top}    { return "north row gap" }
    return "north outer band"
}

# =============================================================================
# Clusters
# =============================================================================

array set cells_of {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> number]} {
        lappend cells_of(${spare_prefix}_$number) $inst
    }
}
if {[array size cells_of] == 0} {
    puts "spare_table: $::env(CHECK_DEF) has no spare cells"
    exit 1
}

set cluster_rows {}
set cell_rows    {}
foreach cluster [lsort [array names cells_of]] {
    set boxes [lmap inst $cells_of($cluster) {$inst getBBox}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend cluster_rows [list $cluster [region_of [expr {($y_min + $y_max) / 2}]] \
        [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] [llength $boxes]]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells_of($cluster)] {
        lassign [$inst getLocation] x y
        lappend cell_rows [list [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] \
            [microns $x] [microns $y] [$inst getOrient]]
    }
}

# =============================================================================
# Revision cells
# =============================================================================

# The output that drives the read logic gives the bit's present value.
set revision_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $revision_pattern [$inst getName]]} {
        continue
    }
    set used {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used [[$iterm getMTerm] getName]
        }
    }
    regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit
    lassign [$inst getLocation] x y
    lappend revision_rows [list [expr {8 + $bit}] "``[string map {\\ {}} [$inst getName]]``" [join $used ", "] \
        [microns $x] [microns $y]]
}

# =============================================================================
# Reach
# =============================================================================

# Reach round the macros from each logic cell to the centre of the nearest
# cluster, by region, as the spare-cell check measures it
reach_grid $block $spare_reach_step_um
foreach row $cluster_rows {
    lassign $row cluster region x_min y_min x_max y_max
    reach_add [expr {round(($x_min + $x_max) / 2 * $dbu)}] [expr {round(($y_min + $y_max) / 2 * $dbu)}] $cluster
}
array set reach_of {}
foreach inst [reach_cells $block $spare_reach_excluded $spare_prefix] {
    set box [$inst getBBox]
    set distance [lindex [reach_at [$box xCenter] [$box yCenter]] 0]
    lappend reach_of([region_of [$box yCenter]]) $distance
    if {[string match *port1_data_q* [$inst getName]]} {
        lappend reach_of(port1_data_q) $distance
    }
}
set reach_rows {}
foreach region {"centre band" "south outer band" "north outer band" "south row gap" "north row gap" port1_data_q} {
    if {![info exists reach_of($region)]} {
        continue
    }
    set distances [lsort -real $reach_of($region)]
    set count [llength $distances]
    set label [expr {$region eq "port1_data_q" ? "SRAM read registers" : $region}]
    lappend reach_rows [list $label $count [format "%.0f" [lindex $distances [expr {$count / 2}]]] \
        [format "%.0f" [lindex $distances [expr {int($count * 0.95)}]]] [format "%.0f" [lindex $distances end]]]
}

# =============================================================================
# Table
# =============================================================================

# table HEADINGS WIDTHS ROWS: a simple reStructuredText table
proc table {headings widths rows} {
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap heading $headings width $widths {format "%-*s" $width $heading}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap value $row width $widths {format "%-*s" $width $value}] "  "]]
    }
    lappend lines $rule
    join $lines "\n"
}

set handle [open $::env(TABLE_OUT) w]
puts $handle ".. [string repeat = 77]"
puts $handle ".. [file tail $::env(TABLE_OUT)] -- spare cells by cluster and position"
puts $handle ".. [string repeat = 77]"
puts $handle ""
puts $handle "The tables below were generated by $::env(TABLE_SOURCE)."
puts $handle "Positions are in um from the die's lower left corner. A cell's position is"
puts $handle "that of its lower left corner, and a cluster's box is the box around its"
puts $handle "cells. The reach is the shortest path along x and y, round the macros,"
puts $handle "from the centre of a logic cell to the centre of the nearest cluster's box,"
puts $handle "on a grid of $spare_reach_step_um um. Buffers, inverters, delay cells, ties and taps"
puts $handle "are not counted."
puts $handle ""
puts $handle "The reach of the logic cells of each region is given below."
puts $handle ""
puts $handle [table {Region "Logic cells" "Median (um)" "95% (um)" "Most (um)"} {19 11 11 11 11} $reach_rows]
puts $handle ""
puts $handle "The clusters are listed below."
puts $handle ""
puts $handle [table {Cluster Region "x min" "y min" "x max" "y max" Cells} {9 17 9 9 9 9 5} $cluster_rows]
puts $handle ""
puts $handle "The tie cells of the version field of ID are listed below, with the"
puts $handle "output that drives the read logic."
puts $handle ""
puts $handle [table {"ID bit" Cell Output "x" "y"} {6 38 6 9 9} $revision_rows]
puts $handle ""
puts $handle "The cells of every cluster are listed below."
puts $handle ""
puts $handle [table {Cell Kind "x" "y" Orientation} {20 9 9 9 11} $cell_rows]
close $handle

puts "spare_table: [llength $cell_rows] cells in [llength $cluster_rows] clusters written to $::env(TABLE_OUT)"
exit 0
