# =============================================================================
# synth.tcl -- gatesyn synthesis of oolong_sic on the approved list
# =============================================================================
#
# Usage: gatesyn tools/synth.tcl OUTPUT_FOLDER [NAME=VALUE ...] RTL_FILES ...
#
# NAME=VALUE words override parameters of the top. Run from the project root.

set out_dir    [lindex $argv 0]
set parameters {}
set rtl_files  {}
foreach word [lrange $argv 1 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend rtl_files $word
    }
}
if {$out_dir eq "" || [llength $rtl_files] == 0} {
    puts stderr "usage: gatesyn tools/synth.tcl OUTPUT_FOLDER \[NAME=VALUE ...\] RTL_FILES ..."
    exit 2
}
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================

set lib_dir   build/lib
set sram_dir  $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef  $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# The first Liberty sets the units, and the macro comes last.
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech    $tech_lef
read_lef -library $lib_dir/sky130_fd_sc_hd.lef
read_lef -library $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Flops are limited to the kinds whose scan twins the swap after the floorplan
# knows (dfxtp, dfrtp, dfstp). Delay cells are left to hold repair, and probe
# and spare cells are not logic.
set_dont_use {
    sky130_fd_sc_hd__dfbb*  sky130_fd_sc_hd__dfrbp*  sky130_fd_sc_hd__dfrtn*
    sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp*  sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sdf*   sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__probe*  sky130_fd_sc_hd__macro_sparecell
}

# =============================================================================
# Settings
# =============================================================================

set_thread_count 4

# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, and equal or constant registers are not merged away.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# =============================================================================
# Design and constraints
# =============================================================================

read_rtl -top oolong_sic {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# gatesyn cuts a case-analysis value only at the loads of its own port, so
# with test_mode at 0 the raw resets still reach clock-gate enables through
# the bypass of each sic_reset_sync. That path exists only in test mode, and
# timing it relaxes the whole clock, so it is cut for synthesis alone. The
# sign-off timer follows the constant through the bypass.
set_false_path -from [get_ports {rst_n reg_rst_n}]

# An instantiated clock gate stays even where its enable is constant. The
# query warns (SDC-002) that registers have no cell yet, which is harmless.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# The reset bypasses and the join of the two resets in the register bridge are
# single kit cells, so that every asynchronous reset passes through a known
# cell. They are the only instances of these two cells in the RTL.
set reset_cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_1 || ref_name == sky130_fd_sc_hd__and2_1"]
if {[llength $reset_cells] != 4} {
    puts stderr "synth: expected 4 reset cells, found [llength $reset_cells]"
    exit 1
}
set_dont_touch $reset_cells

# The version bits of ID come from tie cells, one per bit, so that a metal
# change can flip a bit. Kept cells leave their outputs unknown to the read
# logic, which then has a real input to rewire.
set revision_cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]
if {[llength $revision_cells] != 8} {
    puts stderr "synth: expected 8 revision tie cells, found [llength $revision_cells]"
    exit 1
}
set_dont_touch $revision_cells

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_estimate             > $out_dir/estimate.txt

write_netlist $out_dir/oolong_sic.v
