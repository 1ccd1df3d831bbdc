# =============================================================================
# check_clock_tree.tcl -- clock skew and insertion delay per clock
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the corner
#   CHECK_DEF     layout
#   CHECK_SPEF    parasitics of the corner, or empty for wires estimated
#                 from the placement with the nominal extraction rules
#   CHECK_SDC     constraints
#   CHECK_CORNER  name of the corner, for the report
# Exit 0 when every clock is within its limits, 1 otherwise.

# =============================================================================
# Limits
# =============================================================================

# Every register within 2% of the period of the mean arrival, as sign-off
# holds the registers on port paths, and the SRAM clock pins within 3%.
set register_share  0.02
set macro_share     0.03

# Mean insertion delay and skew of each tree, as the block specification
# derives them at ss. The insertion delay at the other corners scales with
# the delay of a trunk stage there. The skew limit holds at every corner,
# since the skew at tt and ff does not shrink in that proportion.
set insertion_limit {clk 5.0 reg_clk 1.9}
set skew_limit      {clk 0.35 reg_clk 0.10}
set corner_scale    {ss_100C_1v60 1.0 tt_025C_1v80 0.56 ff_n40C_1v95 0.38}

# Mean arrivals of the large ribs of clk within rib_band of each other, a
# large rib holding at least rib_share of the pins below all ribs. A rib of a
# few pins ends wherever its last 0.17 ns pad leaves it, and the skew and
# offset limits hold its registers like any other. Like the skew, the band
# holds at every corner.
set rib_band        0.10
set rib_share       0.02

# =============================================================================
# Design
# =============================================================================

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIB) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    estimate_parasitics -placement
}

# Arrivals are read without the on-chip variation derates, which would
# otherwise count into every spread.
unset_timing_derate

# =============================================================================
# Arrivals per clock
# =============================================================================

proc is_block {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}
}

set failures 0
set corner   $::env(CHECK_CORNER)

puts [format "%-10s %-14s %9s %9s %9s %9s %9s %9s %9s" \
    clock corner registers "mean ns" "min ns" "max ns" "skew ns" "reg ns" "sram ns"]

foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]

    # Registers clocked on the rising edge, without clock gates. The SRAM
    # launches on the falling edge, so its pins are gathered apart.
    set registers {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set inst [$pin instance]
        if {![is_block $inst] && ![string match *dlclkp* [get_property $inst ref_name]]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_block [$pin instance]]} {
            lappend macros [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $registers] == 0} {
        puts "FAIL $name: no register clock pin has an arrival"
        incr failures
        continue
    }

    set mean   [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set first  [tcl::mathfunc::min {*}$registers]
    set last   [tcl::mathfunc::max {*}$registers]
    set skew   [expr {$last - $first}]
    set spread [expr {max($last - $mean, $mean - $first)}]
    set sram   0.0
    foreach arrival $macros {
        set sram [expr {max($sram, abs($arrival - $mean))}]
    }

    puts [format "%-10s %-14s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $name $corner [llength $registers] $mean $first $last $skew $spread $sram]

    foreach {figure value share} [list \
            "register offset from the mean" $spread $register_share \
            "SRAM offset from the mean"     $sram   $macro_share] {
        set limit [expr {$share * $period}]
        if {$value > $limit} {
            puts [format "FAIL %s %s: %s %.3f ns is over %.3f ns (%.0f%% of %.3f ns)" \
                $name $corner $figure $value $limit [expr {100 * $share}] $period]
            incr failures
        }
    }

    if {![dict exists $insertion_limit $name] || ![dict exists $corner_scale $corner]} {
        puts "FAIL $name $corner: no insertion or skew limit for this clock or corner"
        incr failures
        continue
    }
    set scale [dict get $corner_scale $corner]
    foreach {figure value limit} [list \
            "mean insertion delay" $mean [expr {$scale * [dict get $insertion_limit $name]}] \
            "skew"                 $skew [dict get $skew_limit $name]] {
        if {$value > $limit} {
            puts [format "FAIL %s %s: %s %.3f ns is over %.3f ns" $name $corner $figure $value $limit]
            incr failures
        }
    }
}

# =============================================================================
# Ribs
# =============================================================================

# Register and SRAM clock pins below a clock buffer, through the buffers and
# gates of its tree
proc clock_pins_below {net} {
    set pins  {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK"
                    && ![string match *dlclkp* [$master getName]])} {
                lappend pins $pin
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $pins
}

set rib_arrivals {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [[ord::get_db_block] getInsts] {
            if {![string match clk_rib_* [$inst getName]]} continue
            set inst
        }]] {
    set arrivals [lmap pin [clock_pins_below [[$inst findITerm X] getNet]] {
        get_property $pin arrival_max_rise
    }]
    if {[llength $arrivals] == 0} {
        continue
    }
    lappend rib_arrivals [$inst getName] $arrivals
}

set rib_pins [tcl::mathop::+ 0 {*}[lmap {name arrivals} $rib_arrivals {llength $arrivals}]]
set rib_means {}
foreach {name arrivals} $rib_arrivals {
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set large [expr {[llength $arrivals] >= $rib_share * $rib_pins}]
    if {$large} {
        lappend rib_means $mean
    }
    puts [format "rib %-36s %5d pins %9.3f %9.3f %9.3f%s" $name [llength $arrivals] \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$large ? "  large" : ""}]]
}
if {[llength $rib_means]} {
    set band [expr {[tcl::mathfunc::max {*}$rib_means] - [tcl::mathfunc::min {*}$rib_means]}]
    puts [format "ribs       %-14s %9d %9.3f" $corner [llength $rib_means] $band]
    if {$band > $rib_band} {
        puts [format "FAIL clk %s: rib means spread %.3f ns over the large ribs, over %.3f ns" $corner $band $rib_band]
        incr failures
    }
}

if {$failures} {
    puts "check_clock_tree: $failures limits missed at $corner"
    exit 1
}
puts "check_clock_tree: every clock within its limits at $corner"
exit 0
