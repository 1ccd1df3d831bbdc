// =============================================================================
// sic_edge_skid.v -- stream input edge register and skid register
// =============================================================================

module sic_edge_skid #(
  parameter WIDTH = 76
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input  [WIDTH-1:0] in_data,
  input              in_valid,
  output             in_ready,
  output [WIDTH-1:0] out_data,
  output             out_valid,
  input              out_take
);

  reg              ready;
  reg              edge_valid;
  reg              skid_valid;
  reg  [WIDTH-1:0] edge_data;
  reg  [WIDTH-1:0] skid_data;
  wire             edge_clk;
  wire             skid_clk;

  // Transfer and register loads
  wire transfer  = in_valid & ready;
  wire edge_free = ~edge_valid | out_take;
  wire edge_load = edge_free & (skid_valid | transfer);
  wire skid_load = transfer & ~edge_free;
  wire skid_next = skid_valid ? ~edge_free : skid_load;

  // Ready is low while the skid register is full, and during reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      edge_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= ~skid_next;
      edge_valid <= edge_free ? (skid_valid | transfer) : 1'b1;
      skid_valid <= skid_next;
    end
  end

  // Data registers
  sic_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_load),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  sic_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge edge_clk)
    edge_data <= skid_valid ? skid_data : in_data;

  always @(posedge skid_clk)
    skid_data <= in_data;

  assign in_ready  = ready;
  assign out_data  = edge_data;
  assign out_valid = edge_valid;

  // Checks
  always @(posedge clk)
    if (rst_n && skid_valid)
      assert (edge_valid);

endmodule
