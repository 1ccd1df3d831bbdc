# =============================================================================
# clock_tree_late.def -- balanced clock tree that arrives late
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211140 51680 ) ;
ROW ROW_0 unithd 5520 5440 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 435 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 435 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 435 BY 1 STEP 460 0 ;
COMPONENTS 49 ;
    - root sky130_fd_sc_hd__clkbuf_1 + PLACED ( 5520 24480 ) FS ;
    - fast_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 5440 ) N ;
    - fast_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 48300 24480 ) FS ;
    - fast_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 86480 43520 ) N ;
    - fast_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 124660 21760 ) N ;
    - fast_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 162840 40800 ) FS ;
    - fast_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17020 19040 ) FS ;
    - fast_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 55200 38080 ) N ;
    - fast_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 93380 16320 ) N ;
    - fast_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 131560 35360 ) FS ;
    - fast_9 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 169740 13600 ) FS ;
    - fast_10 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 23920 32640 ) N ;
    - fast_11 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 62100 10880 ) N ;
    - fast_12 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100280 29920 ) FS ;
    - fast_13 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 138460 8160 ) FS ;
    - fast_14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 176640 27200 ) N ;
    - fast_15 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30820 5440 ) N ;
    - fast_16 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69000 24480 ) FS ;
    - fast_17 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 107180 43520 ) N ;
    - fast_18 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 145360 21760 ) N ;
    - fast_19 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 183540 40800 ) FS ;
    - fast_20 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 37720 19040 ) FS ;
    - fast_21 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 75900 38080 ) N ;
    - fast_22 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 114080 16320 ) N ;
    - fast_23 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 152260 35360 ) FS ;
    - fast_24 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 190440 13600 ) FS ;
    - fast_25 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 44620 32640 ) N ;
    - fast_26 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 82800 10880 ) N ;
    - fast_27 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120980 29920 ) FS ;
    - fast_28 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 159160 8160 ) FS ;
    - fast_29 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13340 27200 ) N ;
    - fast_30 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 51520 5440 ) N ;
    - fast_31 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 89700 24480 ) FS ;
    - slow_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 97520 8160 ) FS ;
    - slow_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 106720 8160 ) FS ;
    - delay_0 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 14720 5440 ) N ;
    - delay_1 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 28520 5440 ) N ;
    - delay_2 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 42320 5440 ) N ;
    - delay_3 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 56120 5440 ) N ;
    - delay_4 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 69920 5440 ) N ;
    - delay_5 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 83720 5440 ) N ;
    - delay_6 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 97520 5440 ) N ;
    - delay_7 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 14720 43520 ) N ;
    - delay_8 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 28520 43520 ) N ;
    - delay_9 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 42320 43520 ) N ;
    - delay_10 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 56120 43520 ) N ;
    - delay_11 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 69920 43520 ) N ;
    - delay_12 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 83720 43520 ) N ;
    - delay_13 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 97520 43520 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 2000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 4000 0 ) N ;
