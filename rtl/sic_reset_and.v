// =============================================================================
// sic_reset_and.v -- joins two active-low resets in one cell
// =============================================================================

module sic_reset_and (
  input  rst_n_a,
  input  rst_n_b,
  output rst_n_out
);

  sky130_fd_sc_hd__and2_1 u_cell (
    .A (rst_n_a),
    .B (rst_n_b),
    .X (rst_n_out)
  );

endmodule
