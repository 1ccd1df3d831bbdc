# =============================================================================
# common.sdc -- settings shared by the functional and shift modes
# =============================================================================

# =============================================================================
# Uncertainty
# =============================================================================

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The SRAM's hold figure is a typical one without derate, and its tables end
# at 0.04 ns of slew. Paths into the macro therefore get 0.16 ns of hold
# margin, as uncertainty on its clock pins. A pin's uncertainty replaces the
# clock's, so the setup figure is given again.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] \
                         -filter "direction == input && name =~ clk*"]
set_clock_uncertainty -setup 0.40 $sram_clock_pins
set_clock_uncertainty -hold  0.21 $sram_clock_pins

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Slew limit
# =============================================================================

# The SRAM view limits addr0, addr1 and wmask0 to 0.04 ns, which no cell of the
# kit can drive. The flow reads a copy of the view that holds every SRAM input
# but the clocks to 0.14 ns instead. The timer takes a slew limit only on a
# design, port or clock, so here the pins are held to the 1.5 ns that the kit
# gives its own cells.
set_max_transition 1.5 [current_design]

# Clock pins are held to the slow-corner slew that gives the 150 ps sign-off
# bar at the typical corner on every clock buffer. ss drives about 1.5 times
# slower than tt at that load (clkbuf_16 rising: 0.227 ns), and ff is faster
# than tt, so the one limit covers every corner.
set_max_transition 0.225 -clock_path [all_clocks]

# =============================================================================
# Clock-domain crossings
# =============================================================================

# Register requests cross from reg_clk into clk as a toggle through sic_sync,
# with address, data and direction held stable by the handshake. The clocks are
# unrelated, so the crossing is bounded to one clk period and has no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledge toggles and read data return from clk into reg_clk the same way.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# =============================================================================
# Asynchronous resets
# =============================================================================

# rst_n is asserted asynchronously and released through two-flop synchronizers
# in both domains. Its pin is bounded to one clk period and has no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n reaches only the register half, so it is bounded to one reg_clk
# period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# =============================================================================
# Port budget helper
# =============================================================================

source /opt/signoff/sdc.tcl
