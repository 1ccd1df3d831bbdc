// =============================================================================
// clean_cell.v -- list check case with approved cells only
// =============================================================================

module clean_cell (
  input        clk,
  input  [3:0] data,
  input  [1:0] select,
  output       result
);

  wire low_pair;
  wire high_pair;
  wire chosen;
  wire held;

  sky130_fd_sc_hd__mux2_1 u_select_low (
    .A0(data[0]),
    .A1(data[1]),
    .S(select[0]),
    .X(low_pair)
  );

  sky130_fd_sc_hd__mux2_1 u_select_high (
    .A0(data[2]),
    .A1(data[3]),
    .S(select[0]),
    .X(high_pair)
  );

  sky130_fd_sc_hd__mux2_1 u_select (
    .A0(low_pair),
    .A1(high_pair),
    .S(select[1]),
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
