# =============================================================================
# utilization_overfull.def -- core three quarters full of flops
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70840 51680 ) ;
ROW ROW_0 unithd 5520 5440 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 130 BY 1 STEP 460 0 ;
COMPONENTS 90 ;
    - flop_0_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 5440 ) N ;
    - flop_0_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 5440 ) N ;
    - flop_0_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 5440 ) N ;
    - flop_0_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 5440 ) N ;
    - flop_0_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 5440 ) N ;
    - flop_0_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 5440 ) N ;
    - flop_1_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 8160 ) FS ;
    - flop_1_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 8160 ) FS ;
    - flop_1_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 8160 ) FS ;
    - flop_1_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 8160 ) FS ;
    - flop_1_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 8160 ) FS ;
    - flop_1_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 8160 ) FS ;
    - flop_2_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 10880 ) N ;
    - flop_2_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 10880 ) N ;
    - flop_2_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 10880 ) N ;
    - flop_2_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 10880 ) N ;
    - flop_2_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 10880 ) N ;
    - flop_2_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 10880 ) N ;
    - flop_3_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 13600 ) FS ;
    - flop_3_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 13600 ) FS ;
    - flop_3_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 13600 ) FS ;
    - flop_3_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 13600 ) FS ;
    - flop_3_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 13600 ) FS ;
    - flop_3_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 13600 ) FS ;
    - flop_4_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 16320 ) N ;
    - flop_4_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 16320 ) N ;
    - flop_4_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 16320 ) N ;
    - flop_4_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 16320 ) N ;
    - flop_4_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 16320 ) N ;
    - flop_4_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 16320 ) N ;
    - flop_5_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 19040 ) FS ;
    - flop_5_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 19040 ) FS ;
    - flop_5_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 19040 ) FS ;
    - flop_5_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 19040 ) FS ;
    - flop_5_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 19040 ) FS ;
    - flop_5_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 19040 ) FS ;
    - flop_6_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 21760 ) N ;
    - flop_6_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 21760 ) N ;
    - flop_6_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 21760 ) N ;
    - flop_6_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 21760 ) N ;
    - flop_6_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 21760 ) N ;
    - flop_6_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 21760 ) N ;
    - flop_7_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 24480 ) FS ;
    - flop_7_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 24480 ) FS ;
    - flop_7_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 24480 ) FS ;
    - flop_7_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 24480 ) FS ;
    - flop_7_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 24480 ) FS ;
    - flop_7_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 24480 ) FS ;
    - flop_8_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 27200 ) N ;
    - flop_8_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 27200 ) N ;
    - flop_8_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 27200 ) N ;
    - flop_8_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 27200 ) N ;
    - flop_8_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 27200 ) N ;
    - flop_8_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 27200 ) N ;
    - flop_9_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 29920 ) FS ;
    - flop_9_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 29920 ) FS ;
    - flop_9_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 29920 ) FS ;
    - flop_9_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 29920 ) FS ;
    - flop_9_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 29920 ) FS ;
    - flop_9_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 29920 ) FS ;
    - flop_10_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 32640 ) N ;
    - flop_10_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 32640 ) N ;
    - flop_10_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 32640 ) N ;
    - flop_10_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 32640 ) N ;
    - flop_10_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 32640 ) N ;
    - flop_10_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 32640 ) N ;
    - flop_11_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 35360 ) FS ;
    - flop_11_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 35360 ) FS ;
    - flop_11_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 35360 ) FS ;
    - flop_11_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 35360 ) FS ;
    - flop_11_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 35360 ) FS ;
    - flop_11_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 35360 ) FS ;
    - flop_12_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 38080 ) N ;
    - flop_12_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 38080 ) N ;
    - flop_12_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 38080 ) N ;
    - flop_12_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 38080 ) N ;
    - flop_12_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 38080 ) N ;
    - flop_12_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 38080 ) N ;
    - flop_13_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 40800 ) FS ;
    - flop_13_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 40800 ) FS ;
    - flop_13_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 40800 ) FS ;
    - flop_13_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 40800 ) FS ;
    - flop_13_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 40800 ) FS ;
    - flop_13_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 40800 ) FS ;
    - flop_14_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 6440 43520 ) N ;
    - flop_14_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 43520 ) N ;
    - flop_14_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 21160 43520 ) N ;
    - flop_14_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 43520 ) N ;
    - flop_14_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 35880 43520 ) N ;
    - flop_14_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 43240 43520 ) N ;
END COMPONENTS
END DESIGN
