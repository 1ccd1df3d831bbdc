// =============================================================================
// sic_clock_gate.v -- clock gate with scan enable
// =============================================================================

module sic_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
