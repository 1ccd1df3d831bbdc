# =============================================================================
# floorplan_readback_registers.def -- one readback register per macro pair
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oolong_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3070040 2056320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6630 BY 1 STEP 460 0 ;
ROW ROW_747 unithd 10120 2042720 FS DO 6630 BY 1 STEP 460 0 ;
COMPONENTS 24 ;
    - u_banks.u_norm_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 1502460 ) FS ;
    - u_banks.u_norm_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 1502460 ) FS ;
    - u_banks.u_norm_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 136260 ) N ;
    - u_banks.u_norm_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 136260 ) N ;
    - u_banks.u_weight_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 1502460 ) FS ;
    - u_banks.u_weight_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 1502460 ) FS ;
    - u_banks.u_weight_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 136260 ) N ;
    - u_banks.u_weight_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 136260 ) N ;
    - rebuffer424 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 939780 1947520 ) FN ;
    - rebuffer470 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 179400 1925760 ) FN ;
    - rebuffer525 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 933800 106080 ) S ;
    - rebuffer570 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 179400 125120 ) FN ;
    - max_cap4897 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 2473420 1947520 ) FN ;
    - max_cap4904 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 1717180 1928480 ) S ;
    - rebuffer705 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 2486760 106080 ) S ;
    - rebuffer4347 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 1715340 125120 ) FN ;
    - _30051_ sky130_fd_sc_hd__mux2_1 + PLACED ( 557060 1925760 ) N ;
    - _30083_ sky130_fd_sc_hd__mux2_1 + PLACED ( 555220 125120 ) N ;
    - _30115_ sky130_fd_sc_hd__mux2_2 + PLACED ( 2094840 1928480 ) FS ;
    - _30147_ sky130_fd_sc_hd__mux2_1 + PLACED ( 2089780 125120 ) N ;
    - u_banks.readback_pair_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 562580 1925760 ) N ;
    - u_banks.readback_pair_q\[32\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 562580 125120 ) N ;
    - u_banks.readback_pair_q\[64\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2098060 1925760 ) N ;
    - u_banks.readback_pair_q\[96\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2097140 125120 ) N ;
END COMPONENTS
NETS 20 ;
    - _00001_ ( u_banks.u_weight_even_hi.u_macro dout0[0] ) ( rebuffer424 A ) + USE SIGNAL ;
    - _00065_ ( u_banks.u_weight_even_lo.u_macro dout0[0] ) ( rebuffer470 A ) + USE SIGNAL ;
    - _00129_ ( u_banks.u_weight_odd_hi.u_macro dout0[0] ) ( rebuffer525 A ) + USE SIGNAL ;
    - _00193_ ( u_banks.u_weight_odd_lo.u_macro dout0[0] ) ( rebuffer570 A ) + USE SIGNAL ;
    - _00257_ ( u_banks.u_norm_even_hi.u_macro dout0[0] ) ( max_cap4897 A ) + USE SIGNAL ;
    - _00321_ ( u_banks.u_norm_even_lo.u_macro dout0[0] ) ( max_cap4904 A ) + USE SIGNAL ;
    - _00385_ ( u_banks.u_norm_odd_hi.u_macro dout0[0] ) ( rebuffer705 A ) + USE SIGNAL ;
    - _00449_ ( u_banks.u_norm_odd_lo.u_macro dout0[0] ) ( rebuffer4347 A ) + USE SIGNAL ;
    - net424 ( rebuffer424 X ) ( _30051_ A0 ) + USE SIGNAL ;
    - net470 ( rebuffer470 X ) ( _30051_ A1 ) + USE SIGNAL ;
    - net525 ( rebuffer525 X ) ( _30083_ A0 ) + USE SIGNAL ;
    - net570 ( rebuffer570 X ) ( _30083_ A1 ) + USE SIGNAL ;
    - net4897 ( max_cap4897 X ) ( _30115_ A0 ) + USE SIGNAL ;
    - net4904 ( max_cap4904 X ) ( _30115_ A1 ) + USE SIGNAL ;
    - net705 ( rebuffer705 X ) ( _30147_ A1 ) + USE SIGNAL ;
    - net4347 ( rebuffer4347 X ) ( _30147_ A0 ) + USE SIGNAL ;
    - _04443_ ( _30051_ X ) ( u_banks.readback_pair_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _04475_ ( _30083_ X ) ( u_banks.readback_pair_q\[32\]$_DFF_P_ D ) + USE SIGNAL ;
    - _04507_ ( _30115_ X ) ( u_banks.readback_pair_q\[64\]$_DFF_P_ D ) + USE SIGNAL ;
    - _04539_ ( _30147_ X ) ( u_banks.readback_pair_q\[96\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
