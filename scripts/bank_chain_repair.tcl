# =============================================================================
# bank_chain_repair.tcl -- slew repair trials on one SRAM port-0 chain
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_DEF     global-route layout (9_global_route.def)
#   CHECK_SDC     functional constraints
#   LIB_DIR       folder of the restricted Liberty files
# Takes out the cells that slew repair put in front of one port-0 pin, then
# moves the chain's last cell away from the pin, gives it another size and
# repairs again, with the margins and rules of the global-route and
# detailed-route repairs. Prints the cells that each trial puts in series.

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set trial_pin   {u_banks.u_weight_even_lo.u_macro/din0[22]}

# Columns: cell of the chain's last cell, distance added along its row (um)
set placements {
    clkbuf_1   0    clkbuf_1 200    clkbuf_1 450    clkbuf_1 700    clkbuf_1 960
    clkbuf_2   0    buf_4      0    buf_8      0    buf_8    300
}

# Columns: repair, slew margin, load margin, extraction rules
set repairs {
    global_route   35 20 nom
    detail_route   10 10 max
}

# =============================================================================
# Design
# =============================================================================

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(LIB_DIR)/${sram_master}_TT_1p8V_25C.lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set iterm [[$block findInst [file dirname $trial_pin]] findITerm [file tail $trial_pin]]
lassign [$iterm getAvgXY] found pin_x pin_y

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Cells between the pin and the cell last, which are taken out, the pin
# going back onto the output net of last
proc strip_to {iterm last} {
    set cells {}
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne $last} {
        lappend cells $driver
        set net [input_net $driver]
    }
    $iterm disconnect
    $iterm connect [output_net $last]
    foreach cell $cells {
        set net [output_net $cell]
        odb::dbInst_destroy $cell
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [llength $cells]
}

proc distance {inst} {
    lassign [$inst getLocation] x y
    expr {(abs($x - $::pin_x) + abs($y - $::pin_y)) / 1000.0}
}

# =============================================================================
# Chain as routed
# =============================================================================

# The last slew repair on the global routes names its cells load_slew.
set last [driver_of [$iterm getNet]]
set taken {}
while {[string match load_slew* [$last getName]]} {
    lappend taken "[$last getName] [string map {sky130_fd_sc_hd__ ""} [[$last getMaster] getName]]"
    set last [driver_of [input_net $last]]
}
puts "pin $trial_pin: repair cells in front of it: [join $taken {, }]"
strip_to $iterm $last
puts [format "chain's last cell %s, %.1f um from the pin" [$last getName] [distance $last]]
lassign [$last getLocation] home_x home_y

# =============================================================================
# Trials
# =============================================================================

puts [format "%-13s %5s %6s %9s %9s %5s  %s" repair cell "um" "slew in" "slew out" cells "cells, pin side first (um from the pin)"]
foreach {repair slew_margin cap_margin rules} $repairs {
    set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    foreach {cell offset} $placements {
        replace_cell [get_cells [$last getName]] sky130_fd_sc_hd__$cell
        $last setLocation [expr {$home_x + int($offset * 1000)}] $home_y
        estimate_parasitics -placement
        set before [get_property [get_pins $trial_pin] slew_max]

        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        set added {}
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne $last} {
            lappend added [format "%s %.0f" [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]] [distance $driver]]
            set net [input_net $driver]
        }
        puts [format "%-13s %5s %6.1f %9.3f %9.3f %5d  %s" $repair $cell [distance $last] $before \
            [get_property [get_pins $trial_pin] slew_max] [llength $added] [join $added {, }]]
        strip_to $iterm $last
    }
}
