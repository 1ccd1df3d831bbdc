// =============================================================================
// sic_sram_512x32.v -- two-port 512 x 32 SRAM macro wrapper
// =============================================================================

module sic_sram_512x32 (
  input         clk,
  input         p0_enable,
  input         p0_write,
  input  [8:0]  p0_addr,
  input  [31:0] p0_wdata,
  output [31:0] p0_rdata,
  input         p1_enable,
  input  [8:0]  p1_addr,
  output [31:0] p1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
