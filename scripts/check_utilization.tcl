# =============================================================================
# check_utilization.tcl -- core utilization and aspect of a layout
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF  technology, cell and SRAM LEF files
#   CHECK_DEF  layout
# Utilization counts cells, taps and macros over the core, without fill and
# decap cells. The aspect target is that of the core outline in
# flow/settings.tcl, and margins are those given there. Exit 0 when
# both figures are within their margins, 1 otherwise.

source flow/settings.tcl
set core_width_target  $core_width
set core_height_target $core_height

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Areas
# =============================================================================

set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
array set count {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        BLOCK        { set kind macros }
        CORE_WELLTAP { set kind taps }
        CORE_SPACER  { set kind fill }
        default      { set kind cells }
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($kind)
}
if {$count(cells) == 0} {
    puts "check_utilization: $::env(CHECK_DEF) has no placed cells"
    exit 1
}

set utilization   [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]
set aspect        [expr {$core_width / $core_height}]
set aspect_target [expr {$core_width_target / $core_height_target}]

puts [format "%-24s %12s %14s" item count "area um2"]
foreach kind {cells taps macros fill} {
    puts [format "%-24s %12d %14.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-24s %12s %14.1f" core [format "%.2f x %.2f" $core_width $core_height] $core_area]
puts [format "%-24s %12.2f %14s" "utilization (%)" $utilization \
    [format "%.1f +- %.1f" $utilization_target $utilization_margin]]
puts [format "%-24s %12.3f %14s" "aspect (x / y)" $aspect \
    [format "%.2f +- %.2f" $aspect_target $aspect_margin]]

# =============================================================================
# Limits
# =============================================================================

set failures 0
if {abs($utilization - $utilization_target) > $utilization_margin} {
    puts [format "FAIL utilization %.2f%% is outside %.1f%% +- %.1f" \
        $utilization $utilization_target $utilization_margin]
    incr failures
}
if {abs($aspect - $aspect_target) > $aspect_margin} {
    puts [format "FAIL aspect %.3f is outside %.2f +- %.2f" $aspect $aspect_target $aspect_margin]
    incr failures
}

if {$failures} {
    exit 1
}
puts "check_utilization: within the targets"
exit 0
