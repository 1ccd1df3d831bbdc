// =============================================================================
// oolong_sic_runs.svh -- the twelve runs of the testbench
// =============================================================================

  // ===========================================================================
  // Helpers shared by the runs
  // ===========================================================================

  function automatic logic [31:0] sweep_value(logic [7:0] addr, int step);
    case (addr)
      REG_CONTROL: return 32'((step % 2 == 0) ? 9 : 13);
      REG_TIMEOUT: return 32'(400 + step);
      REG_FLOOR:   return 32'(16'h6000 + step);
      default:     return {16'd0, 8'(8'h30 + step), 6'd0, 1'(step % 2), 1'b1};
    endcase
  endfunction

  task automatic band_write(input int tag, input int band, input logic [7:0] addr,
                            input logic [31:0] data);
    wait_main_beat(tag, band * BAND_BEATS + 8);
    csr_write(addr, data);
  endtask

  task automatic expect_clear_marks(input int tag, input int band, input string where);
    wait_main_beat(tag, band * BAND_BEATS + 20);
    csr_expect_now(REG_CLEAR, where);
  endtask

  // A main beat with a start flag on a nonzero index, which unlocks the
  // matcher when it reaches it
  function automatic void queue_main_error();
    stim_t item;
    item.beat.start = 1'b1;
    item.beat.index = 11'd64;
    item.beat.data  = '0;
    item.gap        = 0;
    item.tag        = -1;
    stimulus.main_queue.push_back(item);
    stimulus.main_queued_total++;
  endfunction

  function automatic int matched_count(int tag);
    return tag_matched.exists(tag) ? tag_matched[tag] : 0;
  endfunction

  // Outcome of one directed scenario against the specification, and the
  // counters of the block against the model
  task automatic expect_scenario(input int tag, input int matched, input int counted,
                                 input int timeouts, input string what);
    if (matched_count(tag) != matched)
      fail($sformatf("%s: %0d beats of symbol %0d matched, specified %0d", what,
                     matched_count(tag), tag, matched));
    if (model.counts[EVENT_TIMEOUT] - counted != timeouts)
      fail($sformatf("%s: %0d timeouts, specified %0d", what,
                     model.counts[EVENT_TIMEOUT] - counted, timeouts));
    csr_expect(REG_TIMEOUTS, what);
    csr_expect(REG_STATUS, what);
  endtask

  // ===========================================================================
  // 1. Workload
  // ===========================================================================

  task automatic run_workload();
    int  first;
    int  last;
    real rate;
    real throughput;
    power_up(400.0);
    stimulus.make_channel(11000);
    for (int tag = 0; tag < 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    finish_traffic();

    // steady part, after the pipeline has filled
    first = 32;
    last  = out_cycle.size() - 1;
    if (last <= first) begin
      fail("too few output beats for the throughput figure");
      return;
    end
    rate       = real'(last - first) / real'(out_cycle[last] - out_cycle[first]);
    throughput = rate * 2.0 * 1000.0 / period_ns;
    $display("FIGURE throughput_mbin_s %0.2f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (throughput < 149.0) fail($sformatf("throughput %0.2f Mbin/s below 149", throughput));
    if (latency_max < 0 || latency_max > 7)
      fail($sformatf("largest latency %0d cycles, limit 7", latency_max));
    expect_matched(0, 4, "aligned streams at full rate");
  endtask

  // ===========================================================================
  // 2. Back-pressure on every port
  // ===========================================================================

  task automatic run_backpressure();
    string patterns[$];
    int    step;
    int    pattern;
    power_up(400.0);
    stimulus.make_channel(11000);
    stimulus.main_gap_percent = 30;
    stimulus.main_gap_max     = 3;
    stimulus.ref_gap_percent  = 30;
    stimulus.ref_gap_max      = 3;
    for (int tag = 0; tag < 3; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);

    // every third segment random, the others a fixed pattern
    patterns = '{"110", "10", "11100", "1110", "0001", "110110100", "000000000000111"};
    step     = 0;
    pattern  = 0;
    while (stimulus.main_queue.size() != 0) begin
      if (step % 3 == 2) begin
        ready_mode    = READY_RANDOM;
        ready_percent = random_range(30, 90);
      end else begin
        ready_mode    = READY_PATTERN;
        ready_pattern = patterns[pattern % patterns.size()];
        ready_index   = 0;
        pattern++;
      end
      wait_cycles(random_range(100, 250));
      step++;
    end
    finish_traffic();

    if (out_stall_cycles == 0 || main_hold_max == 0 || ref_hold_max == 0)
      bench_error("back-pressure did not reach every port");
    note($sformatf("%0d ready segments, %0d output stall cycles", step, out_stall_cycles));
    expect_matched(0, 2, "gaps on both inputs and tready toggling");
  endtask

  // ===========================================================================
  // 3. Cyclic-prefix gaps
  // ===========================================================================

  task automatic run_cyclic_prefix();
    int offsets[2];
    int tag;
    power_up(400.0);
    stimulus.make_channel(11000);

    // reference 2 beats late, 375 idle cycles before every symbol
    for (tag = 0; tag < 3; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, (tag == 0) ? 0 : 375, (tag == 0) ? 2 : 375);
    wait_idle();
    expect_matched(0, 2, "reference 2 beats late across 375-cycle prefixes");
    expect_counters_zero("reference 2 beats late");

    // From searching, each offset must lock at the first start of symbol.
    offsets = '{30, -30};
    tag = 10;
    foreach (offsets[i]) begin
      core_reset_pulse(400.0);
      wait_cycles(8);
      stimulus.queue_symbol(tag, 400, 1248, (offsets[i] < 0) ? -offsets[i] : 0,
                            (offsets[i] > 0) ? offsets[i] : 0);
      stimulus.queue_symbol(tag + 1, SYMBOL_BEATS, 0, 375, 375);
      stimulus.queue_symbol(tag + 2, SYMBOL_BEATS, 0, 375, 375);
      wait_idle();
      expect_matched(tag + 1, tag + 2, $sformatf("reference offset %0d beats", offsets[i]));
      expect_counters_zero($sformatf("offset %0d", offsets[i]));
      tag += 10;
    end

    // waits of TIMEOUT - 1, TIMEOUT and TIMEOUT + 1 cycles in each case
    timeout_edges(DEFAULT_TIMEOUT, tag);
    timeout_edges(37, tag);
    finish_traffic();
  endtask

  // The wait of each scenario is counted at the matcher from the cycle in
  // which the waiting beat is first there, with output credit throughout.
  // A wait that reaches TIMEOUT is an expiry.
  task automatic timeout_edges(input int limit, inout int tag);
    int    counted;
    bit    late;
    string what;
    csr_write(REG_TIMEOUT, limit);
    for (int wait_cycles = limit - 1; wait_cycles <= limit + 1; wait_cycles++) begin
      late = wait_cycles >= limit;

      // Locked: reference beat 40 comes the wait late.
      what    = $sformatf("locked main beat waiting %0d cycles, TIMEOUT %0d", wait_cycles, limit);
      counted = model.counts[EVENT_TIMEOUT];
      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
      set_ref_gap(tag, 40, wait_cycles);
      wait_idle();
      expect_scenario(tag, late ? 40 : 4 * BAND_BEATS, counted, int'(late), what);
      tag += 2;

      // Searching: the main start reaches the matcher 6 edges after the
      // error beat, and the reference start the wait after it.
      what    = $sformatf("main start waiting %0d cycles, TIMEOUT %0d", wait_cycles, limit);
      counted = model.counts[EVENT_TIMEOUT];
      queue_main_error();
      stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 4, 5 + wait_cycles);
      wait_idle();
      expect_scenario(tag, late ? 0 : 4 * BAND_BEATS, counted, int'(late), what);
      tag += 2;

      // Searching: the reference start waits while main beats above 1,024
      // and then a gap of two cycles go by. After an expiry the main start
      // meets the rest of the reference symbol and expires too.
      what    = $sformatf("reference start waiting %0d cycles, TIMEOUT %0d", wait_cycles, limit);
      counted = model.counts[EVENT_TIMEOUT];
      queue_main_error();
      stimulus.queue_symbol(tag, wait_cycles - 2, 2048 - 2 * (wait_cycles - 2), 0, 0, 1'b1, 1'b0);
      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 2, 1);
      wait_idle();
      expect_scenario(tag + 1, late ? 0 : 4 * BAND_BEATS, counted, late ? 2 : 0, what);
      tag += 2;
    end
  endtask

  // ===========================================================================
  // 4. Sequence errors
  // ===========================================================================

  task automatic run_sequence_errors();
    logic [7:0] ignored[$];
    int         tag;
    power_up(400.0);
    stimulus.make_channel(11000);
    for (int tag = 0; tag <= 10; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 1 : ((tag == 7) ? 40 : 0));
    stimulus.queue_symbol(11, SYMBOL_BEATS, 0, 0, 0, 1'b0, 1'b1);
    edit_main(2, 0, 1'b0, 0);
    edit_main(4, 100, 1'b0, 206);
    edit_ref(5, 300, 1'b0, 604);
    edit_ref(9, 0, 1'b0, 0);

    // lost main start flag: the reference start must be dropped at once
    wait_main_beat(2, 0);
    ref_hold_max = 0;
    wait_main_beat(3, 100);
    if (ref_hold_max >= DEFAULT_TIMEOUT / 2)
      fail($sformatf("reference port held %0d cycles after a lost main start flag", ref_hold_max));

    // counters and status before the core reset clears them
    wait_main_beat(6, 300);
    if (model.counts[0] < 2 || model.counts[1] < 1)
      bench_error("sequence errors were not all injected");
    csr_expect_now(REG_STATUS, "after errors on both streams");
    csr_expect_now(REG_MAIN_ERRORS, "after errors on both streams");
    csr_expect_now(REG_REF_ERRORS, "after errors on both streams");
    csr_expect_now(REG_TIMEOUTS, "after errors on both streams");

    // core reset between the two start beats
    wait_main_beat(7, 0);
    if (ref_sent_total > stimulus.symbol_ref_start[7])
      bench_error("reference start sent before the core reset");
    core_reset_pulse(RESET_MIN_NS);
    ref_hold_max = 0;
    wait_main_beat(8, 100);
    if (ref_hold_max >= DEFAULT_TIMEOUT / 2)
      fail($sformatf("reference port held %0d cycles after a core reset between starts",
                     ref_hold_max));
    finish_traffic();

    expect_matched(3, 3, "after a lost main start flag");
    expect_matched(6, 6, "after index errors on each stream");
    expect_matched(8, 8, "after a core reset between the start beats");
    expect_matched(10, 10, "after a lost reference start flag");
    if (model.counts[1] < 1) bench_error("the lost reference start flag was not injected");
    compare_registers("after sequence errors");

    // status clears, and writes that must be ignored
    csr_write(REG_STATUS, 32'h0000_0001);
    csr_expect(REG_STATUS, "after clearing the main error bit");
    csr_expect(REG_MAIN_ERRORS, "after clearing the main error bit");
    csr_expect(REG_REF_ERRORS, "after clearing the main error bit");
    csr_write(REG_STATUS, 32'h0000_000E);
    csr_expect(REG_STATUS, "after clearing the other bits");
    ignored = '{REG_ID, REG_MAIN_ERRORS, REG_SYMBOLS, REG_RB_DATA, 8'h0D, 8'h40, 8'hFF};
    foreach (ignored[i]) csr_write(ignored[i], 32'hFFFF_FFFF);
    compare_registers("after writes to read-only and unmapped addresses");

    // transfers in a row, each request presented in the reg_ack cycle
    back_to_back = 1'b1;
    csr_write(REG_BAND + 1, 32'h0000_2201);
    csr_write(REG_BAND + 1, 32'h0000_3303);
    csr_write(REG_CONTROL, 7);
    csr_expect(REG_BAND + 1, "second of two writes in a row");
    csr_expect(REG_CONTROL, "write, then read in a row");
    back_to_back = 1'b0;
    csr_expect(REG_ID, "reads in a row");

    // short reference symbol, then a main error
    stimulus.queue_symbol(20, SYMBOL_BEATS);
    stimulus.queue_symbol(21, SYMBOL_BEATS, 0, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(21, 600, 0, 0, 0, 1'b0, 1'b1);
    stimulus.queue_symbol(22, SYMBOL_BEATS, 0, 200, 130);
    stimulus.queue_symbol(23, SYMBOL_BEATS);
    edit_main(21, SYMBOL_BEATS - 1, 1'b0, 2040);

    // Main beat 600 of symbol 21 waits 130 cycles, and the reference beat
    // that ends the wait is the start of symbol 22. The main error unlocks
    // with that start waiting, and the start must then get a full TIMEOUT
    // to meet the main start 200 cycles later.
    wait_main_beat(22, 0);
    if (model.counts[0] != 1 || model.counts[2] != 0)
      bench_error("the error after the short reference symbol was not as planned");

    // main symbol cut short, so the reference tail is dropped while locked
    stimulus.queue_symbol(24, 300);
    stimulus.queue_symbol(24, SYMBOL_BEATS - 300, 600, 0, 0, 1'b0, 1'b1);
    stimulus.queue_symbol(25, SYMBOL_BEATS);
    finish_traffic();

    expect_matched(20, 20, "before the short reference symbol");
    expect_matched(22, 23, "reference start waiting after a main error");
    expect_matched(24, 25, "reference tail dropped after a short main symbol");
    if (model.counts[3] != SYMBOL_BEATS - 300)
      bench_error($sformatf("%0d reference beats dropped, %0d planned", model.counts[3],
                            SYMBOL_BEATS - 300));

    // Reference start at every beat from main index 992 to 1,056. With
    // TIMEOUT 600 a start that waits meets the next main start.
    tag = 100;
    csr_write(REG_TIMEOUT, 600);
    for (int offset = -16; offset <= 16; offset++)
      window_start(offset, 600, "1", tag);
    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
    window_start(-1, DEFAULT_TIMEOUT, "1", tag);
    window_start(0, DEFAULT_TIMEOUT, "1", tag);

    // With the output at half rate the main port is held, and the
    // reference start meets a main beat about ten beats before the planned
    // one, so the change of outcome moves to a later offset.
    csr_write(REG_TIMEOUT, 600);
    for (int offset = 4; offset <= 20; offset += 4)
      window_start(offset, 600, "10", tag);
    finish_traffic();
  endtask

  // The reference start is sent with main beat 1024 + 2 * offset of an
  // unsynchronized tail, and both reach the matcher together while it
  // searches. Below 1,024 the start is dropped at once. From 1,024 on it
  // waits, and either meets the main start or expires after TIMEOUT cycles
  // and leaves the main start to expire in its turn.
  task automatic window_start(input int offset, input int limit, input string ready, inout int tag);
    int    counted;
    int    first;
    bit    waits;
    string what;
    what    = $sformatf("reference start with main index %0d, TIMEOUT %0d, ready %s",
                        1024 + 2 * offset, limit, ready);
    counted = model.counts[EVENT_TIMEOUT];
    first   = 1024 + 2 * offset - 40;
    queue_main_error();
    stimulus.queue_symbol(tag, (2048 - first) / 2, first, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 21);
    if (ready != "1") begin
      ready_mode    = READY_PATTERN;
      ready_pattern = ready;
      ready_index   = 0;
    end
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_idle();

    waits = offset >= 0;
    if (ready != "1") begin
      note($sformatf("%s: %0d beats matched, %0d timeouts", what, matched_count(tag + 1),
                     model.counts[EVENT_TIMEOUT] - counted));
      csr_expect(REG_TIMEOUTS, what);
    end else if (limit > SYMBOL_BEATS / 2 + 32) begin
      expect_scenario(tag + 1, waits ? 4 * BAND_BEATS : 0, counted, waits ? 0 : 1, what);
    end else begin
      expect_scenario(tag + 1, 0, counted, waits ? 2 : 1, what);
    end
    csr_expect(REG_MAIN_ERRORS, what);
    tag += 2;
  endtask

  // ===========================================================================
  // 5. Short symbols
  // ===========================================================================

  task automatic run_short_symbols();
    int lengths[$];
    int pick;
    int tag;
    power_up(400.0);
    stimulus.make_channel(11000);

    // Band 0 needs complete passes before its weights adapt.
    stimulus.queue_symbol(0, BAND_BEATS, 0, 0, 3);
    stimulus.queue_symbol(1, BAND_BEATS);
    stimulus.queue_symbol(2, BAND_BEATS);
    for (int length = 1; length <= 16; length++) lengths.push_back(length);
    tag = 3;
    while (lengths.size() != 0) begin
      pick = random_range(0, lengths.size() - 1);
      stimulus.queue_symbol(tag, lengths[pick]);
      lengths.delete(pick);
      tag++;
    end
    stimulus.queue_symbol(tag, BAND_BEATS);
    stimulus.queue_symbol(tag + 1, 5);

    // A symbol of 64 beats is long, so the start after it goes ahead. The
    // starts after the short symbols that follow must wait again, here with
    // the reference further behind.
    stimulus.queue_symbol(tag + 2, 64, 0, 0, 4);
    stimulus.queue_symbol(tag + 3, 2);
    stimulus.queue_symbol(tag + 4, 1);
    stimulus.queue_symbol(tag + 5, 6);
    stimulus.queue_symbol(tag + 6, 3);
    finish_traffic();

    expect_matched(0, tag + 6, "short symbols with the reference a few beats late");
    for (int bin = 0; bin < 64; bin++) readback_check(bin, 1'b0);
    for (int bin = 0; bin < 32; bin++) readback_check(bin, 1'b1);
    note("weights of bins 0 to 63 and normalizers of bins 0 to 31 read back");
  endtask

  // ===========================================================================
  // 6. Band control
  // ===========================================================================

  task automatic run_band_control();
    power_up(400.0);
    stimulus.make_channel(11000);
    csr_write(REG_TIMEOUT, 16'h006E);
    csr_write(REG_BAND + 3, 32'h0000_1000);
    for (int tag = 0; tag <= 6; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 2 : 0);

    // Reference timeouts cut the first clear pass in band 8, and later the
    // clear pass of band 25, so both bands must keep their marks.
    set_ref_gap(0, 8 * BAND_BEATS + 10, 200);
    set_ref_gap(4, 25 * BAND_BEATS + 12, 200);

    // TIMEOUT 0x6E has bits 1 to 3, 5 and 6 set. A reference gap of 90
    // cycles stays under it but not under 0x4E or 0x2E, and symbol 5 must
    // stay matched.
    set_ref_gap(5, 17 * BAND_BEATS + 5, 90);

    // symbol 1
    band_write(1, 3, REG_BAND + 10, 32'h0000_1003);
    band_write(1, 10, REG_BAND + 12, 32'h0000_8001);
    expect_clear_marks(1, 14, "disabled band 3 and cut band 8 in symbol 1");
    band_write(1, 20, REG_BAND + 3, 32'h0000_1001);

    // symbol 2
    band_write(2, 3, REG_CLEAR, 32'h0000_0008);
    band_write(2, 14, REG_CLEAR, 32'h0000_4000);
    band_write(2, 20, REG_BAND + 20, 32'h0000_1000);

    // symbol 3
    band_write(3, 10, REG_BAND + 10, 32'h0000_2001);
    band_write(3, 20, REG_BAND + 20, 32'h0000_FF01);
    band_write(3, 25, REG_CLEAR, 32'h0200_0000);

    // symbol 4
    expect_clear_marks(4, 20, "band 25 marked before its clear pass is cut");
    wait_idle();
    compare_registers("after band changes");

    // TIMEOUT 0 acts as 1. The reference leads, so no main beat waits until
    // the reference stops in band 28.
    csr_write(REG_TIMEOUT, 0);
    stimulus.queue_symbol(7, SYMBOL_BEATS, 0, 4, 0);
    set_ref_gap(7, 28 * BAND_BEATS + 3, 60);
    finish_traffic();

    if (model.counts[2] < 3) bench_error("reference timeouts were not all provoked");
    expect_matched(5, 6, "after the cut clear pass");
    end_bins = '{3 * 64 + 6, 8 * 64 + 40, 10 * 64 + 3, 12 * 64 + 9, 14 * 64 + 20,
                 20 * 64 + 33, 25 * 64 + 26, 25 * 64 + 61, 28 * 64 + 5};
  endtask

  // ===========================================================================
  // 7. Readback under traffic
  // ===========================================================================

  task automatic run_readback();
    int first_tag;
    int position;
    int beat;
    int count;
    power_up(400.0);
    stimulus.make_channel(11000);
    for (int tag = 0; tag < 6; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 1 : 0);

    // every band has ended its clear passes by then
    first_tag = (model.update_lanes == 1) ? 2 : 1;
    wait_main_beat(first_tag, 100);
    count = 0;
    while (count < 18 && main_sent_total < stimulus.symbol_main_start[5] + 100) begin
      position = (main_sent_total - stimulus.symbol_main_start[0]) % SYMBOL_BEATS;
      beat     = (position + random_range(48, SYMBOL_BEATS - 48)) % SYMBOL_BEATS;
      readback_busy(2 * beat + random_range(0, 1), 1'(random_range(0, 1)));
      count++;
    end
    finish_traffic();
    note($sformatf("%0d readbacks under traffic", count));
  endtask

  // ===========================================================================
  // 8. Full-scale and zero-power inputs
  // ===========================================================================

  task automatic run_extremes();
    power_up(400.0);
    stimulus.make_channel(16000);
    stimulus.extreme = 1'b1;
    csr_write(REG_CONTROL, 0);
    csr_write(REG_BAND + 1, 32'h0000_FF01);
    csr_write(REG_BAND + 4, 32'h0000_8001);
    csr_write(REG_BAND + 5, 32'h0000_FF01);
    csr_write(REG_BAND + 6, 32'h0000_FF01);
    for (int tag = 0; tag < 3; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    wait_idle();

    // slowest smoothing, floor below the 0x4000 bound
    csr_write(REG_CONTROL, 15);
    csr_write(REG_FLOOR, 16'h1000);
    for (int tag = 3; tag < 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    wait_idle();

    // high floor
    csr_write(REG_CONTROL, 1);
    csr_write(REG_FLOOR, 16'h7FFF);
    stimulus.queue_symbol(5, SYMBOL_BEATS);
    finish_traffic();

    expect_matched(0, 5, "full-scale and zero-power bins");
    note($sformatf("%0d output bins at full scale", saturated_bins));
    if (saturated_bins == 0) bench_error("no output bin reached full scale");
    end_bins = '{0 * 64 + 7, 1 * 64 + 12, 2 * 64 + 30, 3 * 64 + 44, 4 * 64 + 2, 5 * 64 + 50,
                 6 * 64 + 17, 7 * 64 + 63, 13 * 64 + 8};
  endtask

  // ===========================================================================
  // 9. Output stall
  // ===========================================================================

  task automatic run_output_stall();
    power_up(400.0);
    stimulus.make_channel(11000);
    for (int tag = 0; tag < 4; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, (tag == 0) ? 6 : 0, 0);

    // mid-symbol, then across the start of symbol 3
    wait_main_beat(1, 400);
    stall_left = 300;
    wait_cycles(320);
    if (main_hold_max < 200 || ref_hold_max < 200)
      bench_error($sformatf("the output stall held main %0d and reference %0d cycles only",
                            main_hold_max, ref_hold_max));
    wait_main_beat(2, 1000);
    stall_left = 300;
    finish_traffic();

    if (out_stall_max < 290) bench_error("output stall shorter than intended");
    expect_matched(0, 3, "locked with the reference ahead through output stalls");
    expect_counters_zero("output stalls");
  endtask

  // ===========================================================================
  // 10. Core reset
  // ===========================================================================

  task automatic sweep_core_reset(input bit write);
    logic [7:0]  targets[4];
    logic [7:0]  addr;
    logic [31:0] value;
    targets = '{REG_CONTROL, REG_TIMEOUT, REG_FLOOR, REG_BAND + 8'd5};
    for (int step = 0; step < 24; step++) begin
      addr  = targets[step % 4];
      value = sweep_value(addr, step);
      if (!write) csr_write(addr, value);
      fork
        begin
          if (write) csr_write(addr, value);
          else csr_expect(addr, "read across a core reset");
        end
        begin
          wait (reg_req === 1'b1);
          #((real'(step) + 0.5) * period_ns);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      csr_expect(addr, "first access after a core reset");
      csr_expect(REG_CLEAR, "first access after a core reset");
    end
  endtask

  task automatic run_core_reset();
    power_up(RESET_MIN_NS);
    compare_registers("after power-up");
    stimulus.make_channel(11000);
    csr_write(REG_CONTROL, 9);
    csr_write(REG_TIMEOUT, 300);
    csr_write(REG_FLOOR, 16'h6000);
    csr_write(REG_BAND + 4, 32'h0000_4003);
    csr_write(REG_BAND + 30, 32'h0000_2000);
    for (int tag = 0; tag < 4; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 2 : 0);

    // in mid-traffic, then an access in the first cycle after it
    wait_main_beat(1, random_range(100, 900));
    core_reset_pulse(RESET_MIN_NS);
    csr_expect_now(REG_CONTROL, "first access after a core reset in traffic");
    csr_expect_now(REG_CLEAR, "after a core reset in traffic");
    csr_expect_now(REG_BAND + 4, "after a core reset in traffic");
    csr_expect_now(REG_TIMEOUT, "after a core reset in traffic");
    wait_idle();
    compare_registers("after a core reset in traffic");
    expect_matched(2, 3, "locked again after a core reset");

    // in every cycle of a write and of a read crossing
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    compare_registers("after core resets across register transfers");

    for (int tag = 10; tag < 12; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 10) ? 2 : 0);
    finish_traffic();
    expect_matched(10, 11, "traffic after the reset sweeps");
  endtask

  // ===========================================================================
  // 11. Register reset
  // ===========================================================================

  // A write that had not been sampled when the reset came must not be
  // performed, and one that was acknowledged must be. Between the two either
  // outcome is allowed, but only once.
  task automatic sweep_register_reset(input bit write);
    logic [7:0]  targets[4];
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] seen;
    logic [31:0] unused;
    bit          acked;
    realtime     sampled_at;
    targets = '{REG_CONTROL, REG_BAND + 8'd6, REG_FLOOR, REG_BAND + 8'd7};
    for (int step = 0; step < 24; step++) begin
      addr  = targets[step % 4];
      value = sweep_value(addr, step);
      old   = model.reg_read(addr);
      if (value === old) value = value ^ 32'h0000_0002;
      if (!write) begin
        csr_write(addr, value);
        old = model.reg_read(addr);
      end
      fork
        begin
          if (write) csr_write_try(addr, value, acked);
          else reg_transfer(1'b0, addr, 32'd0, unused, acked);
        end
        begin
          wait (reg_req === 1'b1);
          sampled_at = $realtime + REG_PERIOD_NS;
          #((real'(step) + 0.5) * period_ns);
          assert_reg_reset();
          if ($realtime < sampled_at) sampled_at = -1.0;
          #(RESET_MIN_NS);
          release_reg_reset();
        end
      join

      csr_read(addr, seen);
      if (write && !acked) begin
        if (seen === value && sampled_at < 0.0)
          fail($sformatf("write of 0x%02h performed though the reset came before it was sampled",
                         addr));
        else if (seen === value)
          model.reg_write(addr, value);
        else if (seen !== old)
          fail($sformatf("register 0x%02h reads %08h after an interrupted write of %08h over %08h",
                         addr, seen, value, old));
      end else if (!write && acked && unused !== old) begin
        fail($sformatf("read of 0x%02h before a register reset gave %08h, expected %08h",
                       addr, unused, old));
      end
      if (seen !== model.reg_read(addr))
        fail($sformatf("first access after a register reset: 0x%02h reads %08h, model %08h",
                       addr, seen, model.reg_read(addr)));

      // an interrupted write must not land later
      csr_write(addr, value ^ 32'h0000_0001);
      repeat (16) @(posedge reg_clk);
      csr_expect(addr, "after a write that followed a register reset");
    end
  endtask

  task automatic run_register_reset();
    logic [31:0] marks;
    power_up(400.0);
    stimulus.make_channel(11000);
    csr_write(REG_CONTROL, 6);
    csr_write(REG_BAND + 2, 32'h0000_3003);
    csr_write(REG_FLOOR, 16'h5800);
    for (int tag = 0; tag < 6; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 2 : 0);

    // in mid-traffic, then an access in the first cycle after it
    wait_main_beat(1, 300);
    reg_reset_pulse(RESET_MIN_NS);
    csr_expect_now(REG_CONTROL, "first access after a register reset in traffic");
    csr_expect_now(REG_BAND + 2, "after a register reset in traffic");
    csr_expect_now(REG_FLOOR, "after a register reset in traffic");

    // The CLEAR write stays the last transfer, so a register reset that
    // repeated it would clear band 7 a second time.
    wait_main_beat(1, 600);
    csr_write(REG_CLEAR, 32'h0000_0080);
    wait_main_beat(4, 500);
    reg_reset_pulse(RESET_MIN_NS);
    csr_read(REG_CLEAR, marks);
    if (marks !== 32'd0) fail($sformatf("CLEAR reads %08h after a register reset", marks));
    wait_idle();
    compare_registers("after register resets in traffic");
    expect_matched(0, 5, "register resets leave traffic alone");

    // in every cycle of a write and of a read transfer
    sweep_register_reset(1'b1);
    sweep_register_reset(1'b0);
    compare_registers("after register resets across transfers");

    for (int tag = 10; tag < 12; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 10) ? 2 : 0);
    finish_traffic();
    expect_matched(10, 11, "traffic after the reset sweeps");
  endtask

  // ===========================================================================
  // 12. Both resets
  // ===========================================================================

  task automatic expect_after_both_resets(input string where);
    csr_expect_now(REG_CONTROL, where);
    csr_expect_now(REG_CLEAR, where);
    csr_expect_now(REG_BAND + 12, where);
  endtask

  task automatic run_both_resets();
    logic [31:0] unused;
    bit          acked;
    logic [7:0]  addr;
    power_up(RESET_MIN_NS);
    stimulus.make_channel(11000);
    csr_write(REG_CONTROL, 11);
    csr_write(REG_BAND + 9, 32'h0000_5001);
    csr_write(REG_TIMEOUT, 320);
    for (int tag = 0; tag < 6; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 2 : 0);

    // core reset first, while a write crosses
    wait_main_beat(1, 300);
    fork
      csr_write_try(REG_BAND + 12, 32'h0000_6001, acked);
      begin
        wait (reg_req === 1'b1);
        #(5.5 * period_ns);
        both_resets_pulse(1'b1, 37.0, RESET_MIN_NS);
      end
    join
    expect_after_both_resets("after the core reset and then the register reset");

    // register reset first, while a read crosses
    wait_main_beat(3, 500);
    fork
      reg_transfer(1'b0, REG_CONTROL, 32'd0, unused, acked);
      begin
        wait (reg_req === 1'b1);
        #(4.5 * period_ns);
        both_resets_pulse(1'b0, 25.0, RESET_MIN_NS);
      end
    join
    expect_after_both_resets("after the register reset and then the core reset");

    // together
    wait_main_beat(4, 200);
    both_resets_pulse(1'b1, 0.0, RESET_MIN_NS);
    expect_after_both_resets("after both resets together");
    wait_idle();
    compare_registers("after both resets in traffic");
    expect_matched(5, 5, "locked again after both resets");

    // together, in every cycle of a write transfer
    for (int step = 0; step < 16; step++) begin
      addr = (step % 2 == 0) ? REG_CONTROL : REG_BAND + 8'd12;
      fork
        csr_write_try(addr, sweep_value(addr, step), acked);
        begin
          wait (reg_req === 1'b1);
          #((real'(step) + 0.5) * period_ns);
          both_resets_pulse(step % 4 < 2, real'(step % 3) * 10.0, RESET_MIN_NS);
        end
      join
      csr_expect(addr, "first access after both resets");
      csr_expect(REG_CLEAR, "first access after both resets");
    end
    compare_registers("after both resets across transfers");

    for (int tag = 10; tag < 12; tag++)
      stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 10) ? 2 : 0);
    finish_traffic();
    expect_matched(10, 11, "traffic after the reset sweeps");
  endtask
