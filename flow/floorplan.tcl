# =============================================================================
# floorplan.tcl -- die, rows, macro rows and pins
# =============================================================================

source flow/settings.tcl

# =============================================================================
# Netlist
# =============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Die and core
# =============================================================================

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set sites     [expr {int($core_width / $site_width)}]
set rows      [expr {int($core_height / $row_height)}]
set margin_x  [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y  [expr {ceil($core_margin / $row_height) * $row_height}]
set core_lx   $margin_x
set core_ly   $margin_y
set core_ux   [expr {$core_lx + $sites * $site_width}]
set core_uy   [expr {$core_ly + $rows * $row_height}]
set die_ux    [expr {$core_ux + $margin_x}]
set die_uy    [expr {$core_uy + $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

puts [format "core %.2f x %.2f um, die %.2f x %.2f um, %d rows of %d sites" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_ux $die_uy $rows $sites]

# =============================================================================
# Macro rows
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram_master, found [llength $macros]"
}

set master       [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set macro_gap    [expr {($core_ux - $core_lx - 2 * $macro_channel - 4 * $macro_width) / 3.0}]

# Row tops on the routing grid: the north row is pulled down, the south row
# pushed up, so the outer bands never shrink below their setting.
set north_top [expr {floor(($core_uy - $macro_outer_band - $macro_y_offset) / $macro_y_pitch) \
    * $macro_y_pitch + $macro_y_offset}]
set south_top [expr {ceil(($core_ly + $macro_outer_band + $macro_height - $macro_y_offset) \
    / $macro_y_pitch) * $macro_y_pitch + $macro_y_offset}]

set rows_to_place [list \
    $macro_north_row [expr {$north_top - $macro_height}] $macro_north_orient \
    $macro_south_row [expr {$south_top - $macro_height}] $macro_south_orient]

foreach {patterns row_y orient} $rows_to_place {
    set column 0
    foreach pattern $patterns {
        set found {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "macro pattern $pattern matches [llength $found] instances"
        }
        set x [expr {$core_lx + $macro_channel + $column * ($macro_width + $macro_gap)}]
        set x [expr {round($x / $site_width) * $site_width}]
        place_macro -macro_name [[lindex $found 0] getName] -location [list $x $row_y] \
            -orientation $orient -exact
        [lindex $found 0] setPlacementStatus FIRM
        puts [format "macro %-40s %-3s at %9.3f %9.3f" [[lindex $found 0] getName] $orient $x $row_y]
        incr column
    }
}

puts [format "macro gap %.2f um, north band %.2f um, centre band %.2f um, south band %.2f um" \
    $macro_gap [expr {$core_uy - $north_top}] \
    [expr {$north_top - $macro_height - $south_top}] \
    [expr {$south_top - $macro_height - $core_ly}]]

# Legality
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < round($core_lx * $dbu) || [$box yMin] < round($core_ly * $dbu) ||
        [$box xMax] > round($core_ux * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Pins
# =============================================================================

# Read the pin order into groups of {edge layer from to names}.
set groups {}
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "edge"} {
        lappend groups [list {*}[lrange $line 1 4] {}]
    } else {
        lset groups end 4 [concat [lindex $groups end 4] $line]
    }
}
close $handle

set placed {}
set centre_x [expr {$die_ux / 2.0}]
set centre_y [expr {$die_uy / 2.0}]

foreach group $groups {
    lassign $group edge layer from to entries

    # Buses expand to their bits, lowest first.
    set names {}
    foreach entry $entries {
        if {[$block findBTerm $entry] ne "NULL"} {
            lappend names $entry
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $entry} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        if {$bits eq {}} {
            error "pin order entry $entry matches no port"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }

    set count [llength $names]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set offset [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
        switch $edge {
            west  { set location [list 0.0 [expr {$centre_y + $offset}]] }
            east  { set location [list $die_ux [expr {$centre_y + $offset}]] }
            south { set location [list [expr {$centre_x + $offset}] 0.0] }
            north { set location [list [expr {$centre_x + $offset}] $die_uy] }
            default { error "unknown edge $edge in $pin_order_file" }
        }
        if {[lsearch -exact $placed $name] >= 0} {
            error "port $name appears twice in $pin_order_file"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        incr index
    }
}

foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] is missing from $pin_order_file"
    }
}
puts "[llength $placed] pins placed from $pin_order_file"

# =============================================================================
# Checkpoint
# =============================================================================

write_db      $::env(FLOW_DIR)/1_floorplan.odb
write_verilog $::env(FLOW_DIR)/1_floorplan.v
write_def     $::env(FLOW_DIR)/1_floorplan.def
