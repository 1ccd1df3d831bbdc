# =============================================================================
# spare_cells_bad.def -- two spare clusters with faults
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70840 51680 ) ;
COMPONENTS 22 ;
    - spare_00_tie sky130_fd_sc_hd__conb_1 + FIXED ( 10120 10880 ) N ;
    - spare_00_nand2_2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 11960 10880 ) N ;
    - spare_00_nand2_2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 14260 10880 ) N ;
    - spare_00_nor2_2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 16560 10880 ) N ;
    - spare_00_nor2_2_1 sky130_fd_sc_hd__nor2_2 + FIXED ( 18860 10880 ) N ;
    - spare_00_inv_2_0 sky130_fd_sc_hd__inv_2 + FIXED ( 21160 10880 ) N ;
    - spare_00_inv_2_1 sky130_fd_sc_hd__inv_2 + FIXED ( 22540 10880 ) N ;
    - spare_00_mux2_2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 23920 10880 ) N ;
    - spare_00_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + FIXED ( 28060 10880 ) N ;
    - spare_00_buf_4_0 sky130_fd_sc_hd__buf_4 + FIXED ( 39560 10880 ) N ;
    - spare_01_tie sky130_fd_sc_hd__conb_1 + FIXED ( 10120 16320 ) N ;
    - spare_01_nand2_2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 11960 16320 ) N ;
    - spare_01_nand2_2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 14260 16320 ) N ;
    - spare_01_nor2_2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 16560 16320 ) N ;
    - spare_01_nor2_2_1 sky130_fd_sc_hd__nor2_2 + FIXED ( 18860 16320 ) N ;
    - spare_01_inv_2_0 sky130_fd_sc_hd__inv_2 + FIXED ( 21160 16320 ) N ;
    - spare_01_inv_2_1 sky130_fd_sc_hd__inv_2 + FIXED ( 22540 16320 ) N ;
    - spare_01_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + FIXED ( 23920 16320 ) N ;
    - spare_01_buf_4_0 sky130_fd_sc_hd__buf_4 + PLACED ( 35420 16320 ) N ;
    - logic_0 sky130_fd_sc_hd__inv_1 + PLACED ( 10120 27200 ) N ;
    - logic_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 12880 27200 ) N ;
    - flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 16560 27200 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 0 30000 ) N ;
END PINS
NETS 6 ;
    - spare_00_tie_lo ( spare_00_tie LO ) ( spare_00_nand2_2_0 A ) ( spare_00_nand2_2_1 A ) ( spare_00_nand2_2_1 B ) ( spare_00_nor2_2_0 A ) ( spare_00_nor2_2_0 B ) ( spare_00_nor2_2_1 A ) ( spare_00_nor2_2_1 B ) ( spare_00_inv_2_0 A ) ( spare_00_inv_2_1 A ) ( spare_00_mux2_2_0 A0 ) ( spare_00_mux2_2_0 A1 ) ( spare_00_mux2_2_0 S ) ( spare_00_sdfrtp_1_0 D ) ( spare_00_sdfrtp_1_0 SCE ) ( spare_00_sdfrtp_1_0 RESET_B ) ( spare_00_buf_4_0 A ) ;
    - logic_y ( spare_00_nand2_2_0 B ) ( logic_0 Y ) ;
    - spare_00_inv_y ( spare_00_inv_2_1 Y ) ( logic_1 A ) ;
    - clk ( PIN clk ) ( spare_00_sdfrtp_1_0 CLK ) ( flop_0 CLK ) ;
    - chain_q ( spare_00_sdfrtp_1_0 SCD ) ( flop_0 Q ) ;
    - spare_01_tie_lo ( spare_01_tie LO ) ( spare_01_nand2_2_0 A ) ( spare_01_nand2_2_0 B ) ( spare_01_nand2_2_1 A ) ( spare_01_nand2_2_1 B ) ( spare_01_nor2_2_0 A ) ( spare_01_nor2_2_0 B ) ( spare_01_nor2_2_1 A ) ( spare_01_nor2_2_1 B ) ( spare_01_inv_2_0 A ) ( spare_01_inv_2_1 A ) ( spare_01_sdfrtp_1_0 CLK ) ( spare_01_sdfrtp_1_0 D ) ( spare_01_sdfrtp_1_0 SCD ) ( spare_01_sdfrtp_1_0 SCE ) ( spare_01_sdfrtp_1_0 RESET_B ) ( spare_01_buf_4_0 A ) ;
END NETS
END DESIGN
