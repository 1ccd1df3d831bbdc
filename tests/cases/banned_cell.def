# =============================================================================
# banned_cell.def -- list check case, placed cells with one removed
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 4 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - u_select sky130_fd_sc_hd__a22oi_1 + PLACED ( 460 0 ) N ;
    - u_hold.q_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 3220 0 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_2 + PLACED ( 10580 0 ) N ;
END COMPONENTS
END DESIGN
