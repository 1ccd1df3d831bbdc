// =============================================================================
// sky130_fd_sc_hd__and2_1.v -- two-input AND cell for simulation
// =============================================================================

module sky130_fd_sc_hd__and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule
