// =============================================================================
// sic_sram_512x32.v -- two-port 512 x 32 SRAM macro wrapper
// =============================================================================

// Each port's clock runs only in a cycle in which the port is selected. The
// macro draws the same internal power at a clock edge whether it is selected
// or not, so an idle port is not clocked at all.

module sic_sram_512x32 (
  input         clk,
  input         scan_en,
  input         p0_enable,
  input         p0_write,
  input  [8:0]  p0_addr,
  input  [31:0] p0_wdata,
  output [31:0] p0_rdata,
  input         p1_enable,
  input  [8:0]  p1_addr,
  output [31:0] p1_rdata
);

  wire p0_clk;
  wire p1_clk;

  sic_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (p0_enable),
    .scan_en   (scan_en),
    .gated_clk (p0_clk)
  );

  sic_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p1_enable),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (p1_clk),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
