// =============================================================================
// wait_proof.sv -- bounded waits at the matcher
// =============================================================================

module wait_proof (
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
  input         beat_keep,
  input         error_valid,
  input  [31:0] error_even,
  input  [31:0] error_odd
);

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
  // Wait of the main head
  // ===========================================================================

  wire main_valid  = u_align.main_fifo_valid;
  wire main_start  = u_align.main_head_start;
  wire ref_start   = u_align.ref_head_start;
  wire main_leaves = u_align.main_go;
  wire credit      = u_align.credit;
  wire locked      = u_align.locked_state;
  wire expire      = u_align.expire;

  // The count of a beat still at the head is the number of cycles with
  // output credit in which it stayed. Each of them must be a counting cycle
  // of the rule (stay_counts), so a bound on this count is the rule's bound.
  reg  [15:0] wait_count;
  reg  [15:0] wait_timeout;
  reg         wait_locked;
  wire        wait_restart = main_leaves || !main_valid;
  wire [15:0] wait_bound   = wait_timeout == 16'd0 ? 16'd1 : wait_timeout;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count   <= 16'd0;
      wait_timeout <= 16'd1;
      wait_locked  <= 1'b0;
    end else if (wait_restart) begin
      wait_count   <= 16'd0;
      wait_timeout <= timeout;
      wait_locked  <= 1'b0;
    end else if (credit) begin
      wait_count   <= wait_count + 16'd1;
      wait_locked  <= wait_locked || locked;
    end
  end

  // A main start that meets a reference start already waiting while
  // searching inherits the timer of that start, but it cannot count a cycle
  // before it leaves, since the two starts leave only by their match.
  wire timer_owned = locked || (main_start && (wait_count != 16'd0 || !ref_start));

  // Counting cycles as the rule defines them. While locked the reference
  // position is the matcher's own compare, which the alignment proof covers.
  wire main_good    = main_start || u_align.main_head_next;
  wire ref_valid    = u_align.ref_fifo_valid;
  wire ref_good     = u_align.ref_head_good;
  wire rule_counts  = credit && (locked ? main_good && (!ref_valid || !ref_good || u_align.ref_behind)
                                        : main_start && !ref_start);

  always @* begin
    if (rst_n && main_valid) begin
      stay_counts: assert (!credit || main_leaves || rule_counts);

      lemma_wait_left: assert (!timer_owned || u_align.wait_left == wait_timeout - wait_count);

      wait_bounded: assert (wait_count < wait_bound);
      if (locked)
        wait_bounded_locked: assert (wait_count < wait_bound);

      // An expiry of the main beat comes in exactly its last counting cycle
      if (expire && (locked || main_start))
        expire_in_time: assert (wait_count == wait_bound - 16'd1);
    end
  end

  // ===========================================================================
  // No action without credit
  // ===========================================================================

  // In a cycle without output credit, with a main beat at the matcher while
  // locked or a main start while searching, no beat may leave and the
  // matcher's own state must hold. The check is made in the next cycle.
  wire        stalled = rst_n && main_valid && (locked || main_start) && !credit;
  reg         stalled_last;
  reg         left_last;
  reg         locked_last;
  reg  [2:0]  lead_last;
  reg  [15:0] wait_left_last;

  always @(posedge clk) begin
    stalled_last   <= stalled;
    left_last      <= main_leaves || u_align.ref_go;
    locked_last    <= locked;
    lead_last      <= u_align.symbol_lead;
    wait_left_last <= u_align.wait_left;
  end

  always @* begin
    if (rst_n && stalled_last)
      stall_no_action: assert (!left_last && locked == locked_last &&
                               u_align.symbol_lead == lead_last && u_align.wait_left == wait_left_last);
  end

  // ===========================================================================
  // Wait of a reference start
  // ===========================================================================

  // While searching, a reference start waits when no main start is at the
  // matcher, and it counts only the cycles in which the main head is empty.
  // Its count restarts, and TIMEOUT is read, after every cycle in which it
  // is not the waiting beat or leaves.
  wire        ref_waiting = !locked && ref_start && !main_start;
  wire        ref_counts  = ref_waiting && !main_valid;
  reg  [15:0] ref_count;
  reg  [15:0] ref_timeout;
  wire [15:0] ref_bound   = ref_timeout == 16'd0 ? 16'd1 : ref_timeout;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count   <= 16'd0;
      ref_timeout <= 16'd1;
    end else if (!ref_waiting || u_align.ref_go) begin
      ref_count   <= 16'd0;
      ref_timeout <= timeout;
    end else if (ref_counts) begin
      ref_count   <= ref_count + 16'd1;
    end
  end

  always @* begin
    if (rst_n && ref_waiting) begin
      ref_lemma_wait_left: assert (u_align.wait_left == ref_timeout - ref_count);

      ref_wait_bounded: assert (ref_count < ref_bound);

      // The start expires in its last counting cycle and in no other
      ref_expire_in_time: assert (expire == (ref_counts && ref_count == ref_bound - 16'd1));
    end
  end

  // ===========================================================================
  // Reach
  // ===========================================================================

  wire ref_dropped = u_align.ref_go && !u_align.do_match;

  // Main beats passed while the current reference start waits
  reg ref_passed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_passed <= 1'b0;
    else if (!ref_waiting || u_align.ref_go)
      ref_passed <= 1'b0;
    else if (main_leaves)
      ref_passed <= 1'b1;
  end

  always @* begin
    if (rst_n && main_valid) begin
      cover_locked_expire_drop: cover (locked && expire && u_align.lock_drop && wait_bound == 16'd3);
      cover_search_expire_drop: cover (!locked && main_start && expire && ref_dropped && wait_bound == 16'd3);
      cover_bound_minus_one: cover (wait_count == wait_bound - 16'd1 && wait_bound == 16'd4);
      cover_expire_after_lock: cover (!locked && main_start && wait_locked && expire && wait_bound == 16'd3);
      cover_stall_keeps_behind: cover (stalled && locked && ref_good && u_align.ref_behind);
      cover_stall_keeps_ref_beat: cover (stalled && !locked && ref_valid && !ref_start);
    end

    if (rst_n && ref_waiting)
      cover_ref_expire_after_pass: cover (expire && ref_passed && ref_bound == 16'd3);
  end

endmodule
