# =============================================================================
# clock_rib_table.tcl -- clk ribs, their pad chains and the skew terms
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the corner
#   CHECK_DEF     layout
#   CHECK_SPEF    parasitics of the corner
#   CHECK_SDC     constraints
#   CHECK_CORNER  name of the corner, for the report
# Prints one line per rib of clk and the terms of a skew budget over every
# rib, at the corner and without derates, as the clock-tree check reads them.

# A large rib holds at least this share of the pins below all ribs, as in
# the clock-tree check.
set rib_share 0.02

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
read_spef $::env(CHECK_SPEF)
unset_timing_derate

set corner $::env(CHECK_CORNER)
set block  [ord::get_db_block]

proc arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# =============================================================================
# Pins below each rib
# =============================================================================

# Register and SRAM clock pins below a net, through the buffers and gates of
# its tree, as {register arrivals} {SRAM arrivals}
proc clock_pins_below {net} {
    set registers {}
    set macros    {}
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
            set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                lappend macros [arrival $pin]
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$master getName]]} {
                lappend registers [arrival $pin]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    list $registers $macros
}

# Pad chain in front of a rib, from its input back to the first cell that
# is no pad (a column driver, or the last spine buffer)
proc pad_chain {rib} {
    set cells {}
    set net [[$rib findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_pad* [$driver getName]]} {
            return [list $driver [lreverse $cells]]
        }
        lappend cells [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
        set net [[$driver findITerm A] getNet]
    }
}

set ribs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {
            if {![string match clk_rib_* [$inst getName]]} continue
            set inst
        }]] {
    lassign [clock_pins_below [[$inst findITerm X] getNet]] registers macros
    if {[llength $registers] + [llength $macros] == 0} {
        continue
    }
    lassign [pad_chain $inst] driver cells
    set driven [arrival [$driver getName]/X]
    set input  [arrival [$inst getName]/A]
    lappend ribs [list [$inst getName] $registers $macros [$driver getName] $driven $input $cells]
}

# =============================================================================
# Ribs
# =============================================================================

set all_pins 0
foreach rib $ribs {
    incr all_pins [expr {[llength [lindex $rib 1]] + [llength [lindex $rib 2]]}]
}

puts [format "%-28s %5s %4s %6s %7s %7s %7s %7s %7s %7s %7s  %s" rib regs sram large \
    driven chain input mean first last spread "pad chain"]

# The rib mean is taken over every clock pin below the rib, SRAM pins
# included, as the clock-tree check takes it. Register offsets count from it.
set figures {}
foreach rib $ribs {
    lassign $rib name registers macros driver driven input cells
    set pins  [concat $registers $macros]
    set mean  [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set large [expr {[llength $pins] >= $rib_share * $all_pins}]
    if {[llength $registers]} {
        set first [tcl::mathfunc::min {*}$registers]
        set last  [tcl::mathfunc::max {*}$registers]
    } else {
        set first $mean
        set last  $mean
    }
    puts [format "%-28s %5d %4d %6s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" \
        [string range $name 8 end] [llength $registers] [llength $macros] [expr {$large ? "large" : ""}] \
        $driven [expr {$input - $driven}] $input $mean $first $last [expr {$last - $first}] [join $cells ,]]
    foreach kind [expr {$large ? {all large} : {all}}] {
        dict lappend figures $kind [list $name $driven [expr {$input - $driven}] $input \
            [expr {$mean - $input}] $mean [expr {$last - $mean}] [expr {$mean - $first}] [expr {$last - $first}] \
            $first $last]
    }
}

# =============================================================================
# Levels and skew terms
# =============================================================================

# Columns of the figures: driver output, chain, rib input, rib tree to the
# mean, mean, register late and early offsets, spread, first, last.
proc span {entries index} {
    set values [lmap entry $entries {lindex $entry $index}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

foreach kind {large all} {
    set entries [dict get $figures $kind]
    puts [format "%s ribs at %s: %d" $kind $corner [llength $entries]]
    foreach {label index} {"driver output" 1 "pad chain" 2 "rib input" 3 "rib tree to mean" 4 "rib mean" 5} {
        lassign [span $entries $index] low high
        puts [format "  %-18s %7.3f to %7.3f  spread %7.3f" $label $low $high [expr {$high - $low}]]
    }
    lassign [span $entries 5] low high
    set means [expr {$high - $low}]
    set late  [lindex [span $entries 6] 1]
    set early [lindex [span $entries 7] 1]
    set wide  [lindex [span $entries 8] 1]
    set skew  [expr {[lindex [span $entries 10] 1] - [lindex [span $entries 9] 0]}]
    puts [format "  means %.3f, widest rib %.3f, latest register past its mean %.3f, earliest before it %.3f" \
        $means $wide $late $early]
    puts [format "  budget %.3f (means + late + early), %.3f (means + widest), skew of these registers %.3f" \
        [expr {$means + $late + $early}] [expr {$means + $wide}] $skew]
}
