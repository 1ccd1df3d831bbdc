// =============================================================================
// sky130_fd_sc_hd__sdlclkp_1.v -- clock gate cell function for simulation
// =============================================================================

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latched = GATE | SCE;
    else
      enable_latched = enable_latched;
  end

  assign GCLK = CLK & enable_latched;

endmodule
