# =============================================================================
# settings.tcl -- physical settings of the oolong_sic flow
# =============================================================================

# =============================================================================
# Design
# =============================================================================

set top_module           oolong_sic
set sram_master          sky130_sram_2kbyte_1rw1r_32x512_8
set site_name            unithd
set tap_master           sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master           sky130_fd_sc_hd__conb_1
set power_net            vccd1
set ground_net           vssd1

# =============================================================================
# Floorplan
# =============================================================================

# Core outline, set again from the measured cell area at RTL freeze.
set core_width           3050.0
set core_height          2035.0
set core_margin          10.0
set utilization_target   45.0
set utilization_margin   3.0
set aspect_margin        0.05

# Macro rows
set macro_channel        30.0
set macro_outer_band     120.0
set macro_halo           6.0
set macro_north_orient   MX
set macro_south_orient   R0

# SRAMs on this kit route cleanly with their top edge 0.8 um above a multiple
# of 6.9 um and overflow at other offsets, so both rows are put on that grid.
set macro_y_pitch        6.9
set macro_y_offset       0.8

# Macro order from west to east in each row
set macro_north_row      {*weight_even_lo* *weight_even_hi* *norm_even_lo* *norm_even_hi*}
set macro_south_row      {*weight_odd_lo* *weight_odd_hi* *norm_odd_lo* *norm_odd_hi*}

# Pins
set pin_order_file       flow/pin_order.cfg

# =============================================================================
# Routing layers
# =============================================================================

set signal_layer_min     met1
set signal_layer_max     met4
set clock_layer_min      met3
set clock_layer_max      met4

# =============================================================================
# Power grid
# =============================================================================

set rail_layer           met1
set rail_width           0.48
set strap_v_layer        met4
set strap_v_width        1.6
set strap_v_pitch        54.4
set strap_v_offset       13.6
set strap_h_layer        met5
set strap_h_width        1.6
set strap_h_pitch        27.2
set strap_h_offset       13.6

# =============================================================================
# Taps
# =============================================================================

set tap_distance         14.0

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 6 are on clk and chain 7 on reg_clk.
set scan_chains          {clk 7 reg_clk 1}
set scan_no_end_pattern  *stage1*
set scan_band_height     40.0

# =============================================================================
# Placement
# =============================================================================

set place_density        0.60

# Stream registers are held in a region 100 um deep along their pins, which
# reaches 30 um past the end pins and keeps every one of them inside the
# 150 um that the reference port allows.
set edge_register_ports  {s_axis_main_* s_axis_ref_* m_axis_out_*}
set edge_region_depth    100.0
set edge_region_margin   30.0
set conb_padding         1
set setup_margin         0.0

# =============================================================================
# SRAM port registers
# =============================================================================

# Read registers are held 20 um deep along the dout1 pins, past the keep-out,
# which keeps each one well inside 100 um of its pin. Port-0 registers are
# held 30 um deep along the outer core edge, across the long-edge port-0 pins.
set bank_read_pins       {^dout1\[}
set bank_write_pins      {^(din0|addr0|wmask0)\[|^(csb0|web0)$}
set bank_read_depth      20.0
set bank_write_depth     30.0
set bank_region_margin   20.0

# =============================================================================
# Spare cells
# =============================================================================

# 1% of release 1.1's 40,608 logic cells, taps not counted, in clusters of
# the content below. Every input is tied to the LO output of the cluster's
# tie cell.
set spare_clusters       41
set spare_prefix         spare
set spare_tie_master     sky130_fd_sc_hd__conb_1
set spare_content {
    sky130_fd_sc_hd__nand2_2   2
    sky130_fd_sc_hd__nor2_2    2
    sky130_fd_sc_hd__inv_2     2
    sky130_fd_sc_hd__mux2_2    1
    sky130_fd_sc_hd__sdfrtp_1  1
    sky130_fd_sc_hd__buf_4     1
    sky130_fd_sc_hd__conb_1    1
}
set spare_cluster_rows   2

# Reach from a logic cell to its nearest cluster, round the macros. At
# 350 um a met2 wire and a pin load a driver with 75 fF. The cover target
# leaves 80 um for the legalization of the clusters and later repair.
set spare_reach_um        350.0
set spare_cover_um        270.0
set spare_reach_step_um   5.0
set spare_centring_passes 6
set spare_reach_excluded  {__(tapvpwrvgnd|fill|decap|diode|conb|buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_}

# Spares taken by metal fixes, one instance name a line
set spare_used_list       eco/used_spares.txt

set revision_pattern     u_regs.u_revision.*
