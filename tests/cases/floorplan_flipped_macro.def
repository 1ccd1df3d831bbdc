# =============================================================================
# floorplan_flipped_macro.def -- macro rows with one macro unmirrored
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oolong_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3070040 2056320 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6630 BY 1 STEP 460 0 ;
ROW ROW_747 unithd 10120 2042720 FS DO 6630 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_banks.u_norm_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 1502460 ) N ;
    - u_banks.u_norm_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 1502460 ) FS ;
    - u_banks.u_norm_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2346920 136260 ) N ;
    - u_banks.u_norm_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1577800 136260 ) N ;
    - u_banks.u_weight_even_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 1502460 ) FS ;
    - u_banks.u_weight_even_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 1502460 ) FS ;
    - u_banks.u_weight_odd_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 809140 136260 ) N ;
    - u_banks.u_weight_odd_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 136260 ) N ;
END COMPONENTS
END DESIGN
