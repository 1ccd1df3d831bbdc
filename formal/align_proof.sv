// =============================================================================
// align_proof.sv -- matcher position compare proof of the alignment unit
// =============================================================================

module align_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [63:0] s_axis_main_tdata,
  input  [11:0] s_axis_main_tuser,
  input         s_axis_main_tvalid,
  input  [63:0] s_axis_ref_tdata,
  input  [11:0] s_axis_ref_tuser,
  input         s_axis_ref_tvalid,
  input         m_axis_out_tready,
  input  [15:0] timeout,
  input  [31:0] weight_even,
  input  [31:0] weight_odd,
  input         pipeline_busy,
  input         readback_start,
  input         beat_keep,
  input         error_valid,
  input  [31:0] error_even,
  input  [31:0] error_odd
);

  localparam [1:0] CLASS_START = 2'd1;
  localparam [1:0] CLASS_NEXT  = 2'd2;

  // ===========================================================================
  // Assumptions
  // ===========================================================================

  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  always @* begin
    if (first_cycle)
      assume (!rst_n);
    assume (!scan_en);
  end

  // ===========================================================================
  // Unit
  // ===========================================================================

  sic_port_align u_align (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_main_tdata  (s_axis_main_tdata),
    .s_axis_main_tuser  (s_axis_main_tuser),
    .s_axis_main_tvalid (s_axis_main_tvalid),
    .s_axis_main_tready (),
    .s_axis_ref_tdata   (s_axis_ref_tdata),
    .s_axis_ref_tuser   (s_axis_ref_tuser),
    .s_axis_ref_tvalid  (s_axis_ref_tvalid),
    .s_axis_ref_tready  (),
    .m_axis_out_tdata   (),
    .m_axis_out_tuser   (),
    .m_axis_out_tvalid  (),
    .m_axis_out_tready  (m_axis_out_tready),
    .timeout            (timeout),
    .weight_read        (),
    .weight_read_addr   (),
    .weight_even        (weight_even),
    .weight_odd         (weight_odd),
    .pipeline_busy      (pipeline_busy),
    .readback_start     (readback_start),
    .beat_valid         (),
    .beat_start         (),
    .beat_matched       (),
    .beat_addr          (),
    .beat_keep          (beat_keep),
    .match_valid        (),
    .match_main         (),
    .match_ref          (),
    .match_weight       (),
    .error_valid        (error_valid),
    .error_even         (error_even),
    .error_odd          (error_odd),
    .event_main_error   (),
    .event_ref_error    (),
    .event_timeout      (),
    .event_ref_drop     (),
    .symbol_start       (),
    .locked             ()
  );

  // ===========================================================================
  // Beat order in each FIFO
  // ===========================================================================

  wire       main_last_valid;
  wire [1:0] main_last_class;
  wire [9:0] main_last_index;
  wire       ref_last_valid;
  wire [1:0] ref_last_class;
  wire [9:0] ref_last_index;

  align_chain u_main_chain (
    .clk           (clk),
    .rst_n         (rst_n),
    .pop           (u_align.main_go),
    .head_valid    (u_align.main_fifo_valid),
    .head_class    (u_align.main_head[77:76]),
    .head_index    (u_align.main_head[74:65]),
    .entry0        (u_align.u_main_fifo.g_entry[0].data[77:64]),
    .entry1        (u_align.u_main_fifo.g_entry[1].data[77:64]),
    .entry2        (u_align.u_main_fifo.g_entry[2].data[77:64]),
    .entry3        (u_align.u_main_fifo.g_entry[3].data[77:64]),
    .entry4        (u_align.u_main_fifo.g_entry[4].data[77:64]),
    .entry5        (u_align.u_main_fifo.g_entry[5].data[77:64]),
    .entry6        (u_align.u_main_fifo.g_entry[6].data[77:64]),
    .read_pointer  (u_align.u_main_fifo.read_pointer),
    .write_pointer (u_align.u_main_fifo.write_pointer),
    .stored        (u_align.u_main_fifo.stored),
    .check_state   (u_align.u_main_check.state),
    .check_next    (u_align.u_main_check.next_index),
    .last_valid    (main_last_valid),
    .last_class    (main_last_class),
    .last_index    (main_last_index)
  );

  align_chain u_ref_chain (
    .clk           (clk),
    .rst_n         (rst_n),
    .pop           (u_align.ref_go),
    .head_valid    (u_align.ref_fifo_valid),
    .head_class    (u_align.ref_head[77:76]),
    .head_index    (u_align.ref_head[74:65]),
    .entry0        (u_align.u_ref_fifo.g_entry[0].data[77:64]),
    .entry1        (u_align.u_ref_fifo.g_entry[1].data[77:64]),
    .entry2        (u_align.u_ref_fifo.g_entry[2].data[77:64]),
    .entry3        (u_align.u_ref_fifo.g_entry[3].data[77:64]),
    .entry4        (u_align.u_ref_fifo.g_entry[4].data[77:64]),
    .entry5        (u_align.u_ref_fifo.g_entry[5].data[77:64]),
    .entry6        (u_align.u_ref_fifo.g_entry[6].data[77:64]),
    .read_pointer  (u_align.u_ref_fifo.read_pointer),
    .write_pointer (u_align.u_ref_fifo.write_pointer),
    .stored        (u_align.u_ref_fifo.stored),
    .check_state   (u_align.u_ref_check.state),
    .check_next    (u_align.u_ref_check.next_index),
    .last_valid    (ref_last_valid),
    .last_class    (ref_last_class),
    .last_index    (ref_last_index)
  );

  // ===========================================================================
  // Matcher
  // ===========================================================================

  wire       main_valid = u_align.main_fifo_valid;
  wire       ref_valid  = u_align.ref_fifo_valid;
  wire [1:0] main_class = u_align.main_head[77:76];
  wire [1:0] ref_class  = u_align.ref_head[77:76];
  wire [9:0] main_index = u_align.main_head[74:65];
  wire [9:0] ref_index  = u_align.ref_head[74:65];
  wire       locked     = u_align.locked_state;

  // While locked, the last beats taken from both heads stand at one index,
  // or one head holds a start that waits for the other stream's start.
  wire last_in_order = main_last_valid && ref_last_valid &&
                       (main_last_class == CLASS_START || main_last_class == CLASS_NEXT) &&
                       (ref_last_class == CLASS_START || ref_last_class == CLASS_NEXT);
  wire last_aligned  = last_in_order && main_last_index == ref_last_index;
  wire main_at_start = main_valid && main_class == CLASS_START;
  wire ref_at_start  = ref_valid && ref_class == CLASS_START;

  always @* begin
    if (rst_n) begin
      if (main_valid || ref_valid)
        lemma_compare: assert (u_align.index_behind == (ref_index < main_index) &&
                               u_align.index_equal == (ref_index == main_index));
      if (locked)
        lemma_lead: assert (u_align.symbol_lead == 3'd0);
      if (locked)
        lemma_position: assert (last_aligned || main_at_start || ref_at_start);

      // Property: index_behind is read only through ref_behind, while locked
      // with both heads in sequence, and there it is 0.
      if (locked && u_align.both_good && u_align.same_symbol)
        index_behind_zero: assert (!u_align.index_behind);
    end
  end

  // ===========================================================================
  // Reach
  // ===========================================================================

  always @* begin
    if (rst_n) begin
      cover_locked_next: cover (locked && u_align.both_good && u_align.same_symbol && main_class == CLASS_NEXT);
      cover_locked_drop: cover (locked && u_align.lock_drop);
      cover_index_behind: cover (u_align.index_behind && main_valid && ref_valid);
    end
  end

  // Symbol lead while searching, where no decision reads it. The covers show
  // it wrapping past +3 and past -4, and a lock taken from the wrapped value.
  reg [2:0] lead_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lead_before <= 3'd0;
    else
      lead_before <= u_align.symbol_lead;
  end

  always @* begin
    if (rst_n) begin
      cover_lead_wraps_up: cover (!locked && lead_before == 3'd3 && u_align.symbol_lead == 3'd4);
      cover_lead_wraps_down: cover (!locked && lead_before == 3'd4 && u_align.symbol_lead == 3'd3);
      cover_lead_wrapped_lock: cover (u_align.to_lock && u_align.symbol_lead == 3'd4);
    end
  end

endmodule
