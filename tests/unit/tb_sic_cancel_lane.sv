// =============================================================================
// tb_sic_cancel_lane.sv -- cancel lane against the reference model
// =============================================================================

module tb_sic_cancel_lane;

  import sic_model_pkg::*;

  localparam LATENCY       = 2;
  localparam RANDOM_COUNT  = 200000;
  localparam REPORT_LIMIT  = 10;

  // ===========================================================================
  // Clock, reset and the lane
  // ===========================================================================

  reg clk = 1'b0;

  always #6.6665 clk = ~clk;

  reg        rst_n     = 1'b0;
  reg        in_valid  = 1'b0;
  reg [31:0] in_main   = 32'd0;
  reg [31:0] in_ref    = 32'd0;
  reg [31:0] in_weight = 32'd0;

  wire        out_valid;
  wire [31:0] out_error;

  sic_cancel_lane u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_main   (in_main),
    .in_ref    (in_ref),
    .in_weight (in_weight),
    .out_valid (out_valid),
    .out_error (out_error)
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
      5:       return 16'h8001;
      6:       return 16'h4000;
      default: return 16'hC000;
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

  // ===========================================================================
  // Checking
  // ===========================================================================

  typedef struct {
    longint      cycle;
    logic [31:0] main;
    logic [31:0] reference;
    logic [31:0] weight;
  } entry_t;

  entry_t pending[$];
  longint cycle      = 0;
  longint sent       = 0;
  longint checked    = 0;
  longint lost       = 0;
  int     mismatches = 0;
  int     saturated  = 0;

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
        logic [31:0] expected;

        entry    = pending.pop_front();
        expected = cancel_bin(entry.main, entry.reference, entry.weight);
        checked++;
        if (entry.cycle + LATENCY != cycle || out_error !== expected) begin
          if (mismatches < REPORT_LIMIT)
            $display("%0t: x %h r %h w %h: got %h in cycle %0d, expected %h in cycle %0d",
                     $time, entry.main, entry.reference, entry.weight, out_error, cycle,
                     expected, entry.cycle + LATENCY);
          mismatches++;
        end
        if (expected[15:0] == 16'h7FFF || expected[15:0] == 16'h8000)
          saturated++;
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

  typedef enum {STEP_BIN, STEP_IDLE, STEP_RESET} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    logic [31:0] main;
    logic [31:0] reference;
    logic [31:0] weight;
  } step_t;

  step_t steps[$];

  // One step per cycle; inputs change just after the edge, as from a register
  always @(posedge clk) begin
    step_t step;

    in_valid  <= 1'b0;
    in_main   <= 32'bx;
    in_ref    <= 32'bx;
    in_weight <= 32'bx;
    if (steps.size() != 0) begin
      step = steps.pop_front();
      rst_n <= step.kind != STEP_RESET;
      if (step.kind == STEP_RESET) begin
        lost += longint'(pending.size());
        pending.delete();
      end else if (step.kind == STEP_BIN) begin
        entry_t entry;

        in_valid        <= 1'b1;
        in_main         <= step.main;
        in_ref          <= step.reference;
        in_weight       <= step.weight;
        entry.cycle     = cycle + 1;
        entry.main      = step.main;
        entry.reference = step.reference;
        entry.weight    = step.weight;
        pending.push_back(entry);
        sent++;
      end
    end
  end

  // Random gaps between bins
  function automatic void add_bin(input logic [31:0] main, input logic [31:0] reference,
                                  input logic [31:0] weight);
    step_t step;

    while ($urandom_range(3) == 0) begin
      step.kind = STEP_IDLE;
      steps.push_back(step);
    end
    step.kind      = STEP_BIN;
    step.main      = main;
    step.reference = reference;
    step.weight    = weight;
    steps.push_back(step);
  endfunction

  function automatic void add_steps(input step_kind_t kind, input int count);
    step_t step;

    step.kind = kind;
    repeat (count) steps.push_back(step);
  endfunction

  function automatic logic [31:0] random_bin();
    return {random_value(), random_value()};
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    add_steps(STEP_RESET, 3);
    add_steps(STEP_IDLE, 2);

    // Every combination of corner values, one base-8 digit per component
    for (int index = 0; index < CORNERS ** 6; index++)
      add_bin({corner(index / 8 % 8), corner(index % 8)},
              {corner(index / 512 % 8), corner(index / 64 % 8)},
              {corner(index / 32768 % 8), corner(index / 4096 % 8)});

    // Passed bins (zero weight) and random bins
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      if (count % 8 == 0)
        add_bin(random_bin(), random_bin(), 32'd0);
      else
        add_bin(random_bin(), random_bin(), random_bin());
    end

    // Reset with bins in flight, which are lost
    add_bin(32'h7FFF_8000, 32'h8000_8000, 32'h8000_7FFF);
    add_bin(32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_F0F0);
    add_steps(STEP_RESET, 4);
    for (int count = 0; count < 1000; count++)
      add_bin(random_bin(), random_bin(), random_bin());
    add_steps(STEP_IDLE, LATENCY + 2);

    wait (steps.size() == 0);
    @(posedge clk);

    if (pending.size() != 0) begin
      $display("%0d bins never came out", pending.size());
      mismatches++;
    end
    if (saturated == 0) begin
      $display("no saturated output was produced");
      mismatches++;
    end
    if (checked + lost != sent) begin
      $display("%0d bins sent, %0d checked, %0d lost in reset", sent, checked, lost);
      mismatches++;
    end

    $display("%0d bins checked, %0d lost in reset, %0d saturated components, %0d mismatches",
             checked, lost, saturated, mismatches);
    if (mismatches == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "cancel lane mismatches");
    end
  end

endmodule
