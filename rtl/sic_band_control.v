// =============================================================================
// sic_band_control.v -- band settings and clear marks
// =============================================================================

module sic_band_control #(
  parameter UPDATE_LANES = 2
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         band_write,
  input  [4:0]  band_select,
  input  [15:0] band_wdata,
  input  [4:0]  band_read_select,
  output [15:0] band_rdata,
  input         clear_write,
  input  [31:0] clear_wdata,
  output [31:0] marks,
  input         beat_valid,
  input         beat_start,
  input  [9:0]  beat_addr,
  input         beat_matched,
  input         beat_parity,
  output        beat_enable,
  output        beat_freeze,
  output        beat_clear,
  output [7:0]  beat_step
);

  // Each band holds {step[7:0], freeze, enable}
  localparam [9:0] BAND_RESET = {8'h10, 1'b0, 1'b1};

  // Covers the update pipeline from the matcher to the port 0 write
  localparam [4:0] DRAIN_CYCLES = 5'd24;

  wire       symbol_start = beat_valid & beat_start;
  wire [4:0] beat_band    = beat_addr[9:5];

  // ===========================================================================
  // Shadow copies
  // ===========================================================================

  // The gates also open during reset. A two-state simulator sees no reset
  // edge when the synchronized reset starts low, and the clock edge then
  // does the reset.

  wire [319:0] shadow;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : band
      reg [9:0] shadow_q;
      wire      gated_clk;

      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    ((band_write & (band_select == n)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          shadow_q <= BAND_RESET;
        else
          shadow_q <= {band_wdata[15:8], band_wdata[1:0]};
      end

      assign shadow[10*n +: 10] = shadow_q;
    end
  endgenerate

  wire [9:0] shadow_read = shadow[10*band_read_select +: 10];

  assign band_rdata = {shadow_read[9:2], 6'b000000, shadow_read[1:0]};

  // ===========================================================================
  // Active copies
  // ===========================================================================

  reg [319:0] active;
  wire        active_clk;

  sic_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (symbol_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n)
      active <= {32{BAND_RESET}};
    else
      active <= shadow;
  end

  // A start of symbol always carries index 0, so it takes band 0's shadow
  wire [9:0] beat_settings = symbol_start ? shadow[9:0] : active[10*beat_band +: 10];

  assign beat_enable = beat_settings[0];
  assign beat_freeze = beat_settings[1];
  assign beat_step   = beat_settings[9:2];

  always @(posedge clk) begin
    if (rst_n && symbol_start)
      assert (beat_addr == 10'd0);
  end

  // ===========================================================================
  // Clear marks
  // ===========================================================================

  reg  [31:0] pending_mark;
  reg  [31:0] active_mark;
  wire [31:0] beat_band_bit = 32'd1 << beat_band;
  wire [31:0] mark_drop;
  wire        mark_clk;

  assign beat_clear = symbol_start ? (active_mark[0] | pending_mark[0]) : active_mark[beat_band];

  always @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n)
      pending_mark <= 32'd0;
    else if (symbol_start)
      pending_mark <= clear_write ? clear_wdata : 32'd0;
    else if (clear_write)
      pending_mark <= pending_mark | clear_wdata;
  end

  always @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n)
      active_mark <= 32'hFFFFFFFF;
    else if (symbol_start)
      active_mark <= active_mark | pending_mark;
    else
      active_mark <= active_mark & ~mark_drop;
  end

  // ===========================================================================
  // Complete pass tracking
  // ===========================================================================

  // A pass is complete when the 32 beats of a band leave the matcher in
  // order within one symbol, every one matched with the band enabled.
  reg        pass_good;
  reg  [9:0] pass_addr;
  wire       beat_good = beat_matched & beat_enable;
  wire       beat_next = pass_good & ~symbol_start & (beat_addr == pass_addr + 10'd1);
  wire       pass_continues = (beat_addr[4:0] == 5'd0) ? beat_good : (beat_next & beat_good);
  wire       pass_complete = beat_valid & pass_continues & (beat_addr[4:0] == 5'd31);
  wire       pass_cleared = pass_complete & active_mark[beat_band];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_good <= 1'b0;
      pass_addr <= 10'd0;
    end else if (beat_valid) begin
      pass_good <= pass_continues;
      pass_addr <= beat_addr;
    end
  end

  generate
    if (UPDATE_LANES == 1) begin : one_lane
      // One lane clears the even bins in even symbols and the odd bins in odd
      // symbols, so the mark needs a complete pass of each parity.
      reg [31:0] even_done;
      reg [31:0] odd_done;

      // A pending mark that becomes active starts both parities again.
      wire [31:0] cleared_bit = pass_cleared ? beat_band_bit : 32'd0;
      wire [31:0] other_done  = beat_parity ? even_done : odd_done;
      wire [31:0] restart     = symbol_start ? pending_mark : 32'd0;

      assign mark_drop = cleared_bit & other_done;

      always @(posedge mark_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_done <= 32'd0;
          odd_done  <= 32'd0;
        end else begin
          even_done <= (even_done | (beat_parity ? 32'd0 : cleared_bit)) & ~mark_drop & ~restart;
          odd_done  <= (odd_done | (beat_parity ? cleared_bit : 32'd0)) & ~mark_drop & ~restart;
        end
      end
    end else begin : two_lanes
      assign mark_drop = pass_cleared ? beat_band_bit : 32'd0;
    end
  endgenerate

  // ===========================================================================
  // Draining band
  // ===========================================================================

  // Passes of two bands end at least 32 beats apart, so one drain slot is enough
  reg [4:0] drain_band;
  reg [4:0] drain_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_band  <= 5'd0;
      drain_count <= 5'd0;
    end else if (|mark_drop) begin
      drain_band  <= beat_band;
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && |mark_drop)
      assert (drain_count == 5'd0);
  end

  wire [31:0] drain_mark = (drain_count != 5'd0) ? (32'd1 << drain_band) : 32'd0;

  // ===========================================================================
  // Mark clock gate
  // ===========================================================================

  // The marks and done bits change only at a start of symbol, a clear write
  // or the last beat of a complete pass.
  sic_clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (symbol_start | clear_write | pass_complete | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mark_clk)
  );

  assign marks = pending_mark | active_mark | drain_mark;

endmodule
