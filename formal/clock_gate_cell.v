// =============================================================================
// clock_gate_cell.v -- clock gate cell as a black box
// =============================================================================

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule
