# =============================================================================
# check_edge_registers.tcl -- input edge register clocks against the mean
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of the corner
#   CHECK_DEF     layout
#   CHECK_SPEF    parasitics of the corner, or empty for wires estimated
#                 from the placement with the nominal extraction rules
#   CHECK_SDC     functional constraints
#   CHECK_CORNER  ss_100C_1v60 or ff_n40C_1v95
# Exit 0 when every edge register of every input port group is within its
# bound at the corner, 1 otherwise.

# =============================================================================
# Bounds
# =============================================================================

# Offset of an edge register's clock from the mean of its clock, as the block
# specification derives it for each port group: early at the setup corner,
# late at the hold corner. Columns: group, port pattern, clock, early bound
# at ss, late bound at ff (ns).
set port_groups {
    main       {s_axis_main_*}                          clk      2.73   0.94
    reference  {s_axis_ref_*}                           clk      0.33   0.11
    output     {m_axis_out_*}                           clk      1.89   0.65
    register   {reg_req reg_write reg_addr* reg_wdata*}  reg_clk  16.93  5.83
}

set corner $::env(CHECK_CORNER)
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    puts "FAIL check_edge_registers: no bound at corner $corner"
    exit 1
}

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

# Ports are found by their timed paths, with the constraints' derates.
# Arrivals are then read without them, as the clock-tree check reads them.
set ends {}
foreach {group pattern clock early late} $port_groups {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends $group [get_full_name $port] [get_property $path endpoint]
        }
    }
}
unset_timing_derate

# =============================================================================
# Mean arrival per clock
# =============================================================================

proc is_block {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}
}

proc is_gate {inst} {
    string match *dlclkp* [get_property $inst ref_name]
}

set means {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set inst [$pin instance]
        if {![is_block $inst] && ![is_gate $inst]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals]} {
        dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
}

# =============================================================================
# Edge registers
# =============================================================================

# An edge register is a flop at the end of a timed path from an input port.
# Clock-gate enables and SRAM pins are left to the gating and SRAM checks.
set offsets {}
foreach {group port end} $ends {
    set inst [$end instance]
    if {[is_block $inst] || [is_gate $inst]} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || [get_property $clock_pin clocks] eq ""} {
        continue
    }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - [dict get $means $clock]}]
    dict lappend offsets $group [list $offset [get_full_name $inst] $port $clock]
}

set failures 0
puts [format "%-10s %-14s %9s %9s %9s %9s" group corner registers "early ns" "late ns" "bound ns"]

foreach {group pattern clock early late} $port_groups {
    if {![dict exists $offsets $group]} {
        puts "FAIL $group: no edge register found behind $pattern"
        incr failures
        continue
    }
    set entries [lsort -unique -index 1 [dict get $offsets $group]]
    set first [lindex [lsort -real -index 0 $entries] 0]
    set last  [lindex [lsort -real -index 0 $entries] end]
    set bound [expr {$corner eq "ss_100C_1v60" ? -$early : $late}]
    puts [format "%-10s %-14s %9d %9.3f %9.3f %9.3f" $group $corner [llength $entries] \
        [lindex $first 0] [lindex $last 0] $bound]

    # Early registers cost setup at ss, late ones hold delay at ff.
    foreach entry $entries {
        lassign $entry offset register port register_clock
        if {$corner eq "ss_100C_1v60" && $offset < -$early} {
            puts [format "FAIL %s %s: %s (%s) clocked %.3f ns before the %s mean, over %.2f ns" \
                $group $corner $register $port [expr {-$offset}] $register_clock $early]
            incr failures
        } elseif {$corner eq "ff_n40C_1v95" && $offset > $late} {
            puts [format "FAIL %s %s: %s (%s) clocked %.3f ns after the %s mean, over %.2f ns" \
                $group $corner $register $port $offset $register_clock $late]
            incr failures
        }
    }
}

if {$failures} {
    puts "check_edge_registers: $failures edge registers or groups outside their bounds at $corner"
    exit 1
}
puts "check_edge_registers: every input edge register within its bound at $corner"
exit 0
