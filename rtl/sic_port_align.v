// =============================================================================
// sic_port_align.v -- stream inputs, matcher and output buffer
// =============================================================================

module sic_port_align (
  input         clk,
  input         rst_n,
  input         scan_en,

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

  input  [15:0] timeout,

  output        weight_read,
  output [9:0]  weight_read_addr,
  input  [31:0] weight_even,
  input  [31:0] weight_odd,

  input         pipeline_busy,
  input         readback_start,

  output        beat_valid,
  output        beat_start,
  output        beat_matched,
  output [9:0]  beat_addr,
  input         beat_keep,

  output        match_valid,
  output [63:0] match_main,
  output [63:0] match_ref,
  output [63:0] match_weight,

  input         error_valid,
  input  [31:0] error_even,
  input  [31:0] error_odd,

  output        event_main_error,
  output        event_ref_error,
  output        event_timeout,
  output        event_ref_drop,
  output        symbol_start,
  output        locked
);

  // Beat classes from the stream checkers
  localparam [1:0] CLASS_START  = 2'd1;
  localparam [1:0] CLASS_NEXT   = 2'd2;
  localparam [1:0] CLASS_ERROR  = 2'd3;

  // Output buffer: head register and four stored beats. Five credits cover
  // the round trip from the matcher to the registered transfer at full rate.
  localparam [2:0] OUTPUT_CREDITS = 3'd5;

  // ===========================================================================
  // Main input
  // ===========================================================================

  wire [75:0] main_edge_beat;
  wire        main_edge_valid;
  wire        main_take;
  wire [1:0]  main_class;
  wire        main_fifo_valid;
  wire        main_fifo_full;

  sic_edge_skid #(
    .WIDTH (76)
  ) u_main_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({s_axis_main_tuser, s_axis_main_tdata}),
    .in_valid  (s_axis_main_tvalid),
    .in_ready  (s_axis_main_tready),
    .out_data  (main_edge_beat),
    .out_valid (main_edge_valid),
    .out_take  (main_take)
  );

  wire [11:0] main_edge_user = main_edge_beat[75:64];

  sic_stream_checker u_main_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_take  (main_take),
    .beat_user  (main_edge_user),
    .beat_class (main_class)
  );

  // Short-symbol hold
  reg  symbol_long;
  wire edge_start = main_edge_user[11] && main_edge_user[10:0] == 11'd0;
  wire main_hold  = edge_start && !symbol_long && (main_fifo_valid || pipeline_busy);

  assign main_take = main_edge_valid && !main_fifo_full && !main_hold;

  // Only beats in sequence are read, so no read can overtake a pending write
  // after a sequence error.
  wire main_readable = main_class == CLASS_START || main_class == CLASS_NEXT;

  assign weight_read      = main_take && main_readable;
  assign weight_read_addr = main_edge_user[10:1];

  // A symbol is long once its 64th beat (index 126) has been read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      symbol_long <= 1'b0;
    else if (main_take && main_class == CLASS_START)
      symbol_long <= 1'b0;
    else if (main_take && main_class == CLASS_NEXT && main_edge_user[10:1] >= 10'd63)
      symbol_long <= 1'b1;
  end

  // ===========================================================================
  // Main FIFO and weight store
  // ===========================================================================

  wire        main_go;
  wire [80:0] main_head;
  wire        main_head_load;
  wire [80:0] main_load_data;
  reg  [2:0]  main_tag;

  // Each beat carries a tag that selects its entry in the weight store. The
  // FIFO holds eight beats, so no two beats in it share a tag.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      main_tag <= 3'd0;
    else if (main_take)
      main_tag <= main_tag + 3'd1;
  end

  sic_beat_fifo #(
    .WIDTH   (81),
    .STORE   (7),
    .POINTER (3)
  ) u_main_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (main_take),
    .push_data  ({main_tag, main_class, main_edge_beat}),
    .pop        (main_go),
    .head_valid (main_fifo_valid),
    .head_data  (main_head),
    .head_load  (main_head_load),
    .load_data  (main_load_data),
    .full       (main_fifo_full)
  );

  // Weight read in flight, by tag
  reg        read1_valid;
  reg        read2_valid;
  reg  [2:0] read1_tag;
  reg  [2:0] read2_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read1_tag   <= 3'd0;
      read2_tag   <= 3'd0;
    end else begin
      read1_valid <= weight_read;
      read2_valid <= read1_valid;
      read1_tag   <= main_tag;
      read2_tag   <= read1_tag;
    end
  end

  // Read data is stored beside its beat two cycles after the read
  wire [63:0] bank_weight = {weight_odd, weight_even};
  wire [63:0] weight_entry [0:7];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_weight
      localparam [2:0] TAG = slot;
      reg  [63:0] weight;
      wire        weight_clk;

      sic_clock_gate u_gate (
        .clk       (clk),
        .enable    (read2_valid && read2_tag == TAG),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
      );

      always @(posedge weight_clk)
        weight <= bank_weight;

      assign weight_entry[slot] = weight;
    end
  endgenerate

  // ===========================================================================
  // Reference input and FIFO
  // ===========================================================================

  wire [75:0] ref_edge_beat;
  wire        ref_edge_valid;
  wire        ref_take;
  wire [1:0]  ref_class;
  wire        ref_fifo_valid;
  wire        ref_fifo_full;
  wire        ref_go;
  wire [77:0] ref_head;
  wire        ref_head_load;
  wire [77:0] ref_load_data;

  sic_edge_skid #(
    .WIDTH (76)
  ) u_ref_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({s_axis_ref_tuser, s_axis_ref_tdata}),
    .in_valid  (s_axis_ref_tvalid),
    .in_ready  (s_axis_ref_tready),
    .out_data  (ref_edge_beat),
    .out_valid (ref_edge_valid),
    .out_take  (ref_take)
  );

  sic_stream_checker u_ref_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_take  (ref_take),
    .beat_user  (ref_edge_beat[75:64]),
    .beat_class (ref_class)
  );

  assign ref_take = ref_edge_valid && !ref_fifo_full;

  // The FIFO head is the transport register from the south edge
  sic_beat_fifo #(
    .WIDTH   (78),
    .STORE   (7),
    .POINTER (3)
  ) u_ref_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ref_take),
    .push_data  ({ref_class, ref_edge_beat}),
    .pop        (ref_go),
    .head_valid (ref_fifo_valid),
    .head_data  (ref_head),
    .head_load  (ref_head_load),
    .load_data  (ref_load_data),
    .full       (ref_fifo_full)
  );

  // ===========================================================================
  // Matcher
  // ===========================================================================

  reg         locked_state;
  reg  [2:0]  symbol_lead;
  reg  [15:0] wait_left;
  reg  [2:0]  credits_used;
  reg         out_transfer;

  // Head beats
  wire [2:0] main_head_tag   = main_head[80:78];
  wire [1:0] main_head_class = main_head[77:76];
  wire       main_head_flag  = main_head[75];
  wire       main_head_low   = !main_head[74];
  wire [9:0] main_head_index = main_head[74:65];
  wire       main_head_start = main_fifo_valid && main_head_class == CLASS_START;
  wire       main_head_next  = main_fifo_valid && main_head_class == CLASS_NEXT;
  wire       main_head_good  = main_head_start || main_head_next;
  wire       main_head_bad   = main_fifo_valid && !main_head_good;

  wire [1:0] ref_head_class  = ref_head[77:76];
  wire [9:0] ref_head_index  = ref_head[74:65];
  wire       ref_head_start  = ref_fifo_valid && ref_head_class == CLASS_START;
  wire       ref_head_next   = ref_fifo_valid && ref_head_class == CLASS_NEXT;
  wire       ref_head_good   = ref_head_start || ref_head_next;
  wire       ref_head_bad    = ref_fifo_valid && !ref_head_good;

  // The cycle after a readback request counts as one without output credit.
  // No beat leaves the matcher then, so the update writes leave port 0 of
  // every macro free at the write stage, and the readback cannot starve.
  reg readback_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readback_slot <= 1'b0;
    else
      readback_slot <= readback_start;
  end

  // Output credit, with the transfer seen one cycle late
  wire credit = (credits_used != OUTPUT_CREDITS || out_transfer) && !readback_slot;

  // Reference position against the main position, by symbol then index.
  // The index comparison is made a cycle early for each way the two heads
  // can load, so the matcher starts from flops.
  reg        index_equal;
  reg        index_behind;

  wire [2:0] symbol_difference = symbol_lead + {2'd0, ref_head_start} - {2'd0, main_head_start};
  wire       same_symbol       = symbol_difference == 3'd0;
  wire       ref_equal         = same_symbol && index_equal;
  wire       ref_behind        = symbol_difference[2] || (same_symbol && index_behind);
  wire       ref_ahead         = !ref_equal && !ref_behind;

  wire [9:0] main_load_index = main_load_data[74:65];
  wire [9:0] ref_load_index  = ref_load_data[74:65];

  // Comparisons by which head loads: none, main, reference, both
  wire [3:0] equal_by_load  = {ref_load_index == main_load_index, ref_load_index == main_head_index,
                               ref_head_index == main_load_index, ref_head_index == main_head_index};
  wire [3:0] behind_by_load = {ref_load_index < main_load_index, ref_load_index < main_head_index,
                               ref_head_index < main_load_index, ref_head_index < main_head_index};
  wire [1:0] head_loads     = {ref_head_load, main_head_load};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_equal  <= 1'b0;
      index_behind <= 1'b0;
    end else begin
      index_equal  <= equal_by_load[head_loads];
      index_behind <= behind_by_load[head_loads];
    end
  end

  // Locked. While a main beat is at the matcher nothing happens without
  // output credit, and reference drops count towards its wait.
  wire both_good     = main_head_good && ref_head_good;
  wire lock_count    = main_head_good && (!ref_head_good || ref_behind) && credit;
  wire lock_match    = both_good && ref_equal && credit;
  wire lock_drop     = both_good && ref_behind && credit;
  wire lock_pass     = (main_head_bad || (both_good && ref_ahead)) && credit;
  wire lock_ref_bad  = ref_head_bad && (!main_fifo_valid || credit);

  // Searching. A reference start counts the cycles with no main beat at
  // the matcher and those in which a main beat out of sequence passes, so
  // such beats cannot hold it. A waiting main start keeps the other
  // reference beats until output credit is available.
  wire search_count_main = main_head_start && !ref_head_start && credit;
  wire search_count_ref  = ref_head_start && (!main_fifo_valid || (main_head_bad && credit));
  wire search_match      = main_head_start && ref_head_start && credit;
  wire search_pass       = main_fifo_valid && !main_head_start && credit;
  wire search_late_ref   = ref_head_start && search_pass && !main_head_flag && main_head_low;
  wire search_drop       = ref_fifo_valid && !ref_head_start && (!main_head_start || credit);

  // Reference timeout, counted down so that the last cycle is known from flops
  wire timer_count = locked_state ? lock_count : (search_count_main || search_count_ref);
  wire timer_due   = wait_left[15:1] == 15'd0;
  wire expire      = timer_count && timer_due;

  // Actions
  wire do_match  = locked_state ? lock_match : search_match;
  wire pass_main = locked_state ? (lock_pass || expire)
                                : (search_pass || (search_count_main && timer_due));
  wire drop_ref  = locked_state ? (lock_ref_bad || lock_drop)
                                : (search_drop || search_late_ref || (search_count_ref && timer_due));

  assign main_go = do_match || pass_main;
  assign ref_go  = do_match || drop_ref;

  wire to_lock   = !locked_state && search_match;
  wire to_search = locked_state && (lock_ref_bad || (main_head_bad && credit) || expire);

  // The count belongs to the waiting beat: the main head while locked, a
  // main start or else a reference start while searching. It reloads when
  // that beat leaves or another one, or none, waits next. A main start that
  // stays across the change to searching keeps its count.
  wire lock_restart   = main_go || !main_fifo_valid || (to_search && !main_head_start);
  wire search_restart = main_head_start ? main_go : (!ref_head_start || ref_go);
  wire timer_load     = locked_state ? lock_restart : search_restart;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_state <= 1'b0;
      symbol_lead  <= 3'd0;
      wait_left    <= 16'd1;
    end else begin
      if (to_lock)
        locked_state <= 1'b1;
      else if (to_search)
        locked_state <= 1'b0;

      if (to_lock)
        symbol_lead <= 3'd0;
      else
        symbol_lead <= symbol_lead + {2'd0, ref_go && ref_head_start} - {2'd0, main_go && main_head_start};

      if (timer_load)
        wait_left <= timeout;
      else if (timer_count && !timer_due)
        wait_left <= wait_left - 16'd1;
    end
  end

  // Beat leaving the matcher, to band control
  assign beat_valid   = main_go;
  assign beat_start   = main_go && main_head_start;
  assign beat_matched = do_match;
  assign beat_addr    = main_head_index;

  // ===========================================================================
  // Match register
  // ===========================================================================

  reg         match_valid_q;
  reg  [63:0] match_main_q;
  reg  [11:0] match_user_q;
  reg  [63:0] match_weight_q;
  reg  [1:0]  select_bank;
  reg  [1:0]  select_held;
  reg  [63:0] match_ref_q;
  wire        match_clk;
  wire        match_ref_clk;

  // The weight of a beat matched one cycle after its read is still in the
  // bank read register, and two cycles after it is only there.
  wire head_read1 = read1_valid && read1_tag == main_head_tag;
  wire head_read2 = read2_valid && read2_tag == main_head_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      match_valid_q <= 1'b0;
    else
      match_valid_q <= main_go;
  end

  sic_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (main_go),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  sic_clock_gate u_match_ref_gate (
    .clk       (clk),
    .enable    (do_match),
    .scan_en   (scan_en),
    .gated_clk (match_ref_clk)
  );

  always @(posedge match_clk) begin
    match_main_q   <= main_head[63:0];
    match_user_q   <= main_head[75:64];
    match_weight_q <= head_read2 ? bank_weight : weight_entry[main_head_tag];
    select_bank    <= {2{beat_keep && head_read1}};
    select_held    <= {2{beat_keep && !head_read1}};
  end

  always @(posedge match_ref_clk)
    match_ref_q <= ref_head[63:0];

  assign match_valid  = match_valid_q;
  assign match_main   = match_main_q;
  assign match_ref    = match_ref_q;

  // The weight is zero unless the pass kind keeps it. Both selects come
  // from flops, one copy for each cancel lane, so one and-or level stands
  // before the multipliers.
  assign match_weight[31:0]  = (bank_weight[31:0] & {32{select_bank[0]}}) |
                               (match_weight_q[31:0] & {32{select_held[0]}});
  assign match_weight[63:32] = (bank_weight[63:32] & {32{select_bank[1]}}) |
                               (match_weight_q[63:32] & {32{select_held[1]}});

  // ===========================================================================
  // TUSER beside the cancel lanes
  // ===========================================================================

  reg         stage3_valid;
  reg         stage4_valid;
  reg  [11:0] stage3_user;
  reg  [11:0] stage4_user;
  wire        stage3_clk;
  wire        stage4_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage3_valid <= match_valid_q;
      stage4_valid <= stage3_valid;
    end
  end

  sic_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (match_valid_q),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  sic_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always @(posedge stage3_clk)
    stage3_user <= match_user_q;

  always @(posedge stage4_clk)
    stage4_user <= stage3_user;

  // ===========================================================================
  // Output buffer
  // ===========================================================================

  wire [75:0] out_head;

  // The output ready loads the head directly, in the cycle of the transfer
  sic_beat_fifo #(
    .WIDTH   (76),
    .STORE   (4),
    .POINTER (2)
  ) u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (stage4_valid),
    .push_data  ({stage4_user, error_odd, error_even}),
    .pop        (m_axis_out_tready),
    .head_valid (m_axis_out_tvalid),
    .head_data  (out_head),
    .head_load  (),
    .load_data  (),
    .full       ()
  );

  // Credits count beats from the matcher until their transfer is seen
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_transfer <= 1'b0;
      credits_used <= 3'd0;
    end else begin
      out_transfer <= m_axis_out_tready && m_axis_out_tvalid;
      credits_used <= credits_used + {2'd0, main_go} - {2'd0, out_transfer};
    end
  end

  assign m_axis_out_tdata = out_head[63:0];
  assign m_axis_out_tuser = out_head[75:64];

  // ===========================================================================
  // Events and status
  // ===========================================================================

  reg main_error_q;
  reg ref_error_q;
  reg timeout_q;
  reg ref_drop_q;
  reg symbol_start_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_error_q   <= 1'b0;
      ref_error_q    <= 1'b0;
      timeout_q      <= 1'b0;
      ref_drop_q     <= 1'b0;
      symbol_start_q <= 1'b0;
    end else begin
      main_error_q   <= main_take && main_class == CLASS_ERROR;
      ref_error_q    <= ref_take && ref_class == CLASS_ERROR;
      timeout_q      <= expire;
      ref_drop_q     <= locked_state && lock_drop;
      symbol_start_q <= main_go && main_head_start;
    end
  end

  assign event_main_error = main_error_q;
  assign event_ref_error  = ref_error_q;
  assign event_timeout    = timeout_q;
  assign event_ref_drop   = ref_drop_q;
  assign symbol_start     = symbol_start_q;
  assign locked           = locked_state;

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (credits_used <= OUTPUT_CREDITS);
      assert (error_valid == stage4_valid);
      assert (!(to_lock && to_search));
    end
  end

endmodule
