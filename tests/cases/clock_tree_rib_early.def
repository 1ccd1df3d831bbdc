# =============================================================================
# clock_tree_rib_early.def -- two ribs, one without its pad
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_rib_early ;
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
COMPONENTS 36 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 5520 24480 ) FS ;
    - clk_rib_0_registers sky130_fd_sc_hd__clkbuf_16 + PLACED ( 46000 24480 ) FS ;
    - clk_pad sky130_fd_sc_hd__clkbuf_2 + PLACED ( 138000 21760 ) N ;
    - clk_rib_1_registers sky130_fd_sc_hd__clkbuf_16 + PLACED ( 140760 24480 ) FS ;
    - west_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 5440 ) N ;
    - east_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 5440 ) N ;
    - west_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 13600 ) FS ;
    - east_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 128800 13600 ) FS ;
    - west_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 21760 ) N ;
    - east_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 21760 ) N ;
    - west_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 29920 ) FS ;
    - east_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 29920 ) FS ;
    - west_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 38080 ) N ;
    - east_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 38080 ) N ;
    - west_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 5440 ) N ;
    - east_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 128800 5440 ) N ;
    - west_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 13600 ) FS ;
    - east_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 13600 ) FS ;
    - west_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 21760 ) N ;
    - east_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 21760 ) N ;
    - west_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 29920 ) FS ;
    - east_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 29920 ) FS ;
    - west_9 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 38080 ) N ;
    - east_9 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 128800 38080 ) N ;
    - west_10 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 5440 ) N ;
    - east_10 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 5440 ) N ;
    - west_11 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 13600 ) FS ;
    - east_11 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 13600 ) FS ;
    - west_12 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 21760 ) N ;
    - east_12 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 21760 ) N ;
    - west_13 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 29920 ) FS ;
    - east_13 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 128800 29920 ) FS ;
    - west_14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 38080 ) N ;
    - east_14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 38080 ) N ;
    - west_15 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 5440 ) N ;
    - east_15 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 5440 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 2000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 4000 0 ) N ;
END PINS
NETS 38 ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root X ) ( clk_rib_0_registers A ) ( clk_pad A ) ;
    - clk_pad ( clk_pad X ) ( clk_rib_1_registers A ) ;
    - clk_rib_0_registers ( clk_rib_0_registers X ) ( west_0 CLK ) ( west_1 CLK ) ( west_2 CLK ) ( west_3 CLK ) ( west_4 CLK ) ( west_5 CLK ) ( west_6 CLK ) ( west_7 CLK ) ( west_8 CLK ) ( west_9 CLK ) ( west_10 CLK ) ( west_11 CLK ) ( west_12 CLK ) ( west_13 CLK ) ( west_14 CLK ) ( west_15 CLK ) ;
    - clk_rib_1_registers ( clk_rib_1_registers X ) ( east_0 CLK ) ( east_1 CLK ) ( east_2 CLK ) ( east_3 CLK ) ( east_4 CLK ) ( east_5 CLK ) ( east_6 CLK ) ( east_7 CLK ) ( east_8 CLK ) ( east_9 CLK ) ( east_10 CLK ) ( east_11 CLK ) ( east_12 CLK ) ( east_13 CLK ) ( east_14 CLK ) ( east_15 CLK ) ;
    - d ( PIN d ) ( west_0 D ) ( east_0 D ) ( west_1 D ) ( east_1 D ) ( west_2 D ) ( east_2 D ) ( west_3 D ) ( east_3 D ) ( west_4 D ) ( east_4 D ) ( west_5 D ) ( east_5 D ) ( west_6 D ) ( east_6 D ) ( west_7 D ) ( east_7 D ) ( west_8 D ) ( east_8 D ) ( west_9 D ) ( east_9 D ) ( west_10 D ) ( east_10 D ) ( west_11 D ) ( east_11 D ) ( west_12 D ) ( east_12 D ) ( west_13 D ) ( east_13 D ) ( west_14 D ) ( east_14 D ) ( west_15 D ) ( east_15 D ) ;
    - q_west_0 ( west_0 Q ) ;
    - q_east_0 ( east_0 Q ) ;
    - q_west_1 ( west_1 Q ) ;
    - q_east_1 ( east_1 Q ) ;
    - q_west_2 ( west_2 Q ) ;
    - q_east_2 ( east_2 Q ) ;
    - q_west_3 ( west_3 Q ) ;
    - q_east_3 ( east_3 Q ) ;
    - q_west_4 ( west_4 Q ) ;
    - q_east_4 ( east_4 Q ) ;
    - q_west_5 ( west_5 Q ) ;
    - q_east_5 ( east_5 Q ) ;
    - q_west_6 ( west_6 Q ) ;
    - q_east_6 ( east_6 Q ) ;
    - q_west_7 ( west_7 Q ) ;
    - q_east_7 ( east_7 Q ) ;
    - q_west_8 ( west_8 Q ) ;
    - q_east_8 ( east_8 Q ) ;
    - q_west_9 ( west_9 Q ) ;
    - q_east_9 ( east_9 Q ) ;
    - q_west_10 ( west_10 Q ) ;
    - q_east_10 ( east_10 Q ) ;
    - q_west_11 ( west_11 Q ) ;
    - q_east_11 ( east_11 Q ) ;
    - q_west_12 ( west_12 Q ) ;
    - q_east_12 ( east_12 Q ) ;
    - q_west_13 ( west_13 Q ) ;
    - q_east_13 ( east_13 Q ) ;
    - q_west_14 ( west_14 Q ) ;
    - q_east_14 ( east_14 Q ) ;
    - q_west_15 ( west_15 Q ) ;
    - q_east_15 ( east_15 Q ) ;
END NETS
END DESIGN
