// =============================================================================
// sic_sram_512x32.v -- two-port 512 x 32 SRAM macro wrapper
// =============================================================================

module sic_sram_512x32 (
  input         clk,
  input         rst_n,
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

  // A port is clocked only in the cycle of its select, in the one after and
  // during reset. The macro charges the same power at every clock edge,
  // selected or not, and it keeps an access open until the port's next
  // rising edge, so the edge after a select, or an edge in reset, closes the
  // access with the port deselected.

  reg  p0_closing;
  reg  p1_closing;
  wire p0_clk;
  wire p1_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_closing <= 1'b0;
      p1_closing <= 1'b0;
    end else begin
      p0_closing <= p0_enable;
      p1_closing <= p1_enable;
    end
  end

  sic_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (p0_enable | p0_closing | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (p0_clk)
  );

  sic_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p1_enable | p1_closing | ~rst_n),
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
