// =============================================================================
// sky130_fd_sc_hd__conb_1.v -- tie cell for simulation
// =============================================================================

module sky130_fd_sc_hd__conb_1 (
  output HI,
  output LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
