# =============================================================================
# scan_swap.tcl -- replace every flop by its scan twin
# =============================================================================

set checkpoint_in 1_floorplan
source flow/load_design.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# =============================================================================
# Flops and their twins
# =============================================================================

# The twin of a flop is the cell of the same name with a leading "s"
# (dfxtp_1 to sdfxtp_1, dfrtp_2 to sdfrtp_2). A flop without a twin in the
# approved library stops the stage, because full scan has no room for it:
# synthesis must then be kept off that cell.
set flops   {}
set no_twin {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix cell]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} {
        lappend no_twin "[$inst getName] ($name)"
    } else {
        lappend flops [list $inst $twin]
    }
}
if {$no_twin ne {}} {
    error "flops without a scan twin in the approved library:\n  [join $no_twin "\n  "]"
}

# =============================================================================
# Swap
# =============================================================================

# SCD is looped to the flop's own Q until the chains are stitched after
# global placement. A shared tie net of several thousand loads would pull the
# flops together and draw buffers.
array set swapped {}
foreach pair $flops {
    lassign $pair inst twin
    set name   [$inst getName]
    set scan   [odb::dbInst_create $block $twin ${name}__scan]
    set output [[$inst findITerm Q] getNet]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    if {$output ne "NULL"} {
        [$scan findITerm SCD] connect $output
    }

    set master_name [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped($master_name)
}

foreach master_name [lsort [array names swapped]] {
    puts [format "swapped %6d %s" $swapped($master_name) $master_name]
}
puts "[llength $flops] flops swapped to scan flops"

write_db      $::env(FLOW_DIR)/2_scan_swap.odb
write_verilog $::env(FLOW_DIR)/2_scan_swap.v
