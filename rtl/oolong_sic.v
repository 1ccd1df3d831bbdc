// =============================================================================
// oolong_sic.v -- Oolong-SIC upstream ingress canceller top
// =============================================================================

module oolong_sic #(
  parameter UPDATE_LANES = 1
) (
  input         clk,
  input         reg_clk,
  input         rst_n,
  input         reg_rst_n,

  input  [63:0] s_axis_main_tdata,
  input  [11:0] s_axis_main_tuser,
  input         s_axis_main_tvalid,
  output        s_axis_main_tready,

  input  [63:0] s_axis_ref_tdata,
  input  [11:0] s_axis_ref_tuser,
  input         s_axis_ref_tvalid,
  output        s_axis_ref_tready,

  output [63:0] m_axis_out_tdata,
  output [11:0] m_axis_out_tuser,
  output        m_axis_out_tvalid,
  input         m_axis_out_tready,

  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // Pass kinds, as coded for the update lanes
  localparam [1:0] KIND_ADAPTED = 2'd0;
  localparam [1:0] KIND_FROZEN  = 2'd1;
  localparam [1:0] KIND_CLEAR   = 2'd2;

  localparam LANE_WIDTH = 32 * UPDATE_LANES;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  wire core_rst_n;

  sic_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ===========================================================================
  // Register bridge
  // ===========================================================================

  wire [3:0]  smooth;
  wire [15:0] timeout;
  wire [15:0] floor_code;
  wire        event_main_error;
  wire        event_ref_error;
  wire        event_timeout;
  wire        event_ref_drop;
  wire        locked;
  wire        symbol_start;
  wire        band_write;
  wire [4:0]  band_select;
  wire [15:0] band_wdata;
  wire [4:0]  band_read_select;
  wire [15:0] band_rdata;
  wire        clear_write;
  wire [31:0] clear_wdata;
  wire [31:0] marks;
  wire        readback_start;
  wire [10:0] readback_bin;
  wire        readback_select;
  wire        readback_done;
  wire [31:0] readback_data;

  sic_reg_bridge #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n_raw        (rst_n),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .smooth           (smooth),
    .timeout          (timeout),
    .floor_code       (floor_code),
    .event_main_error (event_main_error),
    .event_ref_error  (event_ref_error),
    .event_timeout    (event_timeout),
    .event_ref_drop   (event_ref_drop),
    .locked           (locked),
    .symbol_start     (symbol_start),
    .band_write       (band_write),
    .band_select      (band_select),
    .band_wdata       (band_wdata),
    .band_read_select (band_read_select),
    .band_rdata       (band_rdata),
    .clear_write      (clear_write),
    .clear_wdata      (clear_wdata),
    .marks            (marks),
    .readback_start   (readback_start),
    .readback_bin     (readback_bin),
    .readback_select  (readback_select),
    .readback_done    (readback_done),
    .readback_data    (readback_data)
  );

  // ===========================================================================
  // Port alignment
  // ===========================================================================

  wire        weight_read;
  wire [9:0]  weight_read_addr;
  wire [31:0] weight_even;
  wire [31:0] weight_odd;
  wire        pipeline_busy;
  wire        beat_valid;
  wire        beat_start;
  wire        beat_matched;
  wire [9:0]  beat_addr;
  wire        beat_keep;
  wire        match_valid;
  wire [63:0] match_main;
  wire [63:0] match_ref;
  wire [63:0] match_weight;
  wire        error_even_valid;
  wire        error_odd_valid;
  wire [31:0] error_even;
  wire [31:0] error_odd;

  sic_port_align u_align (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_main_tdata  (s_axis_main_tdata),
    .s_axis_main_tuser  (s_axis_main_tuser),
    .s_axis_main_tvalid (s_axis_main_tvalid),
    .s_axis_main_tready (s_axis_main_tready),
    .s_axis_ref_tdata   (s_axis_ref_tdata),
    .s_axis_ref_tuser   (s_axis_ref_tuser),
    .s_axis_ref_tvalid  (s_axis_ref_tvalid),
    .s_axis_ref_tready  (s_axis_ref_tready),
    .m_axis_out_tdata   (m_axis_out_tdata),
    .m_axis_out_tuser   (m_axis_out_tuser),
    .m_axis_out_tvalid  (m_axis_out_tvalid),
    .m_axis_out_tready  (m_axis_out_tready),
    .timeout            (timeout),
    .weight_read        (weight_read),
    .weight_read_addr   (weight_read_addr),
    .weight_even        (weight_even),
    .weight_odd         (weight_odd),
    .pipeline_busy      (pipeline_busy),
    .readback_start     (readback_start),
    .beat_valid         (beat_valid),
    .beat_start         (beat_start),
    .beat_matched       (beat_matched),
    .beat_addr          (beat_addr),
    .beat_keep          (beat_keep),
    .match_valid        (match_valid),
    .match_main         (match_main),
    .match_ref          (match_ref),
    .match_weight       (match_weight),
    .error_valid        (error_even_valid),
    .error_even         (error_even),
    .error_odd          (error_odd),
    .event_main_error   (event_main_error),
    .event_ref_error    (event_ref_error),
    .event_timeout      (event_timeout),
    .event_ref_drop     (event_ref_drop),
    .symbol_start       (symbol_start),
    .locked             (locked)
  );

  // ===========================================================================
  // Band control and symbol parity
  // ===========================================================================

  wire       beat_enable;
  wire       beat_freeze;
  wire       beat_clear;
  wire [7:0] beat_step;
  reg        symbol_parity;

  // Parity of the beat at the matcher, after its own start of symbol
  wire beat_parity = symbol_parity ^ beat_start;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      symbol_parity <= 1'b1;
    else if (beat_start)
      symbol_parity <= ~symbol_parity;
  end

  sic_band_control #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_bands (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .band_write       (band_write),
    .band_select      (band_select),
    .band_wdata       (band_wdata),
    .band_read_select (band_read_select),
    .band_rdata       (band_rdata),
    .clear_write      (clear_write),
    .clear_wdata      (clear_wdata),
    .marks            (marks),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_addr        (beat_addr),
    .beat_matched     (beat_matched),
    .beat_parity      (beat_parity),
    .beat_enable      (beat_enable),
    .beat_freeze      (beat_freeze),
    .beat_clear       (beat_clear),
    .beat_step        (beat_step)
  );

  // ===========================================================================
  // Pass kind at the matcher
  // ===========================================================================

  // Every pass kind but disabled is taken by the update lanes
  wire       beat_update = beat_matched && beat_enable;
  wire [1:0] beat_kind   = beat_clear ? KIND_CLEAR : (beat_freeze ? KIND_FROZEN : KIND_ADAPTED);

  assign beat_keep = beat_update && !beat_clear;

  // ===========================================================================
  // Control stage 2, beside the match register
  // ===========================================================================

  reg        stage2_valid;
  reg        stage2_take;
  reg  [1:0] stage2_kind;
  reg  [7:0] stage2_step;
  reg  [9:0] stage2_addr;
  wire       stage2_clk;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= beat_valid;
  end

  sic_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_take   <= beat_update;
    stage2_kind   <= beat_kind;
    stage2_step   <= beat_step;
    stage2_addr   <= beat_addr;
  end

  wire stage2_update = stage2_valid && stage2_take;

  // ===========================================================================
  // Cancel lanes
  // ===========================================================================

  sic_cancel_lane u_cancel_even (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (match_valid),
    .in_main   (match_main[31:0]),
    .in_ref    (match_ref[31:0]),
    .in_weight (match_weight[31:0]),
    .out_valid (error_even_valid),
    .out_error (error_even)
  );

  sic_cancel_lane u_cancel_odd (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (match_valid),
    .in_main   (match_main[63:32]),
    .in_ref    (match_ref[63:32]),
    .in_weight (match_weight[63:32]),
    .out_valid (error_odd_valid),
    .out_error (error_odd)
  );

  // ===========================================================================
  // Bin selection
  // ===========================================================================

  wire [LANE_WIDTH-1:0] lane_ref;
  wire [LANE_WIDTH-1:0] lane_weight;
  wire [LANE_WIDTH-1:0] lane_error;
  wire [LANE_WIDTH-1:0] lane_norm;
  wire                  lane_odd;
  wire [31:0]           norm_even;
  wire [31:0]           norm_odd;

  // With one lane the symbol parity picks the bin. The pipeline after the
  // matcher never stalls, so a free-running shift keeps the parity beside
  // its beat: bit 0 is stage 2, bit 2 stage 4 and bit 10 the lane output.
  generate
    if (UPDATE_LANES == 1) begin : g_bin_one
      reg [10:0] bin_parity;

      always @(posedge clk)
        bin_parity <= {bin_parity[9:0], beat_parity};

      assign lane_ref    = bin_parity[0] ? match_ref[63:32] : match_ref[31:0];
      assign lane_weight = bin_parity[0] ? match_weight[63:32] : match_weight[31:0];
      assign lane_error  = bin_parity[2] ? error_odd : error_even;
      assign lane_norm   = bin_parity[2] ? norm_odd : norm_even;
      assign lane_odd    = bin_parity[10];
    end else begin : g_bin_two
      assign lane_ref    = match_ref;
      assign lane_weight = match_weight;
      assign lane_error  = {error_odd, error_even};
      assign lane_norm   = {norm_odd, norm_even};
      assign lane_odd    = 1'b0;
    end
  endgenerate

  // ===========================================================================
  // Update stages 3 and 4, beside the cancel lanes
  // ===========================================================================

  reg                   stage3_valid;
  reg                   stage4_valid;
  reg  [1:0]            stage3_kind;
  reg  [1:0]            stage4_kind;
  reg  [7:0]            stage3_step;
  reg  [7:0]            stage4_step;
  reg  [9:0]            stage3_addr;
  reg  [9:0]            stage4_addr;
  reg  [LANE_WIDTH-1:0] stage3_ref;
  reg  [LANE_WIDTH-1:0] stage4_ref;
  reg  [LANE_WIDTH-1:0] stage3_weight;
  reg  [LANE_WIDTH-1:0] stage4_weight;
  wire                  stage3_clk;
  wire                  stage4_clk;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_update;
      stage4_valid <= stage3_valid;
    end
  end

  sic_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_update),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  sic_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always @(posedge stage3_clk) begin
    stage3_kind   <= stage2_kind;
    stage3_step   <= stage2_step;
    stage3_addr   <= stage2_addr;
    stage3_ref    <= lane_ref;
    stage3_weight <= lane_weight;
  end

  always @(posedge stage4_clk) begin
    stage4_kind   <= stage3_kind;
    stage4_step   <= stage3_step;
    stage4_addr   <= stage3_addr;
    stage4_ref    <= stage3_ref;
    stage4_weight <= stage3_weight;
  end

  // ===========================================================================
  // Update lanes
  // ===========================================================================

  wire [UPDATE_LANES-1:0]    lane_out_valid;
  wire [10*UPDATE_LANES-1:0] lane_out_addr;
  wire [UPDATE_LANES-1:0]    lane_out_weight_write;
  wire [LANE_WIDTH-1:0]      lane_out_weight;
  wire [LANE_WIDTH-1:0]      lane_out_norm;

  sic_update_lane u_update [UPDATE_LANES-1:0] (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         ({UPDATE_LANES{stage4_valid}}),
    .in_kind          (stage4_kind),
    .in_addr          (stage4_addr),
    .in_error         (lane_error),
    .in_ref           (stage4_ref),
    .in_weight        (stage4_weight),
    .in_norm          (lane_norm),
    .in_step          (stage4_step),
    .smooth           (smooth),
    .floor_code       (floor_code),
    .out_valid        (lane_out_valid),
    .out_addr         (lane_out_addr),
    .out_weight_write (lane_out_weight_write),
    .out_weight       (lane_out_weight),
    .out_norm         (lane_out_norm)
  );

  // Beats in the update lanes and the bank write registers
  reg [8:0] update_busy;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      update_busy <= 9'd0;
    else
      update_busy <= {update_busy[7:0], stage4_valid};
  end

  // ===========================================================================
  // Write path to the banks
  // ===========================================================================

  wire        write_even;
  wire [9:0]  write_even_addr;
  wire        write_even_weight;
  wire [31:0] write_even_weight_data;
  wire [31:0] write_even_norm_data;
  wire        write_odd;
  wire [9:0]  write_odd_addr;
  wire        write_odd_weight;
  wire [31:0] write_odd_weight_data;
  wire [31:0] write_odd_norm_data;

  generate
    if (UPDATE_LANES == 1) begin : g_write_one
      assign write_even             = lane_out_valid[0] && !lane_odd;
      assign write_odd              = lane_out_valid[0] && lane_odd;
      assign write_even_addr        = lane_out_addr;
      assign write_odd_addr         = lane_out_addr;
      assign write_even_weight      = lane_out_weight_write[0];
      assign write_odd_weight       = lane_out_weight_write[0];
      assign write_even_weight_data = lane_out_weight;
      assign write_odd_weight_data  = lane_out_weight;
      assign write_even_norm_data   = lane_out_norm;
      assign write_odd_norm_data    = lane_out_norm;
    end else begin : g_write_two
      assign write_even             = lane_out_valid[0];
      assign write_odd              = lane_out_valid[1];
      assign write_even_addr        = lane_out_addr[9:0];
      assign write_odd_addr         = lane_out_addr[19:10];
      assign write_even_weight      = lane_out_weight_write[0];
      assign write_odd_weight       = lane_out_weight_write[1];
      assign write_even_weight_data = lane_out_weight[31:0];
      assign write_odd_weight_data  = lane_out_weight[63:32];
      assign write_even_norm_data   = lane_out_norm[31:0];
      assign write_odd_norm_data    = lane_out_norm[63:32];
    end
  endgenerate

  // The short-symbol hold waits for every write of the earlier symbol
  assign pipeline_busy = stage2_update || stage3_valid || stage4_valid || update_busy != 9'd0;

  // ===========================================================================
  // State banks
  // ===========================================================================

  sic_state_banks u_banks (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .weight_read            (weight_read),
    .weight_read_addr       (weight_read_addr),
    .weight_even            (weight_even),
    .weight_odd             (weight_odd),
    .norm_read              (stage2_update),
    .norm_read_addr         (stage2_addr),
    .norm_even              (norm_even),
    .norm_odd               (norm_odd),
    .write_even             (write_even),
    .write_even_addr        (write_even_addr),
    .write_even_weight      (write_even_weight),
    .write_even_weight_data (write_even_weight_data),
    .write_even_norm_data   (write_even_norm_data),
    .write_odd              (write_odd),
    .write_odd_addr         (write_odd_addr),
    .write_odd_weight       (write_odd_weight),
    .write_odd_weight_data  (write_odd_weight_data),
    .write_odd_norm_data    (write_odd_norm_data),
    .readback_start         (readback_start),
    .readback_bin           (readback_bin),
    .readback_select        (readback_select),
    .readback_done          (readback_done),
    .readback_data          (readback_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (error_even_valid == error_odd_valid);
      assert (lane_out_valid == {UPDATE_LANES{update_busy[7]}});
    end
  end

endmodule
