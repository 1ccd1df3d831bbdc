// =============================================================================
// oolong_sic_runs.svh -- the runs of the testbench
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

      // Searching: the reference start waits while the main stream is
      // silent. After an expiry the main start meets the rest of the
      // reference symbol and expires too.
      what    = $sformatf("reference start waiting %0d cycles, TIMEOUT %0d", wait_cycles, limit);
      counted = model.counts[EVENT_TIMEOUT];
      queue_main_error();
      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, wait_cycles, 1);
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
    stimulus.queue_symbol(11, SYMBOL_BEATS);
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

    // Main symbol cut short, so the reference tail is dropped while locked.
    // Each drop counts for the waiting main start, so TIMEOUT must exceed
    // the 724 drops for the lock to hold.
    wait_idle();
    csr_write(REG_TIMEOUT, 1000);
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

    // Reference start at every beat from main index 992 to 1,056. A start
    // that waits counts the rest of the unsynchronized tail, so with TIMEOUT
    // 600 it meets the next main start, and with TIMEOUT 256 it expires.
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
  // waits and counts a cycle for each of the 512 - offset beats of the tail,
  // and either meets the main start or expires after TIMEOUT cycles and
  // leaves the main start to expire in its turn.
  task automatic window_start(input int offset, input int limit, input string ready, inout int tag);
    int    counted;
    int    first;
    bit    waits;
    bit    expires;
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

    waits   = offset >= 0;
    expires = waits && 512 - offset >= limit;
    if (ready != "1") begin
      note($sformatf("%s: %0d beats matched, %0d timeouts", what, matched_count(tag + 1),
                     model.counts[EVENT_TIMEOUT] - counted));
      csr_expect(REG_TIMEOUTS, what);
    end else begin
      expect_scenario(tag + 1, (waits && !expires) ? 4 * BAND_BEATS : 0, counted,
                      waits ? (expires ? 2 : 0) : 1, what);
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

  // ===========================================================================
  // Helpers of the timeout runs
  // ===========================================================================

  // Beats still queued at the sources are taken as sent, so that the tags
  // queued later keep their numbering.
  function automatic void flush_sources();
    main_sent_total += stimulus.main_queue.size();
    ref_sent_total  += stimulus.ref_queue.size();
    stimulus.main_queue.delete();
    stimulus.ref_queue.delete();
    main_loaded = 1'b0;
    ref_loaded  = 1'b0;
  endfunction

  // A held main port must have been seen, or the run did not test its bound.
  task automatic expect_main_held(input int least, input string what);
    note($sformatf("%s: longest main hold with output credit %0d cycles", what, ready_held_max));
    if (ready_held_max < least)
      bench_error($sformatf("%s: main port held %0d cycles only, %0d planned", what,
                            ready_held_max, least));
  endtask

  function automatic void note_matched(int first_tag, int last_tag, string what);
    string counts;
    counts = "";
    for (int tag = first_tag; tag <= last_tag; tag++)
      counts = {counts, $sformatf(" %0d", matched_count(tag))};
    note($sformatf("%s: beats matched per symbol%s", what, counts));
  endfunction

  // Searching after a main error, the main start reaches the matcher
  // together with the first of `drops` reference beats without a start flag,
  // and the reference start comes straight after the last of them. With a
  // stall, four main beats take the place of the gap before the start and
  // hold every output credit, so the first cycles of the wait do not count.
  // A TIMEOUT write can be made at write_at cycles into the wait.
  task automatic start_after_drops(input int drops, input int stall, input int timeouts,
                                   input int write_at, input int write_value, input string what,
                                   inout int tag);
    int counted;
    counted = model.counts[EVENT_TIMEOUT];
    queue_main_error();
    if (stall > 0) stimulus.queue_symbol(tag, 4, 1040, 0, 0, 1'b1, 1'b0);
    if (drops > 0) stimulus.queue_symbol(tag, drops, 2048 - 2 * drops, 0, 5, 1'b0, 1'b1);
    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, (stall > 0) ? 0 : 4, (drops > 0) ? 0 : 5);
    stall_left = stall;

    if (write_at >= 0) begin
      wait_cycles(write_at);
      timeout_in_wait = 1'b1;
      csr_write(REG_TIMEOUT, write_value);
      timeout_in_wait = 1'b0;
      csr_expect(REG_TIMEOUT, {what, ", read during the wait"});
    end
    wait_idle();
    expect_scenario(tag, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
    csr_expect(REG_REF_ERRORS, what);
    tag += 2;
  endtask

  // Locked, the main symbol ends after 128 beats and the reference carries
  // `drops` beats more, each dropped as behind while the next main start
  // waits, then a gap before the reference start. The symbol after that
  // must lock again unless the reference is left behind by TIMEOUT or more.
  task automatic start_behind_drops(input int drops, input int gap, input int timeouts,
                                    input bit relock, input string what, inout int tag);
    int counted;
    int dropped;
    int expect_drops;
    counted = model.counts[EVENT_TIMEOUT];
    dropped = model.counts[EVENT_REF_DROP];
    stimulus.queue_symbol(tag, 4 * BAND_BEATS);
    if (drops > 0) stimulus.queue_symbol(tag, drops, 8 * BAND_BEATS, 0, 0, 1'b0, 1'b1);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, gap);
    stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
    wait_idle();

    expect_scenario(tag + 1, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
    expect_drops = (drops > timeout_cycles) ? timeout_cycles : drops;
    if (model.counts[EVENT_REF_DROP] - dropped != expect_drops)
      fail($sformatf("%s: %0d reference drops, specified %0d", what,
                     model.counts[EVENT_REF_DROP] - dropped, expect_drops));
    csr_expect(REG_REF_DROPS, what);
    if (relock) expect_matched(tag + 2, tag + 2, {what, ", next symbol"});
    tag += 4;
  endtask

  // ===========================================================================
  // 13. Lost reference start flag
  // ===========================================================================

  // A main start waits while a reference symbol without its start flag is
  // dropped beat by beat. The main port must be released within TIMEOUT + 1
  // cycles, first after the core reset of power-up and then after a timeout.
  task automatic part_lost_reference_start(input int base);
    // after a core reset
    stimulus.queue_symbol(base, 400, 1248);
    for (int tag = base + 1; tag <= base + 4; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    edit_ref(base + 1, 0, 1'b0, 0);
    wait_idle();
    expect_main_held(DEFAULT_TIMEOUT - 16, "lost reference start after a core reset");
    note_matched(base + 1, base + 4, "lost reference start after a core reset");
    if (model.counts[EVENT_TIMEOUT] == 0) fail("no timeout counted for the waiting main start");

    // after a timeout: the reference pauses in symbol 10, and symbol 11
    // comes without its start flag
    ready_held_max = 0;
    for (int tag = base + 10; tag <= base + 14; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    set_ref_gap(base + 10, 500, DEFAULT_TIMEOUT + 50);
    edit_ref(base + 11, 0, 1'b0, 0);
    finish_traffic();
    expect_main_held(DEFAULT_TIMEOUT - 16, "lost reference start after a timeout");
    note_matched(base + 10, base + 14, "lost reference start after a timeout");
  endtask

  // ===========================================================================
  // 14. Reference behind
  // ===========================================================================

  // Locked, the main stream loses the last 724 beats of symbol 1, so its
  // next start waits while those beats of the reference are dropped as
  // behind. The main port must be released within TIMEOUT + 1 cycles.
  task automatic part_reference_behind(input int base);
    stimulus.queue_symbol(base, SYMBOL_BEATS, 0, 0, 1);
    stimulus.queue_symbol(base + 1, 300);
    stimulus.queue_symbol(base + 1, SYMBOL_BEATS - 300, 600, 0, 0, 1'b0, 1'b1);
    for (int tag = base + 2; tag <= base + 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    finish_traffic();

    expect_main_held(DEFAULT_TIMEOUT - 16, "reference behind");
    note_matched(base + 2, base + 5, "reference behind");
    expect_matched(base, base, "before the lost main beats");
    if (model.counts[EVENT_REF_DROP] != DEFAULT_TIMEOUT)
      fail($sformatf("%0d reference beats dropped as behind, specified %0d",
                     model.counts[EVENT_REF_DROP], DEFAULT_TIMEOUT));
    if (model.counts[EVENT_TIMEOUT] == 0) fail("no timeout counted for the waiting main start");
  endtask

  // ===========================================================================
  // 15. Timeout rule
  // ===========================================================================

  task automatic part_timeout_rule(input int base);
    int limits[2] = '{DEFAULT_TIMEOUT, 37};
    int tag;
    stimulus.queue_symbol(base, 4 * BAND_BEATS, 0, 0, 1);
    wait_idle();
    tag = base + 2;

    // Reference beats dropped under a waiting main start count, searching
    // and locked. Meeting the reference start after TIMEOUT - 1 counting
    // cycles is in time, in the TIMEOUT-th it is late.
    foreach (limits[i]) begin
      csr_write(REG_TIMEOUT, limits[i]);
      for (int drops = limits[i] - 1; drops <= limits[i] + 1; drops++) begin
        start_after_drops(drops, 0, int'(drops >= limits[i]), -1, 0,
                          $sformatf("main start with %0d drops, TIMEOUT %0d", drops, limits[i]),
                          tag);
        start_behind_drops(drops, 0, int'(drops >= limits[i]), 1'b1,
                           $sformatf("main start with %0d behind, TIMEOUT %0d", drops, limits[i]),
                           tag);
      end
    end

    // drops and then silence, in a wait of TIMEOUT - 1 and TIMEOUT cycles
    start_behind_drops(20, 16, 0, 1'b1, "main start with 20 behind and 16 silent, TIMEOUT 37",
                       tag);
    start_behind_drops(20, 17, 1, 1'b1, "main start with 20 behind and 17 silent, TIMEOUT 37",
                       tag);

    // Locked to searching in mid-wait: 40 beats behind, one out of
    // sequence, then beats without a start flag. The main start keeps its
    // count.
    csr_write(REG_TIMEOUT, 100);
    for (int total = 99; total <= 100; total++) begin
      int    counted;
      string what;
      what    = $sformatf("main start waiting %0d cycles from locked into searching", total);
      counted = model.counts[EVENT_TIMEOUT];
      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
      stimulus.queue_symbol(tag, total, 8 * BAND_BEATS, 0, 0, 1'b0, 1'b1);
      edit_ref(tag, 40, 1'b0, 8 * BAND_BEATS + 2 * 40 + 2);
      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
      stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
      wait_idle();
      expect_scenario(tag + 1, (total >= 100) ? 0 : 4 * BAND_BEATS, counted, int'(total >= 100),
                      what);
      csr_expect(REG_REF_ERRORS, what);
      csr_expect(REG_REF_DROPS, what);
      expect_matched(tag + 2, tag + 2, {what, ", next symbol"});
      tag += 4;
    end

    // Output stalls: a main start without credit keeps the reference beats,
    // so the drops that expire it are the same with and without a stall.
    start_after_drops(130, 0, 1, -1, 0, "main start with 130 drops, TIMEOUT 100", tag);
    start_after_drops(130, 60, 1, -1, 0, "main start with 130 drops, 60 stalled, TIMEOUT 100",
                      tag);
    start_after_drops(99, 60, 0, -1, 0, "main start with 99 drops, 60 stalled, TIMEOUT 100",
                      tag);

    // TIMEOUT written in mid-wait acts from the next restart.
    csr_write(REG_TIMEOUT, 600);
    start_after_drops(400, 0, 0, 40, 100, "400 drops, TIMEOUT 600 written to 100 in the wait",
                      tag);
    start_after_drops(150, 0, 1, -1, 0, "150 drops after TIMEOUT 100 was written", tag);
    start_after_drops(150, 0, 1, 40, 600, "150 drops, TIMEOUT 100 written to 600 in the wait",
                      tag);
    start_after_drops(400, 0, 0, -1, 0, "400 drops after TIMEOUT 600 was written", tag);

    // Short symbols: the start after a 10-beat symbol is held ahead of the
    // matcher, and the reference beats behind it are dropped only once it
    // is there.
    csr_write(REG_TIMEOUT, 37);
    for (int drops = 36; drops <= 37; drops++) begin
      int    counted;
      string what;
      what    = $sformatf("main start after a short symbol with %0d behind, TIMEOUT 37", drops);
      counted = model.counts[EVENT_TIMEOUT];
      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
      stimulus.queue_symbol(tag + 1, 10);
      stimulus.queue_symbol(tag + 1, drops, 20, 0, 0, 1'b0, 1'b1);
      stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
      stimulus.queue_symbol(tag + 3, 4 * BAND_BEATS);
      wait_idle();
      expect_scenario(tag + 2, (drops >= 37) ? 0 : 4 * BAND_BEATS, counted, int'(drops >= 37),
                      what);
      expect_matched(tag + 3, tag + 3, {what, ", next symbol"});
      tag += 4;
    end

    // Core reset in mid-wait, then a wait of TIMEOUT - 1 with the reset
    // value at once
    csr_write(REG_TIMEOUT, 300);
    queue_main_error();
    stimulus.queue_symbol(tag, 600, 2048 - 2 * 600, 0, 5, 1'b0, 1'b1);
    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 4, 0);
    wait_cycles(150);
    if (main_hold == 0) bench_error("no main beat waiting at the core reset");
    assert_core_reset();
    flush_sources();
    #(RESET_MIN_NS);
    release_core_reset();
    tag += 2;
    begin
      int counted;
      counted = model.counts[EVENT_TIMEOUT];
      stimulus.queue_symbol(tag, DEFAULT_TIMEOUT - 1, 2048 - 2 * (DEFAULT_TIMEOUT - 1), 0, 0,
                            1'b0, 1'b1);
      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
      wait_idle();
      expect_scenario(tag, 4 * BAND_BEATS, counted, 0, "main start with 255 drops after a core reset");
      csr_expect(REG_TIMEOUT, "after a core reset in mid-wait");
      tag += 2;
    end
    start_after_drops(DEFAULT_TIMEOUT, 0, 1, -1, 0, "main start with 256 drops after a core reset",
                      tag);

    // unchanged: a waiting reference start lets main beats pass
    timeout_edges(50, tag);
    finish_traffic();
  endtask

  // ===========================================================================
  // 16. TIMEOUT extremes
  // ===========================================================================

  task automatic part_timeout_extremes(input int base);
    int tag;

    // TIMEOUT 1: aligned streams never wait, any counting cycle expires
    csr_write(REG_TIMEOUT, 1);
    stimulus.queue_symbol(base, SYMBOL_BEATS);
    stimulus.queue_symbol(base + 1, SYMBOL_BEATS);
    wait_idle();
    expect_matched(base, base + 1, "aligned streams with TIMEOUT 1");
    expect_counters_zero("aligned streams with TIMEOUT 1");
    tag = base + 2;

    // One drop expires the main start. The reference start after it meets
    // main beats below 1,024, which drop it without counting. Behind, the
    // main stream leaves the reference one or two beats behind, so the next
    // main start expires in its turn.
    for (int drops = 0; drops <= 2; drops++) begin
      start_after_drops(drops, 0, (drops >= 1) ? 1 : 0, -1, 0,
                        $sformatf("main start with %0d drops, TIMEOUT 1", drops), tag);
      start_behind_drops(drops, 0, (drops >= 1) ? 2 : 0, drops == 0,
                         $sformatf("main start with %0d behind, TIMEOUT 1", drops), tag);
    end

    // TIMEOUT 65,535: 500 beats behind and then silence, a wait of 65,534
    // and of 65,535 cycles
    watchdog_ns = watchdog_ns + 3.0 * 65536.0 * period_ns;
    csr_write(REG_TIMEOUT, 65535);
    start_behind_drops(500, 65534 - 500, 0, 1'b1,
                       "main start waiting 65,534 cycles, TIMEOUT 65,535", tag);
    start_behind_drops(500, 65535 - 500, 1, 1'b1,
                       "main start waiting 65,535 cycles, TIMEOUT 65,535", tag);
    expect_main_held(65535 - 16, "TIMEOUT 65,535");
    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
    finish_traffic();
  endtask

  // ===========================================================================
  // 17. Reference start after an unlock
  // ===========================================================================

  // A locked main beat at index 1,900 waits, then an out-of-sequence
  // reference beat unlocks and a reference start follows. The main beat
  // passes and stops waiting, and the start gets a count of its own. It
  // counts the idle cycles before the next main start, which the count of
  // the main beat would have expired at TIMEOUT 256.
  task automatic part_start_after_unlock(input int base);
    int limits[2] = '{300, DEFAULT_TIMEOUT};
    int waits[2]  = '{250, DEFAULT_TIMEOUT - 12};
    int counted;
    int tag;
    tag = base;
    foreach (limits[i]) begin
      csr_write(REG_TIMEOUT, limits[i]);
      counted = model.counts[EVENT_TIMEOUT];
      stimulus.queue_symbol(tag, 950, 0, 0, 1);
      stimulus.queue_symbol(tag, SYMBOL_BEATS - 950, 1900, 0, 0, 1'b1, 1'b0);
      stimulus.queue_symbol(tag, 1, 1902, 0, waits[i], 1'b0, 1'b1);
      stimulus.queue_symbol(tag + 1, SYMBOL_BEATS, 0, 40, 0);
      wait_idle();
      expect_scenario(tag + 1, SYMBOL_BEATS, counted, 0,
                      {$sformatf("reference start after a locked wait of %0d cycles that ends in ",
                                 waits[i]),
                       $sformatf("a reference error, TIMEOUT %0d", limits[i])});
      tag += 10;
    end
    finish_traffic();
  endtask

  // ===========================================================================
  // 18. Realignment after a lost reference start
  // ===========================================================================

  // Streams at full rate, the reference start flag of symbol 1 lost after a
  // core reset. The main start expires and leaves its stream TIMEOUT beats
  // behind, less than half a symbol, so symbol 2 must lock.
  task automatic part_realign_lost_start(input int base);
    stimulus.queue_symbol(base, 400, 1248);
    for (int tag = base + 1; tag <= base + 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
    edit_ref(base + 1, 0, 1'b0, 0);
    finish_traffic();
    note_matched(base + 1, base + 5, "lost reference start after a core reset");
    expect_matched(base + 2, base + 5, "symbols after a lost reference start");
    if (model.counts[EVENT_TIMEOUT] != 1)
      fail($sformatf("%0d timeouts after a lost reference start, specified 1",
                     model.counts[EVENT_TIMEOUT]));
  endtask

  // ===========================================================================
  // 19. Output stalls in a wait
  // ===========================================================================

  // Locked, a main symbol of 5 beats and `drops` reference beats behind it.
  // The output stalls from the first beat, so the 5 beats take every credit
  // and the next main start, held until they leave, waits at the matcher
  // without credit.
  task automatic short_behind_stall(input int drops, input int stall, input int timeouts,
                                    input string what, inout int tag);
    int counted;
    int dropped;
    int expect_drops;
    counted = model.counts[EVENT_TIMEOUT];
    dropped = model.counts[EVENT_REF_DROP];
    stimulus.queue_symbol(tag, 5);
    stimulus.queue_symbol(tag, drops, 10, 0, 0, 1'b0, 1'b1);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
    stall_left = stall;
    wait_idle();

    expect_scenario(tag + 1, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
    expect_drops = (drops > timeout_cycles) ? timeout_cycles : drops;
    if (model.counts[EVENT_REF_DROP] - dropped != expect_drops)
      fail($sformatf("%s: %0d reference drops, specified %0d", what,
                     model.counts[EVENT_REF_DROP] - dropped, expect_drops));
    csr_expect(REG_REF_DROPS, what);
    tag += 4;
  endtask

  // Locked, the five beats after a pause of both streams take every output
  // credit of a stall, and the next main beat waits at the matcher. A
  // reference beat out of sequence then reaches the head of an empty FIFO.
  // It must stay there until credit returns, so the FIFO fills behind it and
  // the reference port is held to the end of the stall.
  task automatic bad_reference_in_stall(input bit flagged, input string what, inout int tag);
    int counted;
    int first;
    int held;
    counted = model.counts[EVENT_TIMEOUT];
    first   = stimulus.main_queued_total;
    stimulus.queue_symbol(tag, 100);
    stimulus.queue_symbol(tag, 5, 200, 40, 40);
    stimulus.queue_symbol(tag, 40, 210, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(tag, 40, 210, 0, 20, 1'b0, 1'b1);
    edit_ref(tag, 0, flagged, 300);

    // The next reference start comes late, so that it does not meet the
    // last main beats of this symbol passing, which would drop it.
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 40);

    // Stall from the middle of the pause, with every credit returned. The
    // reference port is full about 55 cycles into the stall.
    while (main_sent_total < first + 100) @(negedge clk);
    wait_cycles(20);
    stall_left = 150;
    held       = 0;
    repeat (150) begin
      @(negedge clk);
      if (ref_hold > held) held = ref_hold;
    end
    note($sformatf("%s: reference port held %0d cycles", what, held));
    if (held < 80)
      fail($sformatf("%s: reference port held %0d cycles of the 150-cycle stall, 80 at least",
                     what, held));
    wait_idle();

    expect_scenario(tag, 105, counted, 0, what);
    csr_expect(REG_REF_ERRORS, what);
    csr_expect(REG_REF_DROPS, what);
    expect_matched(tag + 1, tag + 1, {what, ", next symbol"});
    tag += 2;
  endtask

  task automatic part_output_stall_wait(input int base);
    int tag;
    int counted;
    stimulus.queue_symbol(base, 4 * BAND_BEATS, 0, 0, 1);
    wait_idle();
    tag = base + 2;

    // The reference beats behind stay through the stall, so the 256th drop
    // expires the main start whatever the back-pressure.
    short_behind_stall(300, 0, 1, "main start with 300 behind, TIMEOUT 256", tag);
    core_reset_pulse(400.0);
    wait_cycles(8);
    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 0, 1);
    wait_idle();
    tag += 2;
    short_behind_stall(300, 150, 1, "main start with 300 behind, 150 stalled, TIMEOUT 256", tag);
    core_reset_pulse(400.0);
    wait_cycles(8);
    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 0, 1);
    wait_idle();
    tag += 2;
    short_behind_stall(255, 150, 0, "main start with 255 behind, 150 stalled, TIMEOUT 256", tag);

    // Searching, a reference start waits behind main beats above 1,024 that
    // a stall longer than TIMEOUT holds at the matcher. It counts none of
    // those cycles and meets the main start after them.
    counted = model.counts[EVENT_TIMEOUT];
    queue_main_error();
    stimulus.queue_symbol(tag, 12, 2024, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 8);
    stall_left = DEFAULT_TIMEOUT + 50;
    wait_idle();
    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 0,
                    "reference start through a 306-cycle output stall, TIMEOUT 256");
    tag += 2;

    // A reference start waits while 200 main beats in sequence above 1,024
    // pass, with TIMEOUT 100.
    csr_write(REG_TIMEOUT, 100);
    counted = model.counts[EVENT_TIMEOUT];
    queue_main_error();
    stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, 0, 1'b1, 1'b0);
    wait_main_beat(tag, SYMBOL_BEATS - 201);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 8);
    wait_idle();
    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 1,
                    "reference start while 200 main beats pass, TIMEOUT 100");
    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
    tag += 2;

    // locked, a reference beat out of sequence in a stall without credit
    bad_reference_in_stall(1'b0, "reference beat of a wrong index in a stall without credit", tag);
    bad_reference_in_stall(1'b1, "reference beat flagged on index 300 in a stall without credit",
                           tag);
    finish_traffic();
  endtask

  // ===========================================================================
  // Helpers of the reference wait runs
  // ===========================================================================

  // Main beats flagged on a nonzero index, stepping from first_index through
  // 2 to 2,046
  function automatic void queue_main_flagged(int tag, int count, int first_index);
    stim_t item;
    stimulus.symbol_main_start[tag] = stimulus.main_queued_total;
    for (int beat = 0; beat < count; beat++) begin
      item.beat.start = 1'b1;
      item.beat.index = 11'(2 + (first_index - 2 + 2 * beat) % 2046);
      item.beat.data  = {stimulus.word(), stimulus.word()};
      item.gap        = 0;
      item.tag        = tag;
      stimulus.main_queue.push_back(item);
      stimulus.main_queued_total++;
    end
  endfunction

  // Counters read over the register port against the counts that the rule
  // gives, then against the model
  task automatic expect_counter(input logic [7:0] addr, input int want, input string what);
    logic [31:0] value;
    csr_read(addr, value);
    if (value !== 32'(want))
      fail($sformatf("%s: counter 0x%02h reads %0d, specified %0d", what, addr, value, want));
    csr_expect(addr, what);
  endtask

  task automatic begin_ref_wait(input int limit, output int timeouts);
    logic [31:0] value;
    csr_write(REG_TIMEOUT, limit);
    csr_read(REG_TIMEOUTS, value);
    timeouts     = int'(value);
    ref_held_max = 0;
    ref_bound_on = 1'b1;
  endtask

  // A held reference port must have been seen, or the run did not test its
  // bound.
  task automatic end_ref_wait(input int least, input int timeouts, input string what);
    wait_idle();
    note($sformatf("%s: longest reference hold %0d cycles", what, ref_held_max));
    if (ref_held_max < least)
      bench_error($sformatf("%s: reference port held %0d cycles only, %0d planned", what,
                            ref_held_max, least));
    expect_counter(REG_TIMEOUTS, timeouts, what);
    csr_expect(REG_STATUS, what);
  endtask

  // Both streams lock again at the next symbol.
  task automatic relock_after_wait(input int tag, input string what);
    ref_bound_on = 1'b0;
    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
    stimulus.queue_symbol(tag, 4 * BAND_BEATS);
    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
    finish_traffic();
    expect_matched(tag, tag + 1, {what, ", next symbols"});
  endtask

  // ===========================================================================
  // 20. Reference start among unsynchronized main beats
  // ===========================================================================

  // After a core reset the main stream sends beats of index 1,024 and above
  // with no start, so each is unsynchronized and passes. Each reference
  // start that arrives among them must expire after TIMEOUT of them. An
  // output stall that holds such a beat at the matcher holds the count, so
  // the start waits through it and expires after it.
  task automatic part_ref_wait_unsynchronized(input int base);
    int    timeouts;
    string what;
    what = "two reference starts among unsynchronized main beats, TIMEOUT 100";
    begin_ref_wait(100, timeouts);
    for (int pass = 0; pass < 2; pass++)
      stimulus.queue_symbol(base, 512, 1024, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(base + 1, 2 * BAND_BEATS, 0, 0, 40, 1'b0, 1'b1);
    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 300, 1'b0, 1'b1);
    end_ref_wait(100 - 16, timeouts + 2, what);

    what = "reference start through a 300-cycle output stall, TIMEOUT 100";
    begin_ref_wait(100, timeouts);
    stimulus.queue_symbol(base + 3, 512, 1024, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(base + 4, 2 * BAND_BEATS, 0, 0, 60, 1'b0, 1'b1);
    wait_cycles(30);
    stall_left = 300;
    end_ref_wait(100 - 16, timeouts + 1, what);
    if (out_stall_max < 290) bench_error("output stall shorter than intended");
    relock_after_wait(base + 5, "unsynchronized main beats");
  endtask

  // ===========================================================================
  // 21. Reference start among main beats that leave their sequence
  // ===========================================================================

  // A main start expires with no reference, so the beats of its symbol pass
  // in sequence. A reference start arrives among them at index 1,024 and
  // above, where they neither count nor drop it, and an output stall holds
  // one of them. The main stream then leaves its sequence, by a beat after
  // index 2,046 or at a wrong index, and from there the start must expire
  // after TIMEOUT beats out of sequence, with a stall among them.
  task automatic part_ref_wait_sequence_errors(input int base);
    int    timeouts;
    string what;
    what = "reference start among main beats in sequence, then after index 2,046, TIMEOUT 100";
    begin_ref_wait(100, timeouts);
    stimulus.queue_symbol(base, SYMBOL_BEATS, 0, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(base + 1, 300, 1024, 0, 0, 1'b1, 1'b0);
    wait_main_beat(base, 550);
    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 0, 1'b0, 1'b1);
    wait_main_beat(base, 700);
    stall_left = 150;
    wait_main_beat(base + 1, 40);
    stall_left = 60;
    end_ref_wait(100 - 16, timeouts + 2, what);
    expect_counter(REG_MAIN_ERRORS, 1, what);

    what = "reference start among main beats in sequence, then at a wrong index, TIMEOUT 100";
    begin_ref_wait(100, timeouts);
    stimulus.queue_symbol(base + 3, 800, 0, 0, 0, 1'b1, 1'b0);
    stimulus.queue_symbol(base + 4, 174, 1700, 0, 0, 1'b1, 1'b0);
    wait_main_beat(base + 3, 550);
    stimulus.queue_symbol(base + 5, 2 * BAND_BEATS, 0, 0, 0, 1'b0, 1'b1);
    end_ref_wait(100 - 16, timeouts + 2, what);
    expect_counter(REG_MAIN_ERRORS, 2, what);
    relock_after_wait(base + 6, "main beats out of sequence");
  endtask

  // ===========================================================================
  // 22. Reference start among flagged main beats
  // ===========================================================================

  // Main beats flagged on a nonzero index are sequence errors and pass, and
  // below index 1,024 they do not drop a reference start either. Each start
  // that arrives among them must expire after TIMEOUT cycles.
  task automatic part_ref_wait_flagged(input int base);
    int    timeouts;
    string what;
    what = "two reference starts among flagged main beats, TIMEOUT 100";
    begin_ref_wait(100, timeouts);
    queue_main_flagged(base, 700, 900);
    stimulus.queue_symbol(base + 1, 2 * BAND_BEATS, 0, 0, 40, 1'b0, 1'b1);
    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 200, 1'b0, 1'b1);
    end_ref_wait(100 - 16, timeouts + 2, what);
    expect_counter(REG_MAIN_ERRORS, 700, what);
    relock_after_wait(base + 3, "flagged main beats");
  endtask

  // ===========================================================================
  // 23. Reference starts at TIMEOUT 1
  // ===========================================================================

  // Each start of a row of one-beat reference symbols meets a main beat out
  // of order, expires in its first cycle at the matcher and counts a
  // timeout, so the reference port is never held. TIMEOUT 0 acts as 1.
  task automatic part_ref_wait_timeout_one(input int base);
    int    timeouts;
    string what;
    what = "41 reference starts among unsynchronized main beats, TIMEOUT 1";
    begin_ref_wait(1, timeouts);
    stimulus.queue_symbol(base, 300, 1448, 0, 0, 1'b1, 1'b0);
    for (int start = 0; start < 40; start++)
      stimulus.queue_symbol(base + 1, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
    end_ref_wait(0, timeouts + 41, what);

    what = "17 reference starts among flagged main beats, TIMEOUT 0";
    begin_ref_wait(0, timeouts);
    queue_main_flagged(base + 3, 200, 1000);
    for (int start = 0; start < 16; start++)
      stimulus.queue_symbol(base + 4, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
    stimulus.queue_symbol(base + 5, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
    end_ref_wait(0, timeouts + 17, what);
    expect_counter(REG_MAIN_ERRORS, 200, what);

    // An unsynchronized main beat below index 1,024 drops a reference start
    // as it passes, but the cycle counts as well, so at TIMEOUT 1 the start
    // expires in it and a timeout is counted.
    what = "13 reference starts among unsynchronized main beats below 1,024, TIMEOUT 1";
    begin_ref_wait(1, timeouts);
    stimulus.queue_symbol(base + 6, 200, 400, 0, 0, 1'b1, 1'b0);
    for (int start = 0; start < 12; start++)
      stimulus.queue_symbol(base + 7, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
    stimulus.queue_symbol(base + 8, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
    end_ref_wait(0, timeouts + 13, what);
    relock_after_wait(base + 9, "reference starts at TIMEOUT 1");
  endtask

  // ===========================================================================
  // 24. Readback at full rate
  // ===========================================================================

  // Symbols of `beats` beats follow one another at full rate on both ports,
  // and from main beat 2,000 on each word is read back, of bins that the
  // symbols hold and of one that they do not. The traffic must outlast the
  // readbacks.
  task automatic full_rate_readbacks(input int beats, input int symbols, inout int tag);
    int first;
    int read_bins[$];
    first = tag;
    for (int count = 0; count < symbols; count++) stimulus.queue_symbol(tag + count, beats);
    tag += symbols;

    if (2 * beats > 470) read_bins.push_back(470);
    read_bins.push_back(1);
    read_bins.push_back(beats + 1);
    read_bins.push_back(2 * beats - 2);
    read_bins.push_back(random_range(0, 2 * beats - 1));
    read_bins.push_back(random_range(1536, 2047));

    while (main_sent_total < stimulus.symbol_main_start[first] + 2000) @(negedge clk);
    foreach (read_bins[i]) begin
      readback_busy(read_bins[i], 1'b0, 1'b1);
      readback_busy(read_bins[i], 1'b1, 1'b1);
    end
    if (stimulus.main_queue.size() == 0)
      bench_error($sformatf("symbols of %0d beats ended before the last readback", beats));
    note($sformatf("symbols of %0d beats: %0d readbacks from main beat 2,000 on",
                   beats, 2 * read_bins.size()));
    wait_idle();
    expect_matched(first, tag - 1, $sformatf("symbols of %0d beats with readbacks", beats));
  endtask

  // DONE comes at most 80 ns and 20 cycles (347 ns) after the write's request
  // rises: two reg_clk edges and four clk edges to the write, then 16 cycles.
  // The acknowledge comes 200 ns after the request at the earliest, and a read
  // raised at the next reg_clk edge crosses as the write does, so it is
  // performed more than 80 ns and 3 cycles after that, past 360 ns.
  task automatic part_readback_full_rate(input int base);
    int tag;
    tag = base;
    csr_write(REG_TIMEOUT, 4000);
    full_rate_readbacks(256, 40, tag);
    full_rate_readbacks(64, 160, tag);
    full_rate_readbacks(100, 100, tag);
    full_rate_readbacks(512, 20, tag);
    next_part("readback_done");
    part_readback_done(base + 400);
  endtask

  // At a clk period of 40 ns the first RB_ADDR read after the write's
  // acknowledge is performed less than DONE_CYCLES cycles after the write.
  // Each readback is made in a symbol that takes its bin and while beats of
  // its half pass, so that its memory is written in every cycle and DONE must
  // still be low at that read. The first symbol after the core reset is even.
  task automatic part_readback_done(input int base);
    real normal_period;
    normal_period = period_ns;
    watchdog_ns   = watchdog_ns + real'(4 * SYMBOL_BEATS) * SLOW_PERIOD_NS;
    set_clk_period(SLOW_PERIOD_NS);
    for (int count = 0; count < 4; count++) stimulus.queue_symbol(base + count, SYMBOL_BEATS);

    // even bins in an even symbol, odd bins in an odd one
    wait_main_beat(base + 2, 200);
    readback_busy(470, 1'b0, 1'b0, 1'b1);
    wait_main_beat(base + 2, 700);
    readback_busy(1500, 1'b1, 1'b0, 1'b1);
    wait_main_beat(base + 3, 200);
    readback_busy(301, 1'b1, 1'b0, 1'b1);
    wait_main_beat(base + 3, 700);
    readback_busy(1999, 1'b0, 1'b0, 1'b1);
    if (stimulus.main_queue.size() == 0)
      bench_error("symbols at the slow clk ended before the last readback");
    note("4 readbacks with DONE read before the readback can have completed");
    wait_idle();
    expect_matched(base, base + 3, "symbols with readbacks at the slow clk");
    set_clk_period(normal_period);
  endtask

  // ===========================================================================
  // 25. Smoothed power at SMOOTH 15
  // ===========================================================================

  real    reference_power_sum;
  longint reference_power_count;

  function automatic real bin_power(logic [31:0] bin);
    real real_part;
    real imag_part;
    real_part = real'($signed(bin[15:0]));
    imag_part = real'($signed(bin[31:16]));
    return real_part * real_part + imag_part * imag_part;
  endfunction

  // Symbols of 64 beats over bands 0 and 1 at full rate, queued as they are
  // taken, with the power of every reference bin summed
  task automatic smoothing_traffic(input int symbols, inout int tag);
    stim_t item;
    for (int count = 0; count < symbols; count++) begin
      while (stimulus.ref_queue.size() > 4 * 64) @(negedge clk);
      stimulus.queue_symbol(tag, 64);
      for (int beat = 64; beat > 0; beat--) begin
        item = stimulus.ref_queue[stimulus.ref_queue.size() - beat];
        reference_power_sum   += bin_power(item.beat.data[31:0]) + bin_power(item.beat.data[63:32]);
        reference_power_count += 2;
      end
      tag++;
    end
    wait_idle();
  endtask

  // Mean stored power of 32 bins of bands 0 and 1, of both parities
  task automatic smoothed_power(output real mean);
    logic [31:0] word;
    real         sum;
    sum = 0.0;
    for (int k = 0; k < 32; k++) begin
      readback_word(4 * k + k % 2, 1'b1, word);
      sum += real'(power_int(word[15:0]));
    end
    mean = sum / 32.0;
  endtask

  // Every bin is cleared by its first pass and then updated 400 times at
  // SMOOTH 4 and 2,000 times at SMOOTH 15. One lane updates a bin in every
  // other symbol.
  task automatic part_smoothing_drift(input int base);
    int  tag;
    int  passes;
    real first_mean;
    real last_mean;
    real reference_mean;
    real drift;
    real ratio;
    tag    = base;
    passes = (model.update_lanes == 1) ? 2 : 1;
    csr_write(REG_TIMEOUT, 4000);
    csr_write(REG_FLOOR, 0);
    csr_write(REG_BAND + 0, 32'h0000_0801);
    csr_write(REG_BAND + 1, 32'h0000_0801);
    csr_write(REG_CONTROL, 4);
    watchdog_ns           = watchdog_ns + real'(2401 * passes * 64) * period_ns;
    stimulus.gauss_sigma  = 3000;
    reference_power_sum   = 0.0;
    reference_power_count = 0;

    smoothing_traffic(401 * passes, tag);
    smoothed_power(first_mean);
    csr_write(REG_CONTROL, 15);
    smoothing_traffic(2000 * passes, tag);
    smoothed_power(last_mean);
    stimulus.gauss_sigma = 0;

    reference_mean = reference_power_sum / real'(reference_power_count);
    drift          = last_mean / first_mean;
    ratio          = last_mean / reference_mean;
    note($sformatf("mean reference power %0.4g, stored power %0.4g after SMOOTH 4, %0.4g after SMOOTH 15",
                   reference_mean, first_mean, last_mean));
    note($sformatf("stored power after SMOOTH 15: %0.4f of its SMOOTH 4 value, %0.4f of the mean reference",
                   drift, ratio));
    if (drift < 0.97 || drift > 1.03)
      fail({$sformatf("smoothed power drifted to %0.4f of its SMOOTH 4 value over 2,000 updates at ",
                      drift),
            "SMOOTH 15, over the 3% limit"});
    if (ratio < 0.9 || ratio > 1.1)
      fail({$sformatf("smoothed power at SMOOTH 15 is %0.4f of the mean reference power, ", ratio),
            "over the 10% limit"});
    expect_matched(base, tag - 1, "64-beat symbols at full rate");
  endtask

  // ===========================================================================
  // 26. SMOOTH written while beats are in flight
  // ===========================================================================

  localparam int SMOOTH_WRITES = 10;
  localparam int WINDOW_SPACE  = 64;

  // The copies are made COPY_LEAD cycles before the write's request, so
  // that they cover every beat in flight when it is performed.
  task automatic smooth_write(input logic [3:0] value);
    copies_begin(value);
    wait_cycles(COPY_LEAD);
    csr_write(REG_CONTROL, 32'(value));
  endtask

  // Whether main beat `beat` lies WINDOW_SPACE beats or more from every
  // beat of `taken` within a symbol, so that the windows of two writes
  // never share a bin
  function automatic bit window_free(int taken[$], int beat);
    int distance;
    foreach (taken[i]) begin
      distance = (beat - taken[i]) % SYMBOL_BEATS;
      if (distance < 0) distance += SYMBOL_BEATS;
      if (distance < WINDOW_SPACE || distance > SYMBOL_BEATS - WINDOW_SPACE) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Both ports at full rate, with every band cleared in the first two
  // symbols and adapted from then on at SMOOTH 4. SMOOTH is written with 0,
  // 15, 0 and so on, 300 to 700 beats apart, and the traffic goes on for
  // three symbols after the last write, so that a bin of its window is
  // adapted again with the reciprocal that the write left and cancelled
  // with the weight that this gives.
  task automatic part_smooth_in_flight(input int base);
    int         write_beats[$];
    int         beat;
    int         symbols;
    logic [3:0] value;
    csr_write(REG_TIMEOUT, 4000);

    beat = 2 * SYMBOL_BEATS + random_range(40, 200);
    for (int write = 0; write < SMOOTH_WRITES; write++) begin
      if (write > 0) beat += random_range(300, 700);
      while (!window_free(write_beats, beat)) beat += 16;
      write_beats.push_back(beat);
    end
    symbols     = (beat + WINDOW_SPACE) / SYMBOL_BEATS + 4;
    watchdog_ns = watchdog_ns + real'(symbols * SYMBOL_BEATS) * period_ns;
    stimulus.uniform_amplitude = 4096;
    for (int count = 0; count < symbols; count++) stimulus.queue_symbol(base + count, SYMBOL_BEATS);
    stimulus.uniform_amplitude = 0;

    value = 4'd0;
    foreach (write_beats[write]) begin
      wait_main_beat(base, write_beats[write]);
      smooth_write(value);
      value = (value == 4'd0) ? 4'd15 : 4'd0;
    end
    if (main_sent_total >= stimulus.symbol_main_start[base + symbols - 3])
      bench_error("the last CONTROL write came less than three symbols before the end of traffic");
    finish_traffic();
    copies_end();
    expect_matched(base, base + symbols - 1, "symbols with CONTROL writes");
  endtask

  // ===========================================================================
  // Runs of the timeout parts
  // ===========================================================================

  // Each part starts from a core reset with no traffic, and takes tags from
  // its base up.
  task automatic next_part(input string name);
    note({"part ", name});
    core_reset_pulse(400.0);
    wait_cycles(8);
    ready_held_max = 0;
  endtask

  task automatic run_part(input string name);
    power_up(400.0);
    stimulus.make_channel(11000);
    case (name)
      "lost_reference_start":     part_lost_reference_start(0);
      "reference_behind":         part_reference_behind(0);
      "timeout_rule":             part_timeout_rule(0);
      "timeout_extremes":         part_timeout_extremes(0);
      "start_after_unlock":       part_start_after_unlock(0);
      "output_stall_wait":        part_output_stall_wait(0);
      "ref_wait_unsynchronized":  part_ref_wait_unsynchronized(0);
      "ref_wait_sequence_errors": part_ref_wait_sequence_errors(0);
      "ref_wait_flagged":         part_ref_wait_flagged(0);
      "ref_wait_timeout_one":     part_ref_wait_timeout_one(0);
      "readback_full_rate":       part_readback_full_rate(0);
      "smoothing_drift":          part_smoothing_drift(0);
      "smooth_in_flight":         part_smooth_in_flight(0);
      default:                    part_realign_lost_start(0);
    endcase
  endtask

  // The sign-off command takes twelve runs, so the parts also follow the
  // runs that they extend.
  task automatic run_sequence_errors_parts();
    run_sequence_errors();
    next_part("lost_reference_start");
    part_lost_reference_start(1000);
    next_part("reference_behind");
    part_reference_behind(2000);
    next_part("realign_lost_start");
    part_realign_lost_start(3000);
    next_part("ref_wait_unsynchronized");
    part_ref_wait_unsynchronized(4000);
    next_part("ref_wait_sequence_errors");
    part_ref_wait_sequence_errors(5000);
    next_part("ref_wait_flagged");
    part_ref_wait_flagged(6000);
  endtask

  task automatic run_output_stall_parts();
    run_output_stall();
    next_part("output_stall_wait");
    part_output_stall_wait(1000);
  endtask

  task automatic run_readback_parts();
    run_readback();
    next_part("readback_full_rate");
    part_readback_full_rate(1000);
  endtask

  task automatic run_extremes_parts();
    run_extremes();
    next_part("smoothing_drift");
    part_smoothing_drift(1000);
    next_part("smooth_in_flight");
    part_smooth_in_flight(10000);
  endtask

  task automatic run_cyclic_prefix_parts();
    run_cyclic_prefix();
    next_part("timeout_rule");
    part_timeout_rule(1000);
    next_part("timeout_extremes");
    part_timeout_extremes(3000);
    next_part("start_after_unlock");
    part_start_after_unlock(4000);
    next_part("ref_wait_timeout_one");
    part_ref_wait_timeout_one(5000);
  endtask
