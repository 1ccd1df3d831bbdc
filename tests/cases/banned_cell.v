// =============================================================================
// banned_cell.v -- list check case with one removed cell
// =============================================================================

module banned_cell (
  input        clk,
  input  [3:0] data,
  input  [1:0] select,
  output       result
);

  wire chosen;
  wire held;

  // mux4 is not on the approved list
  sky130_fd_sc_hd__mux4_1 u_select (
    .A0(data[0]),
    .A1(data[1]),
    .A2(data[2]),
    .A3(data[3]),
    .S0(select[0]),
    .S1(select[1]),
    .X(chosen)
  );

  sky130_fd_sc_hd__dfxtp_1 \u_hold.q_reg  (
    .CLK(clk),
    .D(chosen),
    .Q(held)
  );

  sky130_fd_sc_hd__buf_2 u_drive (
    .A(held),
    .X(result)
  );

endmodule
