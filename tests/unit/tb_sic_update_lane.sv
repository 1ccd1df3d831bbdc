// =============================================================================
// tb_sic_update_lane.sv -- update lane against the reference model
// =============================================================================

module tb_sic_update_lane;

  import sic_model_pkg::*;

  localparam LATENCY       = 8;
  localparam RANDOM_COUNT  = 2000;
  localparam REPORT_LIMIT  = 10;

  localparam KIND_ADAPTED  = 0;
  localparam KIND_FROZEN   = 1;
  localparam KIND_CLEAR    = 2;

  // ===========================================================================
  // Clock, reset and the lane
  // ===========================================================================

  reg clk = 1'b0;

  always #6.6665 clk = ~clk;

  reg        rst_n      = 1'b0;
  reg        in_valid   = 1'b0;
  reg [1:0]  in_kind    = 2'd0;
  reg [9:0]  in_addr    = 10'd0;
  reg [31:0] in_error   = 32'd0;
  reg [31:0] in_ref     = 32'd0;
  reg [31:0] in_weight  = 32'd0;
  reg [31:0] in_norm    = 32'd0;
  reg [7:0]  in_step    = 8'd0;
  reg [3:0]  smooth     = 4'd4;
  reg [15:0] floor_code = 16'h5000;

  wire        out_valid;
  wire [9:0]  out_addr;
  wire        out_weight_write;
  wire [31:0] out_weight;
  wire [31:0] out_norm;

  sic_update_lane u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_addr          (in_addr),
    .in_error         (in_error),
    .in_ref           (in_ref),
    .in_weight        (in_weight),
    .in_norm          (in_norm),
    .in_step          (in_step),
    .smooth           (smooth),
    .floor_code       (floor_code),
    .out_valid        (out_valid),
    .out_addr         (out_addr),
    .out_weight_write (out_weight_write),
    .out_weight       (out_weight),
    .out_norm         (out_norm)
  );

  // ===========================================================================
  // Stimulus values
  // ===========================================================================

  localparam CORNERS = 8;

  function automatic logic [15:0] corner(input int index);
    case (index)
      0:       return 16'h0000;
      1:       return 16'h0001;
      2:       return 16'hFFFF;
      3:       return 16'h7FFF;
      4:       return 16'h8000;
      5:       return 16'h7FE0;
      6:       return 16'h801F;
      default: return 16'h0020;
    endcase
  endfunction

  // Uniform, of random magnitude, small, or close to full scale
  function automatic logic [15:0] random_value();
    case ($urandom_range(4))
      0:       return 16'($urandom_range(65535));
      1:       return 16'($signed($urandom) >>> (16 + $urandom_range(15)));
      2:       return 16'($signed($urandom_range(64)) - 32);
      3:       return 16'h7FFF - 16'($urandom_range(255));
      default: return 16'h8000 + 16'($urandom_range(255));
    endcase
  endfunction

  // Rounds to a 10-bit value of at most 2
  function automatic logic [15:0] random_small();
    return 16'($signed($urandom_range(320)) - 160);
  endfunction

  function automatic logic [31:0] random_bin();
    return {random_value(), random_value()};
  endfunction

  function automatic logic [10:0] random_mantissa();
    case ($urandom_range(3))
      0:       return 11'h000;
      1:       return 11'h7FF;
      default: return 11'($urandom_range(2047));
    endcase
  endfunction

  function automatic logic [15:0] random_code(input int exponent);
    return {5'(exponent), random_mantissa()};
  endfunction

  function automatic logic [7:0] random_step();
    case ($urandom_range(4))
      0:       return 8'h00;
      1:       return 8'h01;
      2:       return 8'hFF;
      default: return 8'($urandom_range(255));
    endcase
  endfunction

  // ===========================================================================
  // Checking
  // ===========================================================================

  typedef struct {
    longint      cycle;
    int          kind;
    logic [9:0]  addr;
    logic [31:0] error;
    logic [31:0] reference;
    logic [31:0] weight;
    logic [31:0] norm;
    logic [7:0]  step;
    logic [3:0]  smooth;
    logic [15:0] floor_code;
    logic [33:0] dither;
  } entry_t;

  entry_t pending[$];

  // The lane's dither register, stepped once per beat taken
  logic [38:0] dither_state = '1;
  longint cycle      = 0;
  longint sent       = 0;
  longint checked    = 0;
  longint lost       = 0;
  int     mismatches = 0;

  // Coverage of corners, checked at the end
  bit kind_seen[3];
  bit old_exp_seen[32];
  bit recip_exp_seen[32];
  bit power_exp_seen[32];
  bit smooth_seen[16];
  bit step_seen[32];
  int weight_high    = 0;
  int weight_low     = 0;
  int error_rounded  = 0;
  int power_full     = 0;
  int floor_applied  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are sampled in the middle of the cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      if (out_valid) begin
        $display("%0t: out_valid high in reset", $time);
        mismatches++;
      end
    end else if (out_valid) begin
      if (pending.size() == 0) begin
        $display("%0t: unexpected out_valid", $time);
        mismatches++;
      end else begin
        entry_t      entry;
        logic [31:0] weight_new;
        logic [31:0] norm_new;
        logic        write;
        bit          bad;

        entry = pending.pop_front();
        update_bin(entry.kind, entry.error, entry.reference, entry.weight, entry.norm,
                   entry.step, entry.smooth, entry.floor_code, entry.dither, weight_new, norm_new);
        write = entry.kind != KIND_FROZEN;
        checked++;

        bad = entry.cycle + LATENCY != cycle;
        bad |= out_addr !== entry.addr;
        bad |= out_weight_write !== write;
        bad |= write && out_weight !== weight_new;
        bad |= out_norm !== norm_new;
        if (bad) begin
          if (mismatches < REPORT_LIMIT)
            $display("%0t: kind %0d e %h r %h w %h norm %h mu %h s %0d floor %h: got addr %h write %b w %h norm %h in cycle %0d, expected addr %h write %b w %h norm %h in cycle %0d",
                     $time, entry.kind, entry.error, entry.reference, entry.weight, entry.norm,
                     entry.step, entry.smooth, entry.floor_code, out_addr, out_weight_write,
                     out_weight, out_norm, cycle, entry.addr, write, weight_new, norm_new,
                     entry.cycle + LATENCY);
          mismatches++;
        end

        kind_seen[entry.kind] = 1'b1;
        power_exp_seen[norm_new[15:11]] = 1'b1;
        smooth_seen[entry.smooth] = 1'b1;
        if (entry.kind != KIND_CLEAR)
          old_exp_seen[entry.norm[15:11]] = 1'b1;
        if (entry.kind == KIND_ADAPTED) begin
          recip_exp_seen[entry.norm[31:27]] = 1'b1;
          if (weight_new[15:0] == 16'h7FFF || weight_new[31:16] == 16'h7FFF)
            weight_high++;
          if (weight_new[15:0] == 16'h8000 || weight_new[31:16] == 16'h8000)
            weight_low++;
          if ($signed(entry.error[15:0]) >= 32736 || $signed(entry.reference[15:0]) >= 32736)
            error_rounded++;
          if (weight_new != entry.weight && weight_new[15:0] != 16'h7FFF && weight_new[15:0] != 16'h8000
              && weight_new[31:16] != 16'h7FFF && weight_new[31:16] != 16'h8000)
            step_seen[entry.norm[31:27]] = 1'b1;
        end
        if (norm_new[15:0] == 16'hFFFF)
          power_full++;
        if (norm_new[31:27] != norm_new[15:11])
          floor_applied++;
      end
    end else if (pending.size() != 0 && pending[0].cycle + LATENCY <= cycle) begin
      $display("%0t: output missing for the input of cycle %0d", $time, pending[0].cycle);
      mismatches++;
      void'(pending.pop_front());
    end
  end

  // ===========================================================================
  // Driving
  // ===========================================================================

  typedef enum {STEP_BIN, STEP_IDLE, STEP_RESET, STEP_CONFIG} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    entry_t      entry;
  } step_t;

  step_t steps[$];

  // One step per cycle; inputs change just after the edge, as from a register
  always @(posedge clk) begin
    step_t step;

    in_valid  <= 1'b0;
    in_kind   <= 2'bx;
    in_addr   <= 10'bx;
    in_error  <= 32'bx;
    in_ref    <= 32'bx;
    in_weight <= 32'bx;
    in_norm   <= 32'bx;
    in_step   <= 8'bx;
    if (steps.size() != 0) begin
      step = steps.pop_front();
      rst_n <= step.kind != STEP_RESET;
      case (step.kind)
        STEP_RESET: begin
          lost += longint'(pending.size());
          pending.delete();
          dither_state = '1;
        end
        STEP_CONFIG: begin
          smooth     <= step.entry.smooth;
          floor_code <= step.entry.floor_code;
        end
        STEP_BIN: begin
          // A clear pass ignores the stored words, which may be unknown
          if (step.entry.kind == KIND_CLEAR) begin
            step.entry.weight = 32'bx;
            step.entry.norm   = 32'bx;
          end
          in_valid   <= 1'b1;
          in_kind    <= 2'(step.entry.kind);
          in_addr    <= step.entry.addr;
          in_error   <= step.entry.error;
          in_ref     <= step.entry.reference;
          in_weight  <= step.entry.weight;
          in_norm    <= step.entry.norm;
          in_step    <= step.entry.step;
          step.entry.dither     = (step.entry.kind == KIND_CLEAR) ? 34'd0 :
                                  dither_bits(dither_state, smooth, step.entry.norm[15:11]);
          dither_state          = dither_step(dither_state);
          step.entry.cycle      = cycle + 1;
          step.entry.smooth     = smooth;
          step.entry.floor_code = floor_code;
          pending.push_back(step.entry);
          sent++;
        end
        default: ;
      endcase
    end
  end

  function automatic void add_steps(input step_kind_t kind, input int count);
    step_t step;

    step.kind = kind;
    repeat (count) steps.push_back(step);
  endfunction

  // Random gaps between bins
  function automatic void add_bin(input int kind, input logic [31:0] error,
                                  input logic [31:0] reference, input logic [31:0] weight,
                                  input logic [31:0] norm, input logic [7:0] step_size);
    step_t step;

    if ($urandom_range(3) == 0)
      add_steps(STEP_IDLE, $urandom_range(3));
    step.kind            = STEP_BIN;
    step.entry.kind      = kind;
    step.entry.addr      = 10'($urandom);
    step.entry.error     = error;
    step.entry.reference = reference;
    step.entry.weight    = weight;
    step.entry.norm      = norm;
    step.entry.step      = step_size;
    steps.push_back(step);
  endfunction

  function automatic void add_random_bin(input int kind, input int old_exp, input int recip_exp);
    add_bin(kind, random_bin(), random_bin(), random_bin(),
            {random_code(recip_exp), random_code(old_exp)}, random_step());
  endfunction

  // Smoothing and floor change only while the lane is empty
  function automatic void add_config(input logic [3:0] smooth_value, input logic [15:0] floor_value);
    step_t step;

    add_steps(STEP_IDLE, LATENCY + 1);
    step.kind             = STEP_CONFIG;
    step.entry.smooth     = smooth_value;
    step.entry.floor_code = floor_value;
    steps.push_back(step);
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  localparam FLOORS = 6;

  logic [15:0] floors[FLOORS] = '{16'h0000, 16'h3FFF, 16'h4000, 16'h5000, 16'h8123, 16'hFFFF};

  initial begin
    add_steps(STEP_RESET, 3);
    add_steps(STEP_IDLE, 2);

    // Every kind with every stored power and reciprocal exponent
    for (int index = 0; index < 3 * 32 * 32 * 4; index++)
      add_random_bin(index % 3, index / 3 % 32, index / 96 % 32);

    // Steps small enough to stay clear of saturation, at every reciprocal
    // exponent
    for (int index = 0; index < 32 * 64; index++)
      add_bin(KIND_ADAPTED, {random_small(), random_small()}, {random_small(), random_small()},
              {16'($signed($urandom_range(32768)) - 16384), 16'($signed($urandom_range(32768)) - 16384)},
              {random_code(index % 32), random_code($urandom_range(31))}, 8'($urandom_range(1, 3)));

    // Every smoothing shift against a range of floors
    for (int index = 0; index < 16 * FLOORS; index++) begin
      add_config(4'(index % 16), floors[index / 16]);
      for (int count = 0; count < RANDOM_COUNT; count++)
        add_random_bin($urandom_range(2), $urandom_range(31), $urandom_range(31));
    end

    // Corner errors and references at full step with no reciprocal shift,
    // which drives the weight into saturation
    add_config(4'd0, 16'h4000);
    for (int index = 0; index < CORNERS ** 4; index++)
      add_bin(index % 2 == 0 ? KIND_ADAPTED : KIND_CLEAR,
              {corner(index / 8 % 8), corner(index % 8)},
              {corner(index / 512 % 8), corner(index / 64 % 8)},
              {corner($urandom_range(7)), corner($urandom_range(7))},
              {5'($urandom_range(7)), random_mantissa(), random_code($urandom_range(31))},
              8'hFF);

    // Full-scale reference power (2^31) in every kind
    for (int kind = 0; kind < 3; kind++)
      add_bin(kind, random_bin(), 32'h8000_8000, random_bin(), {random_code(9), random_code(31)}, 8'h10);

    // Reset with bins in flight, which are lost
    add_config(4'd4, 16'h5000);
    for (int count = 0; count < 20; count++)
      add_random_bin($urandom_range(2), $urandom_range(31), $urandom_range(31));
    add_steps(STEP_RESET, 4);
    for (int count = 0; count < 1000; count++)
      add_random_bin($urandom_range(2), $urandom_range(31), $urandom_range(31));
    add_steps(STEP_IDLE, LATENCY + 2);

    wait (steps.size() == 0);
    @(posedge clk);

    if (pending.size() != 0) begin
      $display("%0d bins never came out", pending.size());
      mismatches++;
    end
    if (checked + lost != sent) begin
      $display("%0d bins sent, %0d checked, %0d lost in reset", sent, checked, lost);
      mismatches++;
    end
    if (lost == 0) begin
      $display("no bin was in flight at the reset");
      mismatches++;
    end

    // Corners that must have been reached
    for (int index = 0; index < 32; index++) begin
      if (index < 3 && !kind_seen[index]) begin
        $display("kind %0d not covered", index);
        mismatches++;
      end
      if (index < 16 && !smooth_seen[index]) begin
        $display("smoothing shift %0d not covered", index);
        mismatches++;
      end
      if (!old_exp_seen[index] || !recip_exp_seen[index] || !power_exp_seen[index] || !step_seen[index]) begin
        $display("exponent %0d not covered (stored power %b, reciprocal %b, new power %b, unsaturated step %b)",
                 index, old_exp_seen[index], recip_exp_seen[index], power_exp_seen[index], step_seen[index]);
        mismatches++;
      end
    end
    if (weight_high == 0 || weight_low == 0 || error_rounded == 0 || power_full == 0 || floor_applied == 0) begin
      $display("corner not covered: weight high %0d, low %0d, rounding limit %0d, full power %0d, floor %0d",
               weight_high, weight_low, error_rounded, power_full, floor_applied);
      mismatches++;
    end

    $display("%0d bins checked, %0d lost in reset, %0d mismatches", checked, lost, mismatches);
    $display("weights saturated high %0d, low %0d; power code FFFF %0d; floor applied %0d",
             weight_high, weight_low, power_full, floor_applied);
    if (mismatches == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "update lane mismatches");
    end
  end

endmodule
