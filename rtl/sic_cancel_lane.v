// =============================================================================
// sic_cancel_lane.v -- complex multiply and saturating subtract
// =============================================================================

module sic_cancel_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [31:0] in_main,
  input  [31:0] in_ref,
  input  [31:0] in_weight,
  output        out_valid,
  output [31:0] out_error
);

  localparam WIDTH  = 33;
  localparam DIGITS = 8;
  localparam ROWS   = 19;
  localparam NODES  = 3 * ROWS - 4;

  // ===========================================================================
  // Functions
  // ===========================================================================

  // Radix-4 Booth digit as {minus, two, one}
  function [2:0] booth_code;
    input [2:0] window;
    input       negate;
    begin
      booth_code[0] = window[1] ^ window[0];
      booth_code[1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      booth_code[2] = window[2] ^ negate;
    end
  endfunction

  // Partial product with its top bit inverted, so the row needs no sign extension
  function [16:0] booth_part;
    input [2:0]  code;
    input [15:0] multiplicand;
    reg   [16:0] magnitude;
    reg   [16:0] part;
    begin
      magnitude  = code[0] ? {multiplicand[15], multiplicand} : (code[1] ? {multiplicand, 1'b0} : 17'd0);
      part       = magnitude ^ {17{code[2]}};
      booth_part = {~part[16], part[15:0]};
    end
  endfunction

  // sat16(sum >>> 14)
  function [15:0] saturate;
    input [WIDTH-1:0] sum;
    begin
      if (sum[32:29] == {4{sum[29]}})
        saturate = sum[29:14];
      else if (sum[32])
        saturate = 16'h8000;
      else
        saturate = 16'h7FFF;
    end
  endfunction

  // ===========================================================================
  // Partial products and carry-save reduction
  // ===========================================================================

  wire [15:0] main_i = in_main[15:0];
  wire [15:0] main_q = in_main[31:16];
  wire [15:0] ref_i  = in_ref[15:0];
  wire [15:0] ref_q  = in_ref[31:16];

  wire [16:0] weight_i_bits = {in_weight[15:0], 1'b0};
  wire [16:0] weight_q_bits = {in_weight[31:16], 1'b0};

  reg [WIDTH-1:0] row_i [0:ROWS-1];
  reg [WIDTH-1:0] row_q [0:ROWS-1];

  always @* begin : rows
    reg     [WIDTH-1:0] bias;
    reg     [WIDTH-1:0] minus_wi;
    reg     [WIDTH-1:0] minus_wq_i;
    reg     [WIDTH-1:0] minus_wq_q;
    reg     [2:0]       code_wi;
    reg     [2:0]       code_wq_i;
    reg     [2:0]       code_wq_q;
    integer             digit;

    // Rounding half unit, less the offset of the inverted main bin sign
    bias       = {{(WIDTH-14){1'b0}}, 1'b1, 13'd0};
    bias       = bias - {{(WIDTH-30){1'b0}}, 1'b1, 29'd0};
    minus_wi   = {WIDTH{1'b0}};
    minus_wq_i = {WIDTH{1'b0}};
    minus_wq_q = {WIDTH{1'b0}};

    // Booth rows; each row also carries the +1 of the digit below it
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin
      code_wi   = booth_code(weight_i_bits[2*digit +: 3], 1'b1);
      code_wq_i = booth_code(weight_q_bits[2*digit +: 3], 1'b0);
      code_wq_q = booth_code(weight_q_bits[2*digit +: 3], 1'b1);

      row_i[digit]          = ({16'd0, booth_part(code_wi, ref_i)} << (2 * digit)) | minus_wi;
      row_i[DIGITS + digit] = ({16'd0, booth_part(code_wq_i, ref_q)} << (2 * digit)) | minus_wq_i;
      row_q[digit]          = ({16'd0, booth_part(code_wi, ref_q)} << (2 * digit)) | minus_wi;
      row_q[DIGITS + digit] = ({16'd0, booth_part(code_wq_q, ref_i)} << (2 * digit)) | minus_wq_q;

      minus_wi   = {{(WIDTH-1){1'b0}}, code_wi[2]} << (2 * digit);
      minus_wq_i = {{(WIDTH-1){1'b0}}, code_wq_i[2]} << (2 * digit);
      minus_wq_q = {{(WIDTH-1){1'b0}}, code_wq_q[2]} << (2 * digit);

      // Two rows per digit, each with its inverted top bit at 2 * digit + 16
      bias       = bias - ({{(WIDTH-1){1'b0}}, 1'b1} << (2 * digit + 17));
    end

    // Main bin, rounding bias and the last +1 of each product. The bias has
    // no bit set between 14 and 16, so the +1 at bit 14 can be ORed into it.
    row_i[2*DIGITS]     = {3'd0, ~main_i[15], main_i[14:0], 14'd0};
    row_i[2*DIGITS + 1] = bias | minus_wi;
    row_i[2*DIGITS + 2] = minus_wq_i;
    row_q[2*DIGITS]     = {3'd0, ~main_q[15], main_q[14:0], 14'd0};
    row_q[2*DIGITS + 1] = bias | minus_wi;
    row_q[2*DIGITS + 2] = minus_wq_q;
  end

  // Wallace tree of 3:2 compressors. Nodes below ROWS are the rows, and
  // compressor k takes nodes 3k to 3k+2 and gives nodes ROWS+2k and ROWS+2k+1.
  genvar node;
  generate
    for (node = 0; node < NODES; node = node + 1) begin : g_node
      wire [WIDTH-1:0] value_i;
      wire [WIDTH-1:0] value_q;

      if (node < ROWS) begin : g_row
        assign value_i = row_i[node];
        assign value_q = row_q[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - ROWS) / 2);
        localparam CARRY = (node - ROWS) % 2;

        wire [WIDTH-1:0] a_i = g_node[FIRST].value_i;
        wire [WIDTH-1:0] b_i = g_node[FIRST + 1].value_i;
        wire [WIDTH-1:0] c_i = g_node[FIRST + 2].value_i;
        wire [WIDTH-1:0] a_q = g_node[FIRST].value_q;
        wire [WIDTH-1:0] b_q = g_node[FIRST + 1].value_q;
        wire [WIDTH-1:0] c_q = g_node[FIRST + 2].value_q;

        assign value_i = (CARRY != 0) ? ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1 : a_i ^ b_i ^ c_i;
        assign value_q = (CARRY != 0) ? ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1 : a_q ^ b_q ^ c_q;
      end
    end
  endgenerate

  // ===========================================================================
  // Pipeline registers
  // ===========================================================================

  reg product_valid;
  reg error_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      error_valid   <= 1'b0;
    end else begin
      product_valid <= in_valid;
      error_valid   <= product_valid;
    end
  end

  wire product_clk;
  wire error_clk;

  sic_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  sic_clock_gate u_gate_error (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  // Carry-save products
  reg [WIDTH-1:0] sum_i;
  reg [WIDTH-1:0] carry_i;
  reg [WIDTH-1:0] sum_q;
  reg [WIDTH-1:0] carry_q;

  always @(posedge product_clk) begin
    sum_i   <= g_node[NODES-2].value_i;
    carry_i <= g_node[NODES-1].value_i;
    sum_q   <= g_node[NODES-2].value_q;
    carry_q <= g_node[NODES-1].value_q;
  end

  // Final add, round and saturate
  wire [WIDTH-1:0] acc_i = sum_i + carry_i;
  wire [WIDTH-1:0] acc_q = sum_q + carry_q;

  reg [31:0] error;

  always @(posedge error_clk) begin
    error <= {saturate(acc_q), saturate(acc_i)};
  end

  assign out_valid = error_valid;
  assign out_error = error;

endmodule
