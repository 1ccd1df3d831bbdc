// =============================================================================
// sic_update_lane.v -- normalized LMS weight and normalizer update
// =============================================================================

module sic_update_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [1:0]  in_kind,
  input  [9:0]  in_addr,
  input  [31:0] in_error,
  input  [31:0] in_ref,
  input  [31:0] in_weight,
  input  [31:0] in_norm,
  input  [7:0]  in_step,
  input  [3:0]  smooth,
  input  [15:0] floor_code,
  output        out_valid,
  output [9:0]  out_addr,
  output        out_weight_write,
  output [31:0] out_weight,
  output [31:0] out_norm
);

  localparam KIND_FROZEN = 2'd1;
  localparam KIND_CLEAR  = 2'd2;

  localparam POWER_ROWS     = 18;
  localparam GRADIENT_ROWS  = 12;
  localparam PRODUCT_ROWS   = 13;
  localparam NEWTON_ROWS    = 8;

  // ===========================================================================
  // Functions
  // ===========================================================================

  // Every function is automatic. The Booth functions are called from several
  // always blocks, and static arguments would become one net with a driver
  // per block in synthesis.

  // Radix-4 Booth digit as {minus, two, one}
  function automatic [2:0] booth_code;
    input [2:0] window;
    input       negate;
    begin
      booth_code[0] = window[1] ^ window[0];
      booth_code[1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      booth_code[2] = window[2] ^ negate;
    end
  endfunction

  // Partial product of one digit, on a multiplicand sign-extended to 28 bits.
  // Callers keep the bits they need and invert the top one, so that no row
  // needs sign extension and a constant bias row makes up the difference.
  function automatic [28:0] booth_part;
    input [2:0]  code;
    input [27:0] multiplicand;
    reg   [28:0] magnitude;
    begin
      magnitude  = code[0] ? {multiplicand[27], multiplicand} : (code[1] ? {multiplicand, 1'b0} : 29'd0);
      booth_part = magnitude ^ {29{code[2]}};
    end
  endfunction

  // sat10((value + 32) >>> 6); only +512 is out of range
  function automatic [9:0] round10;
    input [15:0] value;
    reg   [16:0] sum;
    begin
      sum = {value[15], value} + 17'd32;
      if (sum[16:15] == 2'b01)
        round10 = 10'h1FF;
      else
        round10 = sum[15:6];
    end
  endfunction

  // Power code of an integer, truncating
  function automatic [15:0] encode_power;
    input [31:0] value;
    reg   [31:0] normal;
    reg   [4:0]  zeros;
    begin
      normal = value;
      zeros  = 5'd0;
      if (normal[31:16] == 16'd0) begin
        normal   = normal << 16;
        zeros[4] = 1'b1;
      end
      if (normal[31:24] == 8'd0) begin
        normal   = normal << 8;
        zeros[3] = 1'b1;
      end
      if (normal[31:28] == 4'd0) begin
        normal   = normal << 4;
        zeros[2] = 1'b1;
      end
      if (normal[31:30] == 2'd0) begin
        normal   = normal << 2;
        zeros[1] = 1'b1;
      end
      if (normal[31] == 1'b0) begin
        normal   = normal << 1;
        zeros[0] = 1'b1;
      end
      if (value[31])
        encode_power = 16'hFFFF;
      else if (!normal[31])
        encode_power = 16'h0000;
      else
        encode_power = {5'd0 - zeros, normal[30:20]};  // exponent 32 - zeros
    end
  endfunction

  // Newton seed, round(2^24 / (2048 + 32 * index + 16)), entry 0 in the low
  // bits. Every seed lies in [4096, 8192), so only the low 12 bits are kept
  // and the leading one is put back at each multiplier.
  localparam [64*12-1:0] SEEDS = {
    12'd16, 12'd49, 12'd82, 12'd115, 12'd149, 12'd184, 12'd219, 12'd255,
    12'd291, 12'd328, 12'd366, 12'd404, 12'd443, 12'd483, 12'd523, 12'd564,
    12'd606, 12'd649, 12'd692, 12'd736, 12'd781, 12'd827, 12'd874, 12'd921,
    12'd970, 12'd1019, 12'd1069, 12'd1121, 12'd1173, 12'd1227, 12'd1281, 12'd1337,
    12'd1394, 12'd1452, 12'd1511, 12'd1572, 12'd1634, 12'd1697, 12'd1762, 12'd1828,
    12'd1896, 12'd1965, 12'd2036, 12'd2109, 12'd2183, 12'd2259, 12'd2337, 12'd2417,
    12'd2499, 12'd2583, 12'd2669, 12'd2757, 12'd2848, 12'd2941, 12'd3037, 12'd3136,
    12'd3237, 12'd3341, 12'd3448, 12'd3558, 12'd3671, 12'd3788, 12'd3908, 12'd4032
  };

  // sat16 of a 19-bit sum
  function automatic [15:0] saturate16;
    input [18:0] sum;
    begin
      if (sum[18:15] == {4{sum[15]}})
        saturate16 = sum[15:0];
      else if (sum[18])
        saturate16 = 16'h8000;
      else
        saturate16 = 16'h7FFF;
    end
  endfunction

  // Step clamped to 18 bits; any larger step saturates the weight anyway
  function automatic [17:0] clamp18;
    input [40:0] value;
    begin
      if (value[40:17] == {24{value[17]}})
        clamp18 = value[17:0];
      else if (value[40])
        clamp18 = 18'h20000;
      else
        clamp18 = 18'h1FFFF;
    end
  endfunction

  // ===========================================================================
  // Stage valids and clock gates
  // ===========================================================================

  reg  [8:1] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 8'd0;
    else
      valid <= {valid[7:1], in_valid};
  end

  wire [8:1] load = {valid[7:1], in_valid};
  wire [8:1] stage_clk;

  genvar stage;
  genvar node;
  generate
    for (stage = 1; stage <= 8; stage = stage + 1) begin : g_stage
      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (load[stage]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[stage])
      );
    end
  endgenerate

  // ===========================================================================
  // Stage 1: reference power in carry-save form, stored power, rounding
  // ===========================================================================

  wire [15:0] ref_i = in_ref[15:0];
  wire [15:0] ref_q = in_ref[31:16];

  wire [16:0] ref_i_bits = {ref_i, 1'b0};
  wire [16:0] ref_q_bits = {ref_q, 1'b0};

  reg [32:0] power_row [0:POWER_ROWS-1];

  always @* begin : power_rows
    reg [2:0]  code_i;
    reg [2:0]  code_q;
    reg [28:0] part_i;
    reg [28:0] part_q;
    reg [32:0] minus_i;
    reg [32:0] minus_q;
    reg [32:0] bias;
    integer    digit;

    minus_i = 33'd0;
    minus_q = 33'd0;
    bias    = 33'd0;

    // Booth rows, each with the +1 of the digit below it
    for (digit = 0; digit < 8; digit = digit + 1) begin
      code_i = booth_code(ref_i_bits[2*digit +: 3], 1'b0);
      code_q = booth_code(ref_q_bits[2*digit +: 3], 1'b0);
      part_i = booth_part(code_i, {{12{ref_i[15]}}, ref_i});
      part_q = booth_part(code_q, {{12{ref_q[15]}}, ref_q});

      power_row[digit]     = ({16'd0, ~part_i[16], part_i[15:0]} << (2 * digit)) | minus_i;
      power_row[8 + digit] = ({16'd0, ~part_q[16], part_q[15:0]} << (2 * digit)) | minus_q;

      minus_i = {32'd0, code_i[2]} << (2 * digit);
      minus_q = {32'd0, code_q[2]} << (2 * digit);
      bias    = bias - ({32'd0, 1'b1} << (2 * digit + 17));
    end

    // The bias is clear below bit 17, so the last +1 can be ORed into it
    power_row[16] = bias | minus_i;
    power_row[17] = minus_q;
  end

  // Wallace tree: compressor k takes nodes 3k to 3k+2 and gives nodes
  // ROWS+2k and ROWS+2k+1, and the last two nodes are the carry-save result
  generate
    for (node = 0; node < 3*POWER_ROWS - 4; node = node + 1) begin : g_power
      wire [32:0] value;

      if (node < POWER_ROWS) begin : g_row
        assign value = power_row[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - POWER_ROWS) / 2);
        localparam CARRY = (node - POWER_ROWS) % 2;

        wire [32:0] a = g_power[FIRST].value;
        wire [32:0] b = g_power[FIRST + 1].value;
        wire [32:0] c = g_power[FIRST + 2].value;

        assign value = (CARRY != 0) ? ((a & b) | (a & c) | (b & c)) << 1 : a ^ b ^ c;
      end
    end
  endgenerate

  // Stored power as an integer
  wire [4:0]  old_exp   = in_norm[15:11];
  wire [41:0] old_wide  = {30'd0, 1'b1, in_norm[10:0]} << (old_exp - 5'd1);
  wire [30:0] old_power = (old_exp == 5'd0) ? 31'd0 : old_wide[41:11];

  // Power dither
  // The shift by SMOOTH and the code's truncation both round down. At large
  // SMOOTH most steps are below the code's step, so a rise would be lost and
  // a fall kept, and the power would settle far below the mean. A random
  // value below 2^SMOOTH times the stored code's step, added ahead of the
  // shift, makes the rounding unbiased on average. The register steps as
  // a beat leaves stage 1, so stage 2 finds the beat's L in bits 34:1.
  reg  [38:0] dither_state;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dither_state <= {39{1'b1}};
    else if (in_valid)
      dither_state <= {dither_state[37:0], dither_state[38] ^ dither_state[34]};
  end

  // Step size times the stored reciprocal mantissa, and the step shift
  wire [19:0] step_scale = in_step * {1'b1, in_norm[26:16]};
  wire [4:0]  recip_exp  = in_norm[31:27];
  wire [4:0]  step_shift = (recip_exp > 5'd7) ? recip_exp - 5'd7 : 5'd0;

  reg [9:0]  addr_1;
  reg        clear_1;
  reg        write_1;
  reg [31:0] weight_1;
  reg [32:0] power_sum_1;
  reg [30:0] power_carry_1;
  reg [30:0] old_power_1;
  reg [4:0]  dither_excess_1;
  reg [3:0]  smooth_1;
  reg [9:0]  error10_i_1;
  reg [9:0]  error10_q_1;
  reg [9:0]  ref10_i_1;
  reg [9:0]  ref10_q_1;
  reg [19:0] step_scale_1;
  reg [4:0]  step_shift_1;

  // The two low carry bits are always zero and are not stored
  always @(posedge stage_clk[1]) begin
    addr_1          <= in_addr;
    clear_1         <= in_kind == KIND_CLEAR;
    write_1         <= in_kind != KIND_FROZEN;
    weight_1        <= in_weight;
    power_sum_1     <= g_power[3*POWER_ROWS-6].value;
    power_carry_1   <= g_power[3*POWER_ROWS-5].value[32:2];
    old_power_1     <= old_power;
    dither_excess_1 <= (old_exp > 5'd12) ? old_exp - 5'd12 : 5'd0;
    smooth_1        <= smooth;
    error10_i_1     <= round10(in_error[15:0]);
    error10_q_1     <= round10(in_error[31:16]);
    ref10_i_1       <= round10(ref_i);
    ref10_q_1       <= round10(ref_q);
    step_scale_1    <= step_scale;
    step_shift_1    <= step_shift;
  end

  // ===========================================================================
  // Stage 2: smoothing step, gradient in carry-save form
  // ===========================================================================

  // Each beat reads SMOOTH once, in stage 1, for the dither's width and for
  // the shift. Both sums are exact in 33 bits, because p is at most 2^31.
  wire [5:0]  dither_width   = {2'd0, smooth_1} + {1'b0, dither_excess_1};
  wire [33:0] dither         = dither_state[34:1] & ~({34{1'b1}} << dither_width);
  wire [32:0] power          = power_sum_1 + {power_carry_1, 2'b00};
  wire [32:0] power_diff     = power_sum_1 + {power_carry_1, 2'b00} - {2'b00, old_power_1};
  wire [35:0] power_dithered = {{3{power_diff[32]}}, power_diff} + {2'b00, dither};
  wire [35:0] power_step     = $signed(power_dithered) >>> smooth_1;

  wire [10:0] error10_i_bits = {error10_i_1, 1'b0};
  wire [10:0] error10_q_bits = {error10_q_1, 1'b0};

  reg [20:0] gradient_i_row [0:GRADIENT_ROWS-1];
  reg [20:0] gradient_q_row [0:GRADIENT_ROWS-1];

  always @* begin : gradient_rows
    reg [2:0]  code_i;
    reg [2:0]  code_q;
    reg [2:0]  code_i_neg;
    reg [28:0] part_ii;
    reg [28:0] part_qq;
    reg [28:0] part_qi;
    reg [28:0] part_iq;
    reg [20:0] minus_i;
    reg [20:0] minus_q;
    reg [20:0] minus_i_neg;
    reg [20:0] bias;
    integer    digit;

    minus_i     = 21'd0;
    minus_q     = 21'd0;
    minus_i_neg = 21'd0;
    bias        = 21'd0;

    // g_I = e_I r_I + e_Q r_Q and g_Q = e_Q r_I - e_I r_Q, digits from e
    for (digit = 0; digit < 5; digit = digit + 1) begin
      code_i     = booth_code(error10_i_bits[2*digit +: 3], 1'b0);
      code_q     = booth_code(error10_q_bits[2*digit +: 3], 1'b0);
      code_i_neg = booth_code(error10_i_bits[2*digit +: 3], 1'b1);
      part_ii    = booth_part(code_i, {{18{ref10_i_1[9]}}, ref10_i_1});
      part_qq    = booth_part(code_q, {{18{ref10_q_1[9]}}, ref10_q_1});
      part_qi    = booth_part(code_q, {{18{ref10_i_1[9]}}, ref10_i_1});
      part_iq    = booth_part(code_i_neg, {{18{ref10_q_1[9]}}, ref10_q_1});

      gradient_i_row[digit]     = ({10'd0, ~part_ii[10], part_ii[9:0]} << (2 * digit)) | minus_i;
      gradient_i_row[5 + digit] = ({10'd0, ~part_qq[10], part_qq[9:0]} << (2 * digit)) | minus_q;
      gradient_q_row[digit]     = ({10'd0, ~part_qi[10], part_qi[9:0]} << (2 * digit)) | minus_q;
      gradient_q_row[5 + digit] = ({10'd0, ~part_iq[10], part_iq[9:0]} << (2 * digit)) | minus_i_neg;

      minus_i     = {20'd0, code_i[2]} << (2 * digit);
      minus_q     = {20'd0, code_q[2]} << (2 * digit);
      minus_i_neg = {20'd0, code_i_neg[2]} << (2 * digit);
      bias        = bias - ({20'd0, 1'b1} << (2 * digit + 11));
    end

    // The bias is clear below bit 11
    gradient_i_row[10] = bias | minus_i;
    gradient_i_row[11] = minus_q;
    gradient_q_row[10] = bias | minus_q;
    gradient_q_row[11] = minus_i_neg;
  end

  // Wallace tree
  generate
    for (node = 0; node < 3*GRADIENT_ROWS - 4; node = node + 1) begin : g_gradient
      wire [20:0] value_i;
      wire [20:0] value_q;

      if (node < GRADIENT_ROWS) begin : g_row
        assign value_i = gradient_i_row[node];
        assign value_q = gradient_q_row[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - GRADIENT_ROWS) / 2);
        localparam CARRY = (node - GRADIENT_ROWS) % 2;

        wire [20:0] a_i = g_gradient[FIRST].value_i;
        wire [20:0] b_i = g_gradient[FIRST + 1].value_i;
        wire [20:0] c_i = g_gradient[FIRST + 2].value_i;
        wire [20:0] a_q = g_gradient[FIRST].value_q;
        wire [20:0] b_q = g_gradient[FIRST + 1].value_q;
        wire [20:0] c_q = g_gradient[FIRST + 2].value_q;

        assign value_i = (CARRY != 0) ? ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1 : a_i ^ b_i ^ c_i;
        assign value_q = (CARRY != 0) ? ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1 : a_q ^ b_q ^ c_q;
      end
    end
  endgenerate

  reg [9:0]  addr_2;
  reg        clear_2;
  reg        write_2;
  reg [31:0] weight_2;
  reg [31:0] power_base_2;
  reg [31:0] power_step_2;
  reg [20:0] gradient_i_sum_2;
  reg [18:0] gradient_i_carry_2;
  reg [20:0] gradient_q_sum_2;
  reg [18:0] gradient_q_carry_2;
  reg [19:0] step_scale_2;
  reg [4:0]  step_shift_2;

  // A clear pass restarts the power from p. The two low carry bits are always
  // zero and are not stored.
  always @(posedge stage_clk[2]) begin
    addr_2             <= addr_1;
    clear_2            <= clear_1;
    write_2            <= write_1;
    weight_2           <= weight_1;
    power_base_2       <= clear_1 ? power[31:0] : {1'b0, old_power_1};
    power_step_2       <= clear_1 ? 32'd0 : power_step[31:0];
    gradient_i_sum_2   <= g_gradient[3*GRADIENT_ROWS-6].value_i;
    gradient_i_carry_2 <= g_gradient[3*GRADIENT_ROWS-5].value_i[20:2];
    gradient_q_sum_2   <= g_gradient[3*GRADIENT_ROWS-6].value_q;
    gradient_q_carry_2 <= g_gradient[3*GRADIENT_ROWS-5].value_q[20:2];
    step_scale_2       <= step_scale_1;
    step_shift_2       <= step_shift_1;
  end

  // ===========================================================================
  // Stage 3: new power, gradient
  // ===========================================================================

  reg [9:0]  addr_3;
  reg        clear_3;
  reg        write_3;
  reg [31:0] weight_3;
  reg [31:0] power_new_3;
  reg [20:0] gradient_i_3;
  reg [20:0] gradient_q_3;
  reg [19:0] step_scale_3;
  reg [4:0]  step_shift_3;

  always @(posedge stage_clk[3]) begin
    addr_3       <= addr_2;
    clear_3      <= clear_2;
    write_3      <= write_2;
    weight_3     <= weight_2;
    power_new_3  <= power_base_2 + power_step_2;
    gradient_i_3 <= gradient_i_sum_2 + {gradient_i_carry_2, 2'b00};
    gradient_q_3 <= gradient_q_sum_2 + {gradient_q_carry_2, 2'b00};
    step_scale_3 <= step_scale_2;
    step_shift_3 <= step_shift_2;
  end

  // ===========================================================================
  // Stage 4: power code, floor, weight step in carry-save form
  // ===========================================================================

  wire [15:0] power_code  = encode_power(power_new_3);
  wire [15:0] floor_limit = (floor_code < 16'h4000) ? 16'h4000 : floor_code;
  wire [15:0] floored     = (power_code > floor_limit) ? power_code : floor_limit;

  wire [22:0] step_scale_bits = {2'b00, step_scale_3, 1'b0};

  reg [40:0] product_i_row [0:PRODUCT_ROWS-1];
  reg [40:0] product_q_row [0:PRODUCT_ROWS-1];

  // q = g * (mu * (2048 + M_R)), digits from the scale
  always @* begin : product_rows
    reg [2:0]  code;
    reg [28:0] part_i;
    reg [28:0] part_q;
    reg [40:0] minus;
    reg [40:0] bias;
    integer    digit;

    minus = 41'd0;
    bias  = 41'd0;

    for (digit = 0; digit < 11; digit = digit + 1) begin
      code   = booth_code(step_scale_bits[2*digit +: 3], 1'b0);
      part_i = booth_part(code, {{7{gradient_i_3[20]}}, gradient_i_3});
      part_q = booth_part(code, {{7{gradient_q_3[20]}}, gradient_q_3});

      product_i_row[digit] = ({19'd0, ~part_i[21], part_i[20:0]} << (2 * digit)) | minus;
      product_q_row[digit] = ({19'd0, ~part_q[21], part_q[20:0]} << (2 * digit)) | minus;

      minus = {40'd0, code[2]} << (2 * digit);
      bias  = bias - ({40'd0, 1'b1} << (2 * digit + 21));
    end

    // The bias is clear below bit 21
    product_i_row[11] = bias | minus;
    product_q_row[11] = bias | minus;

    // Rounding half
    if (step_shift_3 == 5'd0) begin
      product_i_row[12] = 41'd0;
      product_q_row[12] = 41'd0;
    end else begin
      product_i_row[12] = {40'd0, 1'b1} << (step_shift_3 - 5'd1);
      product_q_row[12] = {40'd0, 1'b1} << (step_shift_3 - 5'd1);
    end
  end

  // Wallace tree
  generate
    for (node = 0; node < 3*PRODUCT_ROWS - 4; node = node + 1) begin : g_product
      wire [40:0] value_i;
      wire [40:0] value_q;

      if (node < PRODUCT_ROWS) begin : g_row
        assign value_i = product_i_row[node];
        assign value_q = product_q_row[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - PRODUCT_ROWS) / 2);
        localparam CARRY = (node - PRODUCT_ROWS) % 2;

        wire [40:0] a_i = g_product[FIRST].value_i;
        wire [40:0] b_i = g_product[FIRST + 1].value_i;
        wire [40:0] c_i = g_product[FIRST + 2].value_i;
        wire [40:0] a_q = g_product[FIRST].value_q;
        wire [40:0] b_q = g_product[FIRST + 1].value_q;
        wire [40:0] c_q = g_product[FIRST + 2].value_q;

        assign value_i = (CARRY != 0) ? ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1 : a_i ^ b_i ^ c_i;
        assign value_q = (CARRY != 0) ? ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1 : a_q ^ b_q ^ c_q;
      end
    end
  endgenerate

  reg [9:0]  addr_4;
  reg        clear_4;
  reg        write_4;
  reg [31:0] weight_4;
  reg [15:0] power_code_4;
  reg [15:0] floored_4;
  reg [40:0] product_i_sum_4;
  reg [36:0] product_i_carry_4;
  reg [40:0] product_q_sum_4;
  reg [36:0] product_q_carry_4;
  reg [4:0]  step_shift_4;

  // The four low carry bits are always zero and are not stored
  always @(posedge stage_clk[4]) begin
    addr_4            <= addr_3;
    clear_4           <= clear_3;
    write_4           <= write_3;
    weight_4          <= weight_3;
    power_code_4      <= power_code;
    floored_4         <= floored;
    product_i_sum_4   <= g_product[3*PRODUCT_ROWS-6].value_i;
    product_i_carry_4 <= g_product[3*PRODUCT_ROWS-5].value_i[40:4];
    product_q_sum_4   <= g_product[3*PRODUCT_ROWS-6].value_q;
    product_q_carry_4 <= g_product[3*PRODUCT_ROWS-5].value_q[40:4];
    step_shift_4      <= step_shift_3;
  end

  // ===========================================================================
  // Stage 5: weight step, seed times mantissa in carry-save form
  // ===========================================================================

  wire [40:0] product_i = product_i_sum_4 + {product_i_carry_4, 4'b0000};
  wire [40:0] product_q = product_q_sum_4 + {product_q_carry_4, 4'b0000};
  wire [40:0] shifted_i = $signed(product_i) >>> step_shift_4;
  wire [40:0] shifted_q = $signed(product_q) >>> step_shift_4;

  wire [11:0] seed = SEEDS[12*floored_4[10:5] +: 12];

  wire [14:0] mantissa_bits = {2'b00, 1'b1, floored_4[10:0], 1'b0};

  reg [25:0] estimate_row [0:NEWTON_ROWS-1];

  // t = x * T, digits from x
  always @* begin : estimate_rows
    reg [2:0]  code;
    reg [28:0] part;
    reg [25:0] minus;
    reg [25:0] bias;
    integer    digit;

    minus = 26'd0;
    bias  = 26'd0;

    for (digit = 0; digit < 7; digit = digit + 1) begin
      code = booth_code(mantissa_bits[2*digit +: 3], 1'b0);
      part = booth_part(code, {15'd0, 1'b1, seed});

      estimate_row[digit] = ({11'd0, ~part[14], part[13:0]} << (2 * digit)) | minus;

      minus = {25'd0, code[2]} << (2 * digit);
      bias  = bias - ({25'd0, 1'b1} << (2 * digit + 14));
    end

    // The bias is clear below bit 14
    estimate_row[7] = bias | minus;
  end

  // Wallace tree
  generate
    for (node = 0; node < 3*NEWTON_ROWS - 4; node = node + 1) begin : g_estimate
      wire [25:0] value;

      if (node < NEWTON_ROWS) begin : g_row
        assign value = estimate_row[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - NEWTON_ROWS) / 2);
        localparam CARRY = (node - NEWTON_ROWS) % 2;

        wire [25:0] a = g_estimate[FIRST].value;
        wire [25:0] b = g_estimate[FIRST + 1].value;
        wire [25:0] c = g_estimate[FIRST + 2].value;

        assign value = (CARRY != 0) ? ((a & b) | (a & c) | (b & c)) << 1 : a ^ b ^ c;
      end
    end
  endgenerate

  reg [9:0]  addr_5;
  reg        clear_5;
  reg        write_5;
  reg [31:0] weight_5;
  reg [15:0] power_code_5;
  reg [4:0]  recip_exp_5;
  reg [11:0] seed_5;
  reg [25:0] estimate_sum_5;
  reg [21:0] estimate_carry_5;
  reg [17:0] delta_i_5;
  reg [17:0] delta_q_5;

  // Carry bits 0 to 2 and 4 are always zero and are not stored
  always @(posedge stage_clk[5]) begin
    addr_5           <= addr_4;
    clear_5          <= clear_4;
    write_5          <= write_4;
    weight_5         <= weight_4;
    power_code_5     <= power_code_4;
    recip_exp_5      <= floored_4[15:11];
    seed_5           <= seed;
    estimate_sum_5   <= g_estimate[3*NEWTON_ROWS-6].value;
    estimate_carry_5 <= {g_estimate[3*NEWTON_ROWS-5].value[25:5], g_estimate[3*NEWTON_ROWS-5].value[3]};
    delta_i_5        <= clamp18(shifted_i);
    delta_q_5        <= clamp18(shifted_q);
  end

  // ===========================================================================
  // Stage 6: Newton factor, new weight
  // ===========================================================================

  wire [25:0] estimate_carry = {estimate_carry_5[21:1], 1'b0, estimate_carry_5[0], 3'b000};
  wire [25:0] newton_factor  = 26'h2000000 - estimate_sum_5 - estimate_carry;

  wire [18:0] weight_sum_i = {{3{weight_5[15]}}, weight_5[15:0]} + {delta_i_5[17], delta_i_5};
  wire [18:0] weight_sum_q = {{3{weight_5[31]}}, weight_5[31:16]} + {delta_q_5[17], delta_q_5};

  reg [9:0]  addr_6;
  reg        write_6;
  reg [31:0] weight_new_6;
  reg [15:0] power_code_6;
  reg [4:0]  recip_exp_6;
  reg [11:0] seed_6;
  reg [25:0] newton_factor_6;

  // A clear pass writes a zero weight
  always @(posedge stage_clk[6]) begin
    addr_6          <= addr_5;
    write_6         <= write_5;
    weight_new_6    <= clear_5 ? 32'd0 : {saturate16(weight_sum_q), saturate16(weight_sum_i)};
    power_code_6    <= power_code_5;
    recip_exp_6     <= recip_exp_5;
    seed_6          <= seed_5;
    newton_factor_6 <= newton_factor;
  end

  // ===========================================================================
  // Stage 7: refined reciprocal in carry-save form
  // ===========================================================================

  wire [15:0] seed_bits = {2'b00, 1'b1, seed_6, 1'b0};

  reg [39:0] refined_row [0:NEWTON_ROWS-1];

  // T * d, digits from T
  always @* begin : refined_rows
    reg [2:0]  code;
    reg [28:0] part;
    reg [39:0] minus;
    reg [39:0] bias;
    integer    digit;

    minus = 40'd0;
    bias  = 40'd0;

    for (digit = 0; digit < 7; digit = digit + 1) begin
      code = booth_code(seed_bits[2*digit +: 3], 1'b0);
      part = booth_part(code, {2'b00, newton_factor_6});

      refined_row[digit] = ({12'd0, ~part[27], part[26:0]} << (2 * digit)) | minus;

      minus = {39'd0, code[2]} << (2 * digit);
      bias  = bias - ({39'd0, 1'b1} << (2 * digit + 27));
    end

    // The bias is clear below bit 27
    refined_row[7] = bias | minus;
  end

  // Wallace tree
  generate
    for (node = 0; node < 3*NEWTON_ROWS - 4; node = node + 1) begin : g_refined
      wire [39:0] value;

      if (node < NEWTON_ROWS) begin : g_row
        assign value = refined_row[node];
      end else begin : g_compress
        localparam FIRST = 3 * ((node - NEWTON_ROWS) / 2);
        localparam CARRY = (node - NEWTON_ROWS) % 2;

        wire [39:0] a = g_refined[FIRST].value;
        wire [39:0] b = g_refined[FIRST + 1].value;
        wire [39:0] c = g_refined[FIRST + 2].value;

        assign value = (CARRY != 0) ? ((a & b) | (a & c) | (b & c)) << 1 : a ^ b ^ c;
      end
    end
  endgenerate

  reg [9:0]  addr_7;
  reg        write_7;
  reg [31:0] weight_new_7;
  reg [15:0] power_code_7;
  reg [4:0]  recip_exp_7;
  reg [36:0] refined_sum_7;
  reg [35:0] refined_carry_7;

  // Carry bits 0 to 2 and 4 are always zero, so sum bits 0 to 2 never reach
  // the reciprocal and neither is stored.
  always @(posedge stage_clk[7]) begin
    addr_7          <= addr_6;
    write_7         <= write_6;
    weight_new_7    <= weight_new_6;
    power_code_7    <= power_code_6;
    recip_exp_7     <= recip_exp_6;
    refined_sum_7   <= g_refined[3*NEWTON_ROWS-6].value[39:3];
    refined_carry_7 <= {g_refined[3*NEWTON_ROWS-5].value[39:5], g_refined[3*NEWTON_ROWS-5].value[3]};
  end

  // ===========================================================================
  // Stage 8: reciprocal code, output registers
  // ===========================================================================

  // Bits 39 to 3 of the product
  wire [36:0] refined = refined_sum_7 + {refined_carry_7[35:1], 1'b0, refined_carry_7[0]};
  wire [17:0] recip   = refined[36:19];

  // No seed and mantissa pair reaches either bound, but the clamp is part of
  // the number format and stays.
  reg [14:0] recip_clamped;

  always @* begin
    if (recip < 18'h04000)
      recip_clamped = 15'h4000;
    else if (recip > 18'h07FFF)
      recip_clamped = 15'h7FFF;
    else
      recip_clamped = recip[14:0];
  end

  reg [9:0]  addr_8;
  reg        write_8;
  reg [31:0] weight_new_8;
  reg [31:0] norm_new_8;

  always @(posedge stage_clk[8]) begin
    addr_8       <= addr_7;
    write_8      <= write_7;
    weight_new_8 <= weight_new_7;
    norm_new_8   <= {recip_exp_7, recip_clamped[13:3], power_code_7};
  end

  assign out_valid        = valid[8];
  assign out_addr         = addr_8;
  assign out_weight_write = write_8;
  assign out_weight       = weight_new_8;
  assign out_norm         = norm_new_8;

endmodule
