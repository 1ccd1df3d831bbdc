# =============================================================================
# edge_register_late.def -- reference edge registers behind a clock pad
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge_register_late ;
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
COMPONENTS 22 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 5520 16320 ) N ;
    - clk_rib_0_registers sky130_fd_sc_hd__clkbuf_16 + PLACED ( 46000 16320 ) N ;
    - reference_pad sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 92000 10880 ) N ;
    - reg_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 5520 24480 ) FS ;
    - main_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 5440 ) N ;
    - main_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 5440 ) N ;
    - main_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 5440 ) N ;
    - main_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 5440 ) N ;
    - main_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 8160 ) FS ;
    - main_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 8160 ) FS ;
    - main_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47840 8160 ) FS ;
    - main_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61640 8160 ) FS ;
    - output_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 5440 ) N ;
    - output_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 128800 5440 ) N ;
    - output_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 142600 5440 ) N ;
    - output_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 5440 ) N ;
    - reference_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 92000 13600 ) FS ;
    - reference_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 105800 13600 ) FS ;
    - reference_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 92000 16320 ) N ;
    - reference_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 105800 16320 ) N ;
    - register_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 29920 ) FS ;
    - register_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34040 29920 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 2000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 2000 51680 ) S ;
    - s_axis_main_tdata[0] + NET s_axis_main_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 40000 0 ) N ;
    - s_axis_ref_tdata[0] + NET s_axis_ref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 100000 0 ) N ;
    - m_axis_out_tready + NET m_axis_out_tready + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 140000 0 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 30000 51680 ) S ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root X ) ( clk_rib_0_registers A ) ;
    - clk_rib_0_registers ( clk_rib_0_registers X ) ( reference_pad A ) ( main_0 CLK ) ( main_1 CLK ) ( main_2 CLK ) ( main_3 CLK ) ( main_4 CLK ) ( main_5 CLK ) ( main_6 CLK ) ( main_7 CLK ) ( output_0 CLK ) ( output_1 CLK ) ( output_2 CLK ) ( output_3 CLK ) ;
    - clk_reference ( reference_pad X ) ( reference_0 CLK ) ( reference_1 CLK ) ( reference_2 CLK ) ( reference_3 CLK ) ;
    - reg_clk ( PIN reg_clk ) ( reg_root A ) ;
    - reg_clk_root ( reg_root X ) ( register_0 CLK ) ( register_1 CLK ) ;
    - s_axis_main_tdata[0] ( PIN s_axis_main_tdata[0] ) ( main_0 D ) ( main_1 D ) ( main_2 D ) ( main_3 D ) ( main_4 D ) ( main_5 D ) ( main_6 D ) ( main_7 D ) ;
    - s_axis_ref_tdata[0] ( PIN s_axis_ref_tdata[0] ) ( reference_0 D ) ( reference_1 D ) ( reference_2 D ) ( reference_3 D ) ;
    - m_axis_out_tready ( PIN m_axis_out_tready ) ( output_0 D ) ( output_1 D ) ( output_2 D ) ( output_3 D ) ;
    - reg_wdata[0] ( PIN reg_wdata[0] ) ( register_0 D ) ( register_1 D ) ;
END NETS
END DESIGN
