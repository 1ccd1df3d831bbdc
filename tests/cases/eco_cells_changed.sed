# =============================================================================
# eco_cells_changed.sed -- base-layer changes that an ECO must not make
# =============================================================================

# One spare inverter resized, one spare NAND moved by two sites and one
# antenna diode removed
s/^\(    - spare_16_inv_2_1 sky130_fd_sc_hd__\)inv_2 /\1inv_4 /
s/^\(    - spare_16_nand2_2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( \)990380 816000 /\1991300 816000 /
/^    - ANTENNA_1 sky130_fd_sc_hd__diode_2 /d
