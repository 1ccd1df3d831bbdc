# =============================================================================
# sram_margins_bad.def -- SRAM with far registers and a late clock
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_margins_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 700000 ) ;
COMPONENTS 10 ;
    - u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
    - root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20000 300000 ) N ;
    - delay_0 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 40000 150000 ) N ;
    - delay_1 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 55000 150000 ) N ;
    - delay_2 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 70000 150000 ) N ;
    - tie sky130_fd_sc_hd__conb_1 + PLACED ( 60000 90000 ) N ;
    - addr_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1400000 60000 ) N ;
    - data_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 215000 60000 ) N ;
    - select_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 140000 ) N ;
    - read_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1400000 560000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 300000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root X ) ( delay_0 A ) ( addr_q CLK ) ( data_q CLK ) ( select_q CLK ) ( read_q CLK ) ;
    - clk_delay_0 ( delay_0 X ) ( delay_1 A ) ;
    - clk_delay_1 ( delay_1 X ) ( delay_2 A ) ;
    - clk_port0 ( delay_2 X ) ( u_sram.u_macro clk0 ) ( u_sram.u_macro clk1 ) ;
    - address ( addr_q Q ) ( u_sram.u_macro addr0[0] ) ;
    - data ( data_q Q ) ( u_sram.u_macro din0[0] ) ;
    - select ( select_q Q ) ( u_sram.u_macro csb0 ) ;
    - read ( u_sram.u_macro dout1[0] ) ( read_q D ) ;
    - tie_high ( tie HI ) ;
    - tie_low ( tie LO ) ( u_sram.u_macro addr0[1] ) ( u_sram.u_macro addr0[2] ) ( u_sram.u_macro addr0[3] ) ( u_sram.u_macro addr0[4] ) ( u_sram.u_macro addr0[5] ) ( u_sram.u_macro addr0[6] ) ( u_sram.u_macro addr0[7] ) ( u_sram.u_macro addr0[8] ) ( u_sram.u_macro addr1[0] ) ( u_sram.u_macro addr1[1] ) ( u_sram.u_macro addr1[2] ) ( u_sram.u_macro addr1[3] ) ( u_sram.u_macro addr1[4] ) ( u_sram.u_macro addr1[5] ) ( u_sram.u_macro addr1[6] ) ( u_sram.u_macro addr1[7] ) ( u_sram.u_macro addr1[8] ) ( u_sram.u_macro din0[1] ) ( u_sram.u_macro din0[2] ) ( u_sram.u_macro din0[3] ) ( u_sram.u_macro din0[4] ) ( u_sram.u_macro din0[5] ) ( u_sram.u_macro din0[6] ) ( u_sram.u_macro din0[7] ) ( u_sram.u_macro din0[8] ) ( u_sram.u_macro din0[9] ) ( u_sram.u_macro din0[10] ) ( u_sram.u_macro din0[11] ) ( u_sram.u_macro din0[12] ) ( u_sram.u_macro din0[13] ) ( u_sram.u_macro din0[14] ) ( u_sram.u_macro din0[15] ) ( u_sram.u_macro din0[16] ) ( u_sram.u_macro din0[17] ) ( u_sram.u_macro din0[18] ) ( u_sram.u_macro din0[19] ) ( u_sram.u_macro din0[20] ) ( u_sram.u_macro din0[21] ) ( u_sram.u_macro din0[22] ) ( u_sram.u_macro din0[23] ) ( u_sram.u_macro din0[24] ) ( u_sram.u_macro din0[25] ) ( u_sram.u_macro din0[26] ) ( u_sram.u_macro din0[27] ) ( u_sram.u_macro din0[28] ) ( u_sram.u_macro din0[29] ) ( u_sram.u_macro din0[30] ) ( u_sram.u_macro din0[31] ) ( u_sram.u_macro wmask0[0] ) ( u_sram.u_macro wmask0[1] ) ( u_sram.u_macro wmask0[2] ) ( u_sram.u_macro wmask0[3] ) ( u_sram.u_macro csb1 ) ( u_sram.u_macro web0 ) ( addr_q D ) ( data_q D ) ( select_q D ) ;
END NETS
END DESIGN
