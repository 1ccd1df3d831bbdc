# =============================================================================
# floorplan_bank_registers.def -- one read and one port-0 register per macro
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oolong_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3070040 2056320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6630 BY 1 STEP 460 0 ;
ROW ROW_747 unithd 10120 2042720 FS DO 6630 BY 1 STEP 460 0 ;
COMPONENTS 26 ;
    - u_banks.u_norm_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 1502460 ) FS ;
    - u_banks.u_norm_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 1502460 ) FS ;
    - u_banks.u_norm_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 136260 ) N ;
    - u_banks.u_norm_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 136260 ) N ;
    - u_banks.u_weight_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 1502460 ) FS ;
    - u_banks.u_weight_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 1502460 ) FS ;
    - u_banks.u_weight_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 136260 ) N ;
    - u_banks.u_weight_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 136260 ) N ;
    - u_banks.port1_data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 178860 1482400 ) N ;
    - u_banks.port1_data_q\[32\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 947980 1482400 ) N ;
    - u_banks.port1_data_q\[64\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 178860 560320 ) N ;
    - u_banks.port1_data_q\[96\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 947980 560320 ) N ;
    - u_banks.port1_data_q\[128\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1716640 1482400 ) N ;
    - u_banks.port1_data_q\[160\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2485760 1482400 ) N ;
    - u_banks.port1_data_q\[192\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1716640 560320 ) N ;
    - u_banks.port1_data_q\[224\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2485760 560320 ) N ;
    - u_banks.port0\[0\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150980 2029120 ) N ;
    - u_banks.port0\[1\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 920100 2029120 ) N ;
    - u_banks.port0\[2\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150980 19040 ) N ;
    - u_banks.port0\[3\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 920100 19040 ) N ;
    - u_banks.port0\[4\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1688760 2029120 ) N ;
    - u_banks.port0\[5\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2457880 2029120 ) N ;
    - u_banks.port0\[6\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1688760 19040 ) N ;
    - u_banks.port0\[7\].data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2457880 19040 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 190000 560320 ) N ;
    - rebuffer2 sky130_fd_sc_hd__buf_2 + PLACED ( 160000 40800 ) N ;
END COMPONENTS
NETS 18 ;
    - _00100_ ( u_banks.u_weight_even_lo.u_macro dout1[0] ) ( u_banks.port1_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00101_ ( u_banks.u_weight_even_hi.u_macro dout1[0] ) ( u_banks.port1_data_q\[32\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00102_ ( u_banks.u_weight_odd_lo.u_macro dout1[0] ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( u_banks.port1_data_q\[64\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00103_ ( u_banks.u_weight_odd_hi.u_macro dout1[0] ) ( u_banks.port1_data_q\[96\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00104_ ( u_banks.u_norm_even_lo.u_macro dout1[0] ) ( u_banks.port1_data_q\[128\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00105_ ( u_banks.u_norm_even_hi.u_macro dout1[0] ) ( u_banks.port1_data_q\[160\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00106_ ( u_banks.u_norm_odd_lo.u_macro dout1[0] ) ( u_banks.port1_data_q\[192\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00107_ ( u_banks.u_norm_odd_hi.u_macro dout1[0] ) ( u_banks.port1_data_q\[224\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_banks.port0\[0\].data_q\[0\] ( u_banks.port0\[0\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_weight_even_lo.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[1\].data_q\[0\] ( u_banks.port0\[1\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_weight_even_hi.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[2\].data_q\[0\] ( u_banks.port0\[2\].data_q\[0\]$_DFF_P_ Q ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 X ) ( u_banks.u_weight_odd_lo.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[3\].data_q\[0\] ( u_banks.port0\[3\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_weight_odd_hi.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[4\].data_q\[0\] ( u_banks.port0\[4\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_norm_even_lo.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[5\].data_q\[0\] ( u_banks.port0\[5\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_norm_even_hi.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[6\].data_q\[0\] ( u_banks.port0\[6\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_norm_odd_lo.u_macro din0[0] ) + USE SIGNAL ;
    - u_banks.port0\[7\].data_q\[0\] ( u_banks.port0\[7\].data_q\[0\]$_DFF_P_ Q ) ( u_banks.u_norm_odd_hi.u_macro din0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