END PINS
NETS 51 ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root X ) ( delay_0 A ) ;
    - clk_delay_0 ( delay_0 X ) ( delay_1 A ) ;
    - clk_delay_1 ( delay_1 X ) ( delay_2 A ) ;
    - clk_delay_2 ( delay_2 X ) ( delay_3 A ) ;
    - clk_delay_3 ( delay_3 X ) ( delay_4 A ) ;
    - clk_delay_4 ( delay_4 X ) ( delay_5 A ) ;
    - clk_delay_5 ( delay_5 X ) ( delay_6 A ) ;
    - clk_delay_6 ( delay_6 X ) ( delay_7 A ) ;
    - clk_delay_7 ( delay_7 X ) ( delay_8 A ) ;
    - clk_delay_8 ( delay_8 X ) ( delay_9 A ) ;
    - clk_delay_9 ( delay_9 X ) ( delay_10 A ) ;
    - clk_delay_10 ( delay_10 X ) ( delay_11 A ) ;
    - clk_delay_11 ( delay_11 X ) ( delay_12 A ) ;
    - clk_delay_12 ( delay_12 X ) ( delay_13 A ) ;
    - clk_delay_13 ( delay_13 X ) ( fast_0 CLK ) ( fast_1 CLK ) ( fast_2 CLK ) ( fast_3 CLK ) ( fast_4 CLK ) ( fast_5 CLK ) ( fast_6 CLK ) ( fast_7 CLK ) ( fast_8 CLK ) ( fast_9 CLK ) ( fast_10 CLK ) ( fast_11 CLK ) ( fast_12 CLK ) ( fast_13 CLK ) ( fast_14 CLK ) ( fast_15 CLK ) ( fast_16 CLK ) ( fast_17 CLK ) ( fast_18 CLK ) ( fast_19 CLK ) ( fast_20 CLK ) ( fast_21 CLK ) ( fast_22 CLK ) ( fast_23 CLK ) ( fast_24 CLK ) ( fast_25 CLK ) ( fast_26 CLK ) ( fast_27 CLK ) ( fast_28 CLK ) ( fast_29 CLK ) ( fast_30 CLK ) ( fast_31 CLK ) ( slow_0 CLK ) ( slow_1 CLK ) ;
    - d ( PIN d ) ( fast_0 D ) ( fast_1 D ) ( fast_2 D ) ( fast_3 D ) ( fast_4 D ) ( fast_5 D ) ( fast_6 D ) ( fast_7 D ) ( fast_8 D ) ( fast_9 D ) ( fast_10 D ) ( fast_11 D ) ( fast_12 D ) ( fast_13 D ) ( fast_14 D ) ( fast_15 D ) ( fast_16 D ) ( fast_17 D ) ( fast_18 D ) ( fast_19 D ) ( fast_20 D ) ( fast_21 D ) ( fast_22 D ) ( fast_23 D ) ( fast_24 D ) ( fast_25 D ) ( fast_26 D ) ( fast_27 D ) ( fast_28 D ) ( fast_29 D ) ( fast_30 D ) ( fast_31 D ) ( slow_0 D ) ( slow_1 D ) ;
    - q_fast_0 ( fast_0 Q ) ;
    - q_fast_1 ( fast_1 Q ) ;
    - q_fast_2 ( fast_2 Q ) ;
    - q_fast_3 ( fast_3 Q ) ;
    - q_fast_4 ( fast_4 Q ) ;
    - q_fast_5 ( fast_5 Q ) ;
    - q_fast_6 ( fast_6 Q ) ;
    - q_fast_7 ( fast_7 Q ) ;
    - q_fast_8 ( fast_8 Q ) ;
    - q_fast_9 ( fast_9 Q ) ;
    - q_fast_10 ( fast_10 Q ) ;
    - q_fast_11 ( fast_11 Q ) ;
    - q_fast_12 ( fast_12 Q ) ;
    - q_fast_13 ( fast_13 Q ) ;
    - q_fast_14 ( fast_14 Q ) ;
    - q_fast_15 ( fast_15 Q ) ;
    - q_fast_16 ( fast_16 Q ) ;
    - q_fast_17 ( fast_17 Q ) ;
    - q_fast_18 ( fast_18 Q ) ;
    - q_fast_19 ( fast_19 Q ) ;
    - q_fast_20 ( fast_20 Q ) ;
    - q_fast_21 ( fast_21 Q ) ;
    - q_fast_22 ( fast_22 Q ) ;
    - q_fast_23 ( fast_23 Q ) ;
    - q_fast_24 ( fast_24 Q ) ;
    - q_fast_25 ( fast_25 Q ) ;
    - q_fast_26 ( fast_26 Q ) ;
    - q_fast_27 ( fast_27 Q ) ;
    - q_fast_28 ( fast_28 Q ) ;
    - q_fast_29 ( fast_29 Q ) ;
    - q_fast_30 ( fast_30 Q ) ;
    - q_fast_31 ( fast_31 Q ) ;
    - q_slow_0 ( slow_0 Q ) ;
    - q_slow_1 ( slow_1 Q ) ;
END NETS
END DESIGN
