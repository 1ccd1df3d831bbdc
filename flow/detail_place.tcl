# =============================================================================
# detail_place.tcl -- repair, legal placement and placed reports
# =============================================================================

set checkpoint_in 6_scan_stitch
source flow/load_design.tcl

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design

# conb_1 next to some cells breaks npc.2, so it keeps one free site each side.
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement

# =============================================================================
# Spare and revision cells
# =============================================================================

source flow/spare_cells.tcl

# =============================================================================
# Timing repair and improvement
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Improvement slides the SRAM read and readback registers along their
# regions towards their loads and away from the SRAM pins, so they are held
# while it runs.
set held {}
foreach region [$block getRegions] {
    if {[string match read_* [$region getName]] || [string match readback_* [$region getName]]} {
        foreach inst [$region getRegionInsts] {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}
improve_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Wire-length improvement can stretch the short nets behind the SRAM outputs,
# whose 0.03 pF limit leaves no slack, so the limits are repaired last.
estimate_parasitics -placement
repair_design
detailed_placement

global_connect
check_placement -verbose

write_db      $::env(FLOW_DIR)/7_detail_place.odb
write_verilog $::env(FLOW_DIR)/7_detail_place.v
write_def     $::env(FLOW_DIR)/7_detail_place.def

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $reports/7_detail_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/7_detail_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/7_detail_place.limits.rpt

# Cell counts
array set count {cells 0 flops 0 buffers 0 inverters 0 gates 0 ties 0 taps 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr count(macros)
        continue
    }
    if {$name eq $tap_master} {
        incr count(taps)
        continue
    }
    incr count(cells)
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -regexp -- $name {
        {__s?e?df}           { incr count(flops) }
        {__(clk)?buf}        { incr count(buffers) }
        {__(clk)?inv}        { incr count(inverters) }
        {__s?dlclkp}         { incr count(gates) }
        {__conb}             { incr count(ties) }
    }
}

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set handle [open $reports/7_detail_place.cells.rpt w]
puts $handle [format "%-24s %12d" "placed cells" $count(cells)]
puts $handle [format "%-24s %12d" "flops" $count(flops)]
puts $handle [format "%-24s %12d" "buffers" $count(buffers)]
puts $handle [format "%-24s %12d" "inverters" $count(inverters)]
puts $handle [format "%-24s %12d" "clock gates" $count(gates)]
puts $handle [format "%-24s %12d" "tie cells" $count(ties)]
puts $handle [format "%-24s %12d" "taps" $count(taps)]
puts $handle [format "%-24s %12d" "macros" $count(macros)]
puts $handle [format "%-24s %12.1f" "cell area (um2)" $cell_area]
puts $handle [format "%-24s %12.1f" "core area (um2)" $core_area]
puts $handle [format "%-24s %12.2f" "utilization (%)" [expr {100.0 * $used_area / $core_area}]]
puts $handle [format "%-24s %12.3f" "setup WNS (ns)" [sta::worst_slack -max]]
puts $handle [format "%-24s %12.3f" "setup TNS (ns)" [sta::total_negative_slack -max]]
puts $handle [format "%-24s %12.3f" "hold WNS (ns)" [sta::worst_slack -min]]
close $handle

report_tns
report_wns
report_worst_slack -max
report_design_area
