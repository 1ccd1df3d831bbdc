# =============================================================================
# edge_register_bounds.tcl -- input edge register bounds from port delays
# =============================================================================
#
# Run in the router's Tcl shell with the environment:
#   CHECK_LEF     technology, cell and SRAM LEF files
#   CHECK_LIB     Liberty files of ss_100C_1v60
#   CHECK_DEF     layout
#   CHECK_SPEF    parasitics of ss_100C_1v60
#   CHECK_SDC     functional constraints
# Prints the longest pin-to-register delay of each input port group and the
# bounds that follow from it.

# =============================================================================
# Budget terms
# =============================================================================

# Columns: group, port pattern, clock, period, input delay, insertion limit
# of the clock at ss (ns).
set port_groups {
    main       {s_axis_main_*}                          clk      13.333  6.0   5.0
    reference  {s_axis_ref_*}                           clk      13.333  8.7   5.0
    output     {m_axis_out_*}                           clk      13.333  5.3   5.0
    register   {reg_req reg_write reg_addr* reg_wdata*}  reg_clk  40.0    20.0  1.9
}
set uncertainty  0.40
set setup_target 0.40
set clock_derate 0.05

# A delay cell is up to this much slower at ss than at ff (dlygate4sd3_1).
set delay_cell_ratio 2.9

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

# =============================================================================
# Longest path of each group
# =============================================================================

proc is_block {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}
}

# The delay counts from the input delay, so the port's own wire and drive
# are in it, with the constraints' derates.
proc report_figure {text label column} {
    foreach line [split $text "\n"] {
        if {[string match "*$label*" $line]} {
            return [lindex $line $column]
        }
    }
    error "no line '$label' in the path report"
}

# The first point of a timed path already holds the port's step, so paths
# are ranked on the points, and those near the top are read again off the
# report, from the input delay. The margin covers the port's step and the
# widest difference of setup time between the flops (sdfxtp_1, sdfrtp_1).
set near 0.35

puts [format "%-10s %8s %8s %8s %8s %8s %8s  %s" group "delay" setup derates room "early" "late" path]
foreach {group pattern clock period input_delay insertion} $port_groups {
    set candidates {}
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set end  [get_property $path endpoint]
            set inst [$end instance]
            if {[is_block $inst] || [string match *dlclkp* [get_property $inst ref_name]]} {
                continue
            }
            set points [get_property $path points]
            lappend candidates [list [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] $port $end]
        }
    }
    if {![llength $candidates]} {
        puts "FAIL $group: no register behind $pattern"
        continue
    }

    set top [lindex [lsort -real -decreasing -index 0 $candidates] 0 0]
    set need -1.0
    foreach candidate $candidates {
        lassign $candidate ranked port end
        if {$ranked < $top - $near} {
            continue
        }
        with_output_to_variable text {report_checks -from $port -to $end -path_delay max -digits 4}
        set measured [expr {[report_figure $text "data arrival time" 0] - [report_figure $text "input external delay" 1]}]
        set library  [expr {-[report_figure $text "library setup time" 0]}]
        if {$measured + $library > $need} {
            set need  [expr {$measured + $library}]
            set delay $measured
            set setup $library
            set worst [list $port $end]
        }
    }
    lassign $worst port end

    set derates [expr {2 * $clock_derate * $insertion}]
    set room    [expr {$period - $input_delay - $uncertainty - $setup - $derates - $setup_target - $delay}]
    puts [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s (%s)" $group $delay $setup $derates \
        $room $room [expr {$room / $delay_cell_ratio}] [get_full_name $port] [get_full_name $end] \
        [get_property [$end instance] ref_name]]
}
