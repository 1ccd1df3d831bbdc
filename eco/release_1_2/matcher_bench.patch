--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,32 +23,135 @@
 
 Each run is selected by ``+test=NAME``.
 
-====================  ========================================================
-Run                   Content
-====================  ========================================================
-``workload``          sustained full-rate traffic with the output always
-                      ready; prints the throughput and latency figures and
-                      gives the activity for power
-``backpressure``      random and patterned output back-pressure
-``cyclic_prefix``     idle gaps of 375 cycles, reference lead and lag, waits
-                      of TIMEOUT - 1, TIMEOUT and TIMEOUT + 1 cycles
-``sequence_errors``   lost start flags on each stream, out-of-sequence beats,
-                      a reference start at every beat across main index 1,024
-                      while searching
-``short_symbols``     symbols of 1 to 64 beats, with the reference late
-``band_control``      enable, step size, freeze and clear per band, with
-                      timeouts that cut clear passes
-``readback``          indirect weight and normalizer readback, with and
-                      without traffic
-``extremes``          saturation, slowest smoothing, power floor at both ends
-``output_stall``      long output stalls with the reference ahead
-``core_reset``        core reset in mid-traffic, in every cycle of a register
-                      crossing, and an access in the first cycle after it
-``register_reset``    register reset in mid-traffic and in a crossing
-``both_resets``       both resets in each order while a request crosses
-====================  ========================================================
+========================  ====================================================
+Run                       Content
+========================  ====================================================
+``workload``              sustained full-rate traffic with the output always
+                          ready; prints the throughput and latency figures and
+                          gives the activity for power
+``backpressure``          random and patterned output back-pressure
+``cyclic_prefix``         idle gaps of 375 cycles, reference lead and lag,
+                          waits of TIMEOUT - 1, TIMEOUT and TIMEOUT + 1 cycles
+``sequence_errors``       lost start flags on each stream, out-of-sequence
+                          beats, a reference start at every beat across main
+                          index 1,024 while searching
+``short_symbols``         symbols of 1 to 64 beats, with the reference late
+``band_control``          enable, step size, freeze and clear per band, with
+                          timeouts that cut clear passes
+``readback``              indirect weight and normalizer readback, with and
+                          without traffic
+``extremes``              saturation, slowest smoothing, power floor at both
+                          ends
+``output_stall``          long output stalls with the reference ahead
+``core_reset``            core reset in mid-traffic, in every cycle of a
+                          register crossing, and an access in the first cycle
+                          after it
+``register_reset``        register reset in mid-traffic and in a crossing
+``both_resets``           both resets in each order while a request crosses
+``lost_reference_start``  a main start waiting while a reference symbol
+                          without its start flag is dropped, after a core
+                          reset and after a timeout
+``reference_behind``      724 main beats lost while locked, the next main
+                          start waiting while the reference beats behind are
+                          dropped
+``timeout_rule``          drops counted for a waiting main start, searching
+                          and locked, at TIMEOUT - 1, TIMEOUT and TIMEOUT + 1
+                          (256 and 37), drops and then silence, a wait from
+                          locked into searching, output stalls while
+                          reference beats wait to be dropped, TIMEOUT written
+                          in mid-wait, short symbols, a core reset in
+                          mid-wait, a waiting reference start while main beats
+                          pass
+``timeout_extremes``      TIMEOUT 1 and 65,535
+``start_after_unlock``    a reference start after a locked wait of 250 and
+                          244 cycles that ends in a reference error, which
+                          waits with a count of its own through 40 idle main
+                          cycles
+``realign_lost_start``    relock at the next symbol after a lost reference
+                          start flag, both streams at full rate
+``output_stall_wait``     reference beats behind a waiting main start kept
+                          through a 150-cycle output stall (300 and 255
+                          behind), a waiting reference start through a
+                          306-cycle stall, one that waits while 200 main
+                          beats pass at TIMEOUT 100, and a reference beat out
+                          of sequence (wrong index, flag on index 300) kept
+                          at the head of a full FIFO under a locked main beat
+                          through a 150-cycle stall without credit
+========================  ====================================================
 
-3. Mutants
+The sign-off command takes twelve runs at most, so the last seven runs above
+also follow three of the first twelve, each after a core reset.
+``sequence_errors`` goes on with ``lost_reference_start``,
+``reference_behind`` and ``realign_lost_start``, ``cyclic_prefix`` with
+``timeout_rule``, ``timeout_extremes`` and ``start_after_unlock``, and
+``output_stall`` with ``output_stall_wait``.
+
+Three parts of the first twelve runs were written to the release 1.1 rule and
+now follow the release 1.2 rule. The part of ``sequence_errors`` in which a
+main symbol loses its last 724 beats runs with TIMEOUT 1000, because every
+reference beat dropped as behind counts for the waiting main start, and the
+symbol after a lost reference start flag is sent on both streams. A
+reference start no longer counts while main beats pass, so the reference
+start of ``cyclic_prefix`` that waits TIMEOUT - 1 to TIMEOUT + 1 cycles waits
+with the main stream silent, and in ``sequence_errors`` a reference start
+that waits from main index 1,024 on meets the main start at TIMEOUT 256 too.
+
+3. Main port bound
+==================
+
+Every run checks, apart from the model, that ``s_axis_main_tready`` is never
+low with a main beat offered for more than TIMEOUT + 1 cycles with output
+credit. The bound is derived from section 9.6 of the block specification.
+
+While TREADY is low, the edge and skid registers hold the last two main beats
+transferred. Unless one of them is a start of symbol, which the short-symbol
+hold may keep in the edge register while the FIFO drains, the main FIFO is
+full, and the head of a full FIFO is at the matcher. A main beat at the
+matcher with output credit either leaves in that cycle or counts, so it
+leaves at the end of its TIMEOUT-th cycle with credit at the latest. A full
+FIFO takes no beat at the edge at which its head leaves, so the beat in the
+edge register enters at the next edge, and TREADY, driven from a flop, is
+high in the cycle after it. This adds one cycle.
+
+The cycles without credit are left out of the count, and the bench cannot see
+the credits. A cycle is counted only if ``m_axis_out_tready`` was high in it
+and in the cycle before, because a beat that was at the output then has just
+returned its credit, and otherwise at most four beats that left the matcher
+in the last four edges are still out. Holds with a start of symbol in the
+edge registers are not checked. TIMEOUT is taken as the largest value written
+since the block last held no main beat.
+
+4. Release 1.2 timeout
+======================
+
+The model follows version 2 of the release 1.2 timeout rule. The count
+belongs to the waiting beat and restarts only when the next cycle has
+another waiting beat or none, so a reference drop never restarts it. While a
+main beat is at the matcher, nothing happens in a cycle without output
+credit, and reference beats behind or out of sequence wait for the credit.
+A waiting reference start counts only the cycles with no main beat at the
+matcher.
+
+The rule leaves the following cases to the reader, and the model takes the
+reading given here.
+
+* A reference start counts in a cycle without output credit when the main
+  FIFO head is empty, as the idle cycles of a cyclic prefix do.
+* A main beat at the head of its FIFO while locked is the waiting beat even
+  when it is out of sequence. It never counts and passes in the first cycle
+  with credit.
+* A reference start can wait without counting for as long as main beats of
+  index 1,024 and above, or main beats with a flag on a nonzero index, keep
+  coming. Ordered streams bound this to half a symbol.
+
+After an expiry the reference leads the main stream by about TIMEOUT beats,
+and a reference start that arrives while main beats of index 1,024 and above
+pass waits for the main start. ``realign_lost_start`` relocks at the next
+symbol. When the main stream loses more than half a symbol, or the reference
+is left behind by more than TIMEOUT beats (``reference_behind`` after the
+expiry), it relocks only at a later symbol.
+
+5. Mutants
 ==========
 
 The mutation check of the sign-off command catches 30 of 30 mutants and 19 of
@@ -59,3 +162,10 @@
 (``make prove_align``, run 13), so the mutant changes no output. The proof
 fails, as it must, on the committed case
 ``tests/cases/align_timeout_keeps_lock.sed``.
+
+On the patched copy the check also catches 30 of 30 and 19 of 20 in control
+logic, with the same survivor. One of its mutants holds the credit condition
+of ``u_align.lock_ref_bad`` at 1, so that a reference beat out of sequence is
+dropped while a locked main beat waits without output credit. Only the last
+case of ``output_stall_wait`` catches it, in ``output_stall``, because the
+mutant releases the reference port during the stall while the model holds it.
--- a/tb/oolong_sic_runs.svh
+++ b/tb/oolong_sic_runs.svh
@@ -1,5 +1,5 @@
 // =============================================================================
-// oolong_sic_runs.svh -- the twelve runs of the testbench
+// oolong_sic_runs.svh -- the runs of the testbench
 // =============================================================================
 
   // ===========================================================================
@@ -198,14 +198,13 @@
       expect_scenario(tag, late ? 0 : 4 * BAND_BEATS, counted, int'(late), what);
       tag += 2;
 
-      // Searching: the reference start waits while main beats above 1,024
-      // and then a gap of two cycles go by. After an expiry the main start
-      // meets the rest of the reference symbol and expires too.
+      // Searching: the reference start waits while the main stream is
+      // silent. After an expiry the main start meets the rest of the
+      // reference symbol and expires too.
       what    = $sformatf("reference start waiting %0d cycles, TIMEOUT %0d", wait_cycles, limit);
       counted = model.counts[EVENT_TIMEOUT];
       queue_main_error();
-      stimulus.queue_symbol(tag, wait_cycles - 2, 2048 - 2 * (wait_cycles - 2), 0, 0, 1'b1, 1'b0);
-      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 2, 1);
+      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, wait_cycles, 1);
       wait_idle();
       expect_scenario(tag + 1, late ? 0 : 4 * BAND_BEATS, counted, late ? 2 : 0, what);
       tag += 2;
@@ -223,7 +222,7 @@
     stimulus.make_channel(11000);
     for (int tag = 0; tag <= 10; tag++)
       stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, (tag == 0) ? 1 : ((tag == 7) ? 40 : 0));
-    stimulus.queue_symbol(11, SYMBOL_BEATS, 0, 0, 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(11, SYMBOL_BEATS);
     edit_main(2, 0, 1'b0, 0);
     edit_main(4, 100, 1'b0, 206);
     edit_ref(5, 300, 1'b0, 604);
@@ -301,7 +300,11 @@
     if (model.counts[0] != 1 || model.counts[2] != 0)
       bench_error("the error after the short reference symbol was not as planned");
 
-    // main symbol cut short, so the reference tail is dropped while locked
+    // Main symbol cut short, so the reference tail is dropped while locked.
+    // Each drop counts for the waiting main start, so TIMEOUT must exceed
+    // the 724 drops for the lock to hold.
+    wait_idle();
+    csr_write(REG_TIMEOUT, 1000);
     stimulus.queue_symbol(24, 300);
     stimulus.queue_symbol(24, SYMBOL_BEATS - 300, 600, 0, 0, 1'b0, 1'b1);
     stimulus.queue_symbol(25, SYMBOL_BEATS);
@@ -364,10 +367,8 @@
       note($sformatf("%s: %0d beats matched, %0d timeouts", what, matched_count(tag + 1),
                      model.counts[EVENT_TIMEOUT] - counted));
       csr_expect(REG_TIMEOUTS, what);
-    end else if (limit > SYMBOL_BEATS / 2 + 32) begin
-      expect_scenario(tag + 1, waits ? 4 * BAND_BEATS : 0, counted, waits ? 0 : 1, what);
     end else begin
-      expect_scenario(tag + 1, 0, counted, waits ? 2 : 1, what);
+      expect_scenario(tag + 1, waits ? 4 * BAND_BEATS : 0, counted, waits ? 0 : 1, what);
     end
     csr_expect(REG_MAIN_ERRORS, what);
     tag += 2;
@@ -805,3 +806,542 @@
     finish_traffic();
     expect_matched(10, 11, "traffic after the reset sweeps");
   endtask
+
+  // ===========================================================================
+  // Helpers of the timeout runs
+  // ===========================================================================
+
+  // Beats still queued at the sources are taken as sent, so that the tags
+  // queued later keep their numbering.
+  function automatic void flush_sources();
+    main_sent_total += stimulus.main_queue.size();
+    ref_sent_total  += stimulus.ref_queue.size();
+    stimulus.main_queue.delete();
+    stimulus.ref_queue.delete();
+    main_loaded = 1'b0;
+    ref_loaded  = 1'b0;
+  endfunction
+
+  // A held main port must have been seen, or the run did not test its bound.
+  task automatic expect_main_held(input int least, input string what);
+    note($sformatf("%s: longest main hold with output credit %0d cycles", what, ready_held_max));
+    if (ready_held_max < least)
+      bench_error($sformatf("%s: main port held %0d cycles only, %0d planned", what,
+                            ready_held_max, least));
+  endtask
+
+  function automatic void note_matched(int first_tag, int last_tag, string what);
+    string counts;
+    counts = "";
+    for (int tag = first_tag; tag <= last_tag; tag++)
+      counts = {counts, $sformatf(" %0d", matched_count(tag))};
+    note($sformatf("%s: beats matched per symbol%s", what, counts));
+  endfunction
+
+  // Searching after a main error, the main start reaches the matcher
+  // together with the first of `drops` reference beats without a start flag,
+  // and the reference start comes straight after the last of them. With a
+  // stall, four main beats take the place of the gap before the start and
+  // hold every output credit, so the first cycles of the wait do not count.
+  // A TIMEOUT write can be made at write_at cycles into the wait.
+  task automatic start_after_drops(input int drops, input int stall, input int timeouts,
+                                   input int write_at, input int write_value, input string what,
+                                   inout int tag);
+    int counted;
+    counted = model.counts[EVENT_TIMEOUT];
+    queue_main_error();
+    if (stall > 0) stimulus.queue_symbol(tag, 4, 1040, 0, 0, 1'b1, 1'b0);
+    if (drops > 0) stimulus.queue_symbol(tag, drops, 2048 - 2 * drops, 0, 5, 1'b0, 1'b1);
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, (stall > 0) ? 0 : 4, (drops > 0) ? 0 : 5);
+    stall_left = stall;
+
+    if (write_at >= 0) begin
+      wait_cycles(write_at);
+      timeout_in_wait = 1'b1;
+      csr_write(REG_TIMEOUT, write_value);
+      timeout_in_wait = 1'b0;
+      csr_expect(REG_TIMEOUT, {what, ", read during the wait"});
+    end
+    wait_idle();
+    expect_scenario(tag, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
+    csr_expect(REG_REF_ERRORS, what);
+    tag += 2;
+  endtask
+
+  // Locked, the main symbol ends after 128 beats and the reference carries
+  // `drops` beats more, each dropped as behind while the next main start
+  // waits, then a gap before the reference start. The symbol after that
+  // must lock again unless the reference is left behind by TIMEOUT or more.
+  task automatic start_behind_drops(input int drops, input int gap, input int timeouts,
+                                    input bit relock, input string what, inout int tag);
+    int counted;
+    int dropped;
+    int expect_drops;
+    counted = model.counts[EVENT_TIMEOUT];
+    dropped = model.counts[EVENT_REF_DROP];
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS);
+    if (drops > 0) stimulus.queue_symbol(tag, drops, 8 * BAND_BEATS, 0, 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, gap);
+    stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
+    wait_idle();
+
+    expect_scenario(tag + 1, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
+    expect_drops = (drops > timeout_cycles) ? timeout_cycles : drops;
+    if (model.counts[EVENT_REF_DROP] - dropped != expect_drops)
+      fail($sformatf("%s: %0d reference drops, specified %0d", what,
+                     model.counts[EVENT_REF_DROP] - dropped, expect_drops));
+    csr_expect(REG_REF_DROPS, what);
+    if (relock) expect_matched(tag + 2, tag + 2, {what, ", next symbol"});
+    tag += 4;
+  endtask
+
+  // ===========================================================================
+  // 13. Lost reference start flag
+  // ===========================================================================
+
+  // A main start waits while a reference symbol without its start flag is
+  // dropped beat by beat. The main port must be released within TIMEOUT + 1
+  // cycles, first after the core reset of power-up and then after a timeout.
+  task automatic part_lost_reference_start(input int base);
+    // after a core reset
+    stimulus.queue_symbol(base, 400, 1248);
+    for (int tag = base + 1; tag <= base + 4; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
+    edit_ref(base + 1, 0, 1'b0, 0);
+    wait_idle();
+    expect_main_held(DEFAULT_TIMEOUT - 16, "lost reference start after a core reset");
+    note_matched(base + 1, base + 4, "lost reference start after a core reset");
+    if (model.counts[EVENT_TIMEOUT] == 0) fail("no timeout counted for the waiting main start");
+
+    // after a timeout: the reference pauses in symbol 10, and symbol 11
+    // comes without its start flag
+    ready_held_max = 0;
+    for (int tag = base + 10; tag <= base + 14; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
+    set_ref_gap(base + 10, 500, DEFAULT_TIMEOUT + 50);
+    edit_ref(base + 11, 0, 1'b0, 0);
+    finish_traffic();
+    expect_main_held(DEFAULT_TIMEOUT - 16, "lost reference start after a timeout");
+    note_matched(base + 10, base + 14, "lost reference start after a timeout");
+  endtask
+
+  // ===========================================================================
+  // 14. Reference behind
+  // ===========================================================================
+
+  // Locked, the main stream loses the last 724 beats of symbol 1, so its
+  // next start waits while those beats of the reference are dropped as
+  // behind. The main port must be released within TIMEOUT + 1 cycles.
+  task automatic part_reference_behind(input int base);
+    stimulus.queue_symbol(base, SYMBOL_BEATS, 0, 0, 1);
+    stimulus.queue_symbol(base + 1, 300);
+    stimulus.queue_symbol(base + 1, SYMBOL_BEATS - 300, 600, 0, 0, 1'b0, 1'b1);
+    for (int tag = base + 2; tag <= base + 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
+    finish_traffic();
+
+    expect_main_held(DEFAULT_TIMEOUT - 16, "reference behind");
+    note_matched(base + 2, base + 5, "reference behind");
+    expect_matched(base, base, "before the lost main beats");
+    if (model.counts[EVENT_REF_DROP] != DEFAULT_TIMEOUT)
+      fail($sformatf("%0d reference beats dropped as behind, specified %0d",
+                     model.counts[EVENT_REF_DROP], DEFAULT_TIMEOUT));
+    if (model.counts[EVENT_TIMEOUT] == 0) fail("no timeout counted for the waiting main start");
+  endtask
+
+  // ===========================================================================
+  // 15. Timeout rule
+  // ===========================================================================
+
+  task automatic part_timeout_rule(input int base);
+    int limits[2] = '{DEFAULT_TIMEOUT, 37};
+    int tag;
+    stimulus.queue_symbol(base, 4 * BAND_BEATS, 0, 0, 1);
+    wait_idle();
+    tag = base + 2;
+
+    // Reference beats dropped under a waiting main start count, searching
+    // and locked. Meeting the reference start after TIMEOUT - 1 counting
+    // cycles is in time, in the TIMEOUT-th it is late.
+    foreach (limits[i]) begin
+      csr_write(REG_TIMEOUT, limits[i]);
+      for (int drops = limits[i] - 1; drops <= limits[i] + 1; drops++) begin
+        start_after_drops(drops, 0, int'(drops >= limits[i]), -1, 0,
+                          $sformatf("main start with %0d drops, TIMEOUT %0d", drops, limits[i]),
+                          tag);
+        start_behind_drops(drops, 0, int'(drops >= limits[i]), 1'b1,
+                           $sformatf("main start with %0d behind, TIMEOUT %0d", drops, limits[i]),
+                           tag);
+      end
+    end
+
+    // drops and then silence, in a wait of TIMEOUT - 1 and TIMEOUT cycles
+    start_behind_drops(20, 16, 0, 1'b1, "main start with 20 behind and 16 silent, TIMEOUT 37",
+                       tag);
+    start_behind_drops(20, 17, 1, 1'b1, "main start with 20 behind and 17 silent, TIMEOUT 37",
+                       tag);
+
+    // Locked to searching in mid-wait: 40 beats behind, one out of
+    // sequence, then beats without a start flag. The main start keeps its
+    // count.
+    csr_write(REG_TIMEOUT, 100);
+    for (int total = 99; total <= 100; total++) begin
+      int    counted;
+      string what;
+      what    = $sformatf("main start waiting %0d cycles from locked into searching", total);
+      counted = model.counts[EVENT_TIMEOUT];
+      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
+      stimulus.queue_symbol(tag, total, 8 * BAND_BEATS, 0, 0, 1'b0, 1'b1);
+      edit_ref(tag, 40, 1'b0, 8 * BAND_BEATS + 2 * 40 + 2);
+      stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
+      stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
+      wait_idle();
+      expect_scenario(tag + 1, (total >= 100) ? 0 : 4 * BAND_BEATS, counted, int'(total >= 100),
+                      what);
+      csr_expect(REG_REF_ERRORS, what);
+      csr_expect(REG_REF_DROPS, what);
+      expect_matched(tag + 2, tag + 2, {what, ", next symbol"});
+      tag += 4;
+    end
+
+    // Output stalls: a main start without credit keeps the reference beats,
+    // so the drops that expire it are the same with and without a stall.
+    start_after_drops(130, 0, 1, -1, 0, "main start with 130 drops, TIMEOUT 100", tag);
+    start_after_drops(130, 60, 1, -1, 0, "main start with 130 drops, 60 stalled, TIMEOUT 100",
+                      tag);
+    start_after_drops(99, 60, 0, -1, 0, "main start with 99 drops, 60 stalled, TIMEOUT 100",
+                      tag);
+
+    // TIMEOUT written in mid-wait acts from the next restart.
+    csr_write(REG_TIMEOUT, 600);
+    start_after_drops(400, 0, 0, 40, 100, "400 drops, TIMEOUT 600 written to 100 in the wait",
+                      tag);
+    start_after_drops(150, 0, 1, -1, 0, "150 drops after TIMEOUT 100 was written", tag);
+    start_after_drops(150, 0, 1, 40, 600, "150 drops, TIMEOUT 100 written to 600 in the wait",
+                      tag);
+    start_after_drops(400, 0, 0, -1, 0, "400 drops after TIMEOUT 600 was written", tag);
+
+    // Short symbols: the start after a 10-beat symbol is held ahead of the
+    // matcher, and the reference beats behind it are dropped only once it
+    // is there.
+    csr_write(REG_TIMEOUT, 37);
+    for (int drops = 36; drops <= 37; drops++) begin
+      int    counted;
+      string what;
+      what    = $sformatf("main start after a short symbol with %0d behind, TIMEOUT 37", drops);
+      counted = model.counts[EVENT_TIMEOUT];
+      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
+      stimulus.queue_symbol(tag + 1, 10);
+      stimulus.queue_symbol(tag + 1, drops, 20, 0, 0, 1'b0, 1'b1);
+      stimulus.queue_symbol(tag + 2, 4 * BAND_BEATS);
+      stimulus.queue_symbol(tag + 3, 4 * BAND_BEATS);
+      wait_idle();
+      expect_scenario(tag + 2, (drops >= 37) ? 0 : 4 * BAND_BEATS, counted, int'(drops >= 37),
+                      what);
+      expect_matched(tag + 3, tag + 3, {what, ", next symbol"});
+      tag += 4;
+    end
+
+    // Core reset in mid-wait, then a wait of TIMEOUT - 1 with the reset
+    // value at once
+    csr_write(REG_TIMEOUT, 300);
+    queue_main_error();
+    stimulus.queue_symbol(tag, 600, 2048 - 2 * 600, 0, 5, 1'b0, 1'b1);
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 4, 0);
+    wait_cycles(150);
+    if (main_hold == 0) bench_error("no main beat waiting at the core reset");
+    assert_core_reset();
+    flush_sources();
+    #(RESET_MIN_NS);
+    release_core_reset();
+    tag += 2;
+    begin
+      int counted;
+      counted = model.counts[EVENT_TIMEOUT];
+      stimulus.queue_symbol(tag, DEFAULT_TIMEOUT - 1, 2048 - 2 * (DEFAULT_TIMEOUT - 1), 0, 0,
+                            1'b0, 1'b1);
+      stimulus.queue_symbol(tag, 4 * BAND_BEATS);
+      wait_idle();
+      expect_scenario(tag, 4 * BAND_BEATS, counted, 0, "main start with 255 drops after a core reset");
+      csr_expect(REG_TIMEOUT, "after a core reset in mid-wait");
+      tag += 2;
+    end
+    start_after_drops(DEFAULT_TIMEOUT, 0, 1, -1, 0, "main start with 256 drops after a core reset",
+                      tag);
+
+    // unchanged: a waiting reference start lets main beats pass
+    timeout_edges(50, tag);
+    finish_traffic();
+  endtask
+
+  // ===========================================================================
+  // 16. TIMEOUT extremes
+  // ===========================================================================
+
+  task automatic part_timeout_extremes(input int base);
+    int tag;
+
+    // TIMEOUT 1: aligned streams never wait, any counting cycle expires
+    csr_write(REG_TIMEOUT, 1);
+    stimulus.queue_symbol(base, SYMBOL_BEATS);
+    stimulus.queue_symbol(base + 1, SYMBOL_BEATS);
+    wait_idle();
+    expect_matched(base, base + 1, "aligned streams with TIMEOUT 1");
+    expect_counters_zero("aligned streams with TIMEOUT 1");
+    tag = base + 2;
+
+    // One drop expires the main start. The reference start after it meets
+    // main beats below 1,024, which drop it without counting. Behind, the
+    // main stream leaves the reference one or two beats behind, so the next
+    // main start expires in its turn.
+    for (int drops = 0; drops <= 2; drops++) begin
+      start_after_drops(drops, 0, (drops >= 1) ? 1 : 0, -1, 0,
+                        $sformatf("main start with %0d drops, TIMEOUT 1", drops), tag);
+      start_behind_drops(drops, 0, (drops >= 1) ? 2 : 0, drops == 0,
+                         $sformatf("main start with %0d behind, TIMEOUT 1", drops), tag);
+    end
+
+    // TIMEOUT 65,535: 500 beats behind and then silence, a wait of 65,534
+    // and of 65,535 cycles
+    watchdog_ns = watchdog_ns + 3.0 * 65536.0 * period_ns;
+    csr_write(REG_TIMEOUT, 65535);
+    start_behind_drops(500, 65534 - 500, 0, 1'b1,
+                       "main start waiting 65,534 cycles, TIMEOUT 65,535", tag);
+    start_behind_drops(500, 65535 - 500, 1, 1'b1,
+                       "main start waiting 65,535 cycles, TIMEOUT 65,535", tag);
+    expect_main_held(65535 - 16, "TIMEOUT 65,535");
+    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
+    finish_traffic();
+  endtask
+
+  // ===========================================================================
+  // 17. Reference start after an unlock
+  // ===========================================================================
+
+  // A locked main beat at index 1,900 waits, then an out-of-sequence
+  // reference beat unlocks and a reference start follows. The main beat
+  // passes and stops waiting, and the start gets a count of its own. It
+  // counts the idle cycles before the next main start, which the count of
+  // the main beat would have expired at TIMEOUT 256.
+  task automatic part_start_after_unlock(input int base);
+    int limits[2] = '{300, DEFAULT_TIMEOUT};
+    int waits[2]  = '{250, DEFAULT_TIMEOUT - 12};
+    int counted;
+    int tag;
+    tag = base;
+    foreach (limits[i]) begin
+      csr_write(REG_TIMEOUT, limits[i]);
+      counted = model.counts[EVENT_TIMEOUT];
+      stimulus.queue_symbol(tag, 950, 0, 0, 1);
+      stimulus.queue_symbol(tag, SYMBOL_BEATS - 950, 1900, 0, 0, 1'b1, 1'b0);
+      stimulus.queue_symbol(tag, 1, 1902, 0, waits[i], 1'b0, 1'b1);
+      stimulus.queue_symbol(tag + 1, SYMBOL_BEATS, 0, 40, 0);
+      wait_idle();
+      expect_scenario(tag + 1, SYMBOL_BEATS, counted, 0,
+                      $sformatf({"reference start after a locked wait of %0d cycles that ends in ",
+                                 "a reference error, TIMEOUT %0d"}, waits[i], limits[i]));
+      tag += 10;
+    end
+    finish_traffic();
+  endtask
+
+  // ===========================================================================
+  // 18. Realignment after a lost reference start
+  // ===========================================================================
+
+  // Streams at full rate, the reference start flag of symbol 1 lost after a
+  // core reset. The main start expires and leaves its stream TIMEOUT beats
+  // behind, less than half a symbol, so symbol 2 must lock.
+  task automatic part_realign_lost_start(input int base);
+    stimulus.queue_symbol(base, 400, 1248);
+    for (int tag = base + 1; tag <= base + 5; tag++) stimulus.queue_symbol(tag, SYMBOL_BEATS);
+    edit_ref(base + 1, 0, 1'b0, 0);
+    finish_traffic();
+    note_matched(base + 1, base + 5, "lost reference start after a core reset");
+    expect_matched(base + 2, base + 5, "symbols after a lost reference start");
+    if (model.counts[EVENT_TIMEOUT] != 1)
+      fail($sformatf("%0d timeouts after a lost reference start, specified 1",
+                     model.counts[EVENT_TIMEOUT]));
+  endtask
+
+  // ===========================================================================
+  // 19. Output stalls in a wait
+  // ===========================================================================
+
+  // Locked, a main symbol of 5 beats and `drops` reference beats behind it.
+  // The output stalls from the first beat, so the 5 beats take every credit
+  // and the next main start, held until they leave, waits at the matcher
+  // without credit.
+  task automatic short_behind_stall(input int drops, input int stall, input int timeouts,
+                                    input string what, inout int tag);
+    int counted;
+    int dropped;
+    int expect_drops;
+    counted = model.counts[EVENT_TIMEOUT];
+    dropped = model.counts[EVENT_REF_DROP];
+    stimulus.queue_symbol(tag, 5);
+    stimulus.queue_symbol(tag, drops, 10, 0, 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
+    stall_left = stall;
+    wait_idle();
+
+    expect_scenario(tag + 1, (timeouts != 0) ? 0 : 4 * BAND_BEATS, counted, timeouts, what);
+    expect_drops = (drops > timeout_cycles) ? timeout_cycles : drops;
+    if (model.counts[EVENT_REF_DROP] - dropped != expect_drops)
+      fail($sformatf("%s: %0d reference drops, specified %0d", what,
+                     model.counts[EVENT_REF_DROP] - dropped, expect_drops));
+    csr_expect(REG_REF_DROPS, what);
+    tag += 4;
+  endtask
+
+  // Locked, the five beats after a pause of both streams take every output
+  // credit of a stall, and the next main beat waits at the matcher. A
+  // reference beat out of sequence then reaches the head of an empty FIFO.
+  // It must stay there until credit returns, so the FIFO fills behind it and
+  // the reference port is held to the end of the stall.
+  task automatic bad_reference_in_stall(input bit flagged, input string what, inout int tag);
+    int counted;
+    int first;
+    int held;
+    counted = model.counts[EVENT_TIMEOUT];
+    first   = stimulus.main_queued_total;
+    stimulus.queue_symbol(tag, 100);
+    stimulus.queue_symbol(tag, 5, 200, 40, 40);
+    stimulus.queue_symbol(tag, 40, 210, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(tag, 40, 210, 0, 20, 1'b0, 1'b1);
+    edit_ref(tag, 0, flagged, 300);
+
+    // The next reference start comes late, so that it does not meet the
+    // last main beats of this symbol passing, which would drop it.
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 40);
+
+    // Stall from the middle of the pause, with every credit returned. The
+    // reference port is full about 55 cycles into the stall.
+    while (main_sent_total < first + 100) @(negedge clk);
+    wait_cycles(20);
+    stall_left = 150;
+    held       = 0;
+    repeat (150) begin
+      @(negedge clk);
+      if (ref_hold > held) held = ref_hold;
+    end
+    note($sformatf("%s: reference port held %0d cycles", what, held));
+    if (held < 80)
+      fail($sformatf("%s: reference port held %0d cycles of the 150-cycle stall, 80 at least",
+                     what, held));
+    wait_idle();
+
+    expect_scenario(tag, 105, counted, 0, what);
+    csr_expect(REG_REF_ERRORS, what);
+    csr_expect(REG_REF_DROPS, what);
+    expect_matched(tag + 1, tag + 1, {what, ", next symbol"});
+    tag += 2;
+  endtask
+
+  task automatic part_output_stall_wait(input int base);
+    int tag;
+    int counted;
+    stimulus.queue_symbol(base, 4 * BAND_BEATS, 0, 0, 1);
+    wait_idle();
+    tag = base + 2;
+
+    // The reference beats behind stay through the stall, so the 256th drop
+    // expires the main start whatever the back-pressure.
+    short_behind_stall(300, 0, 1, "main start with 300 behind, TIMEOUT 256", tag);
+    core_reset_pulse(400.0);
+    wait_cycles(8);
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 0, 1);
+    wait_idle();
+    tag += 2;
+    short_behind_stall(300, 150, 1, "main start with 300 behind, 150 stalled, TIMEOUT 256", tag);
+    core_reset_pulse(400.0);
+    wait_cycles(8);
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS, 0, 0, 1);
+    wait_idle();
+    tag += 2;
+    short_behind_stall(255, 150, 0, "main start with 255 behind, 150 stalled, TIMEOUT 256", tag);
+
+    // Searching, a reference start waits behind main beats above 1,024 that
+    // a stall longer than TIMEOUT holds at the matcher. It counts none of
+    // those cycles and meets the main start after them.
+    counted = model.counts[EVENT_TIMEOUT];
+    queue_main_error();
+    stimulus.queue_symbol(tag, 12, 2024, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 8);
+    stall_left = DEFAULT_TIMEOUT + 50;
+    wait_idle();
+    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 0,
+                    "reference start through a 306-cycle output stall, TIMEOUT 256");
+    tag += 2;
+
+    // A reference start waits while 200 main beats above 1,024 pass, with
+    // TIMEOUT 100.
+    csr_write(REG_TIMEOUT, 100);
+    counted = model.counts[EVENT_TIMEOUT];
+    queue_main_error();
+    stimulus.queue_symbol(tag, 200, 1648, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 8);
+    wait_idle();
+    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 0,
+                    "reference start while 200 main beats pass, TIMEOUT 100");
+    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
+    tag += 2;
+
+    // locked, a reference beat out of sequence in a stall without credit
+    bad_reference_in_stall(1'b0, "reference beat of a wrong index in a stall without credit", tag);
+    bad_reference_in_stall(1'b1, "reference beat flagged on index 300 in a stall without credit",
+                           tag);
+    finish_traffic();
+  endtask
+
+  // ===========================================================================
+  // Runs of the timeout parts
+  // ===========================================================================
+
+  // Each part starts from a core reset with no traffic, and takes tags from
+  // its base up.
+  task automatic next_part(input string name);
+    note({"part ", name});
+    core_reset_pulse(400.0);
+    wait_cycles(8);
+    ready_held_max = 0;
+  endtask
+
+  task automatic run_part(input string name);
+    power_up(400.0);
+    stimulus.make_channel(11000);
+    case (name)
+      "lost_reference_start": part_lost_reference_start(0);
+      "reference_behind":     part_reference_behind(0);
+      "timeout_rule":         part_timeout_rule(0);
+      "timeout_extremes":     part_timeout_extremes(0);
+      "start_after_unlock":   part_start_after_unlock(0);
+      "output_stall_wait":    part_output_stall_wait(0);
+      default:                part_realign_lost_start(0);
+    endcase
+  endtask
+
+  // The sign-off command takes twelve runs, so the parts also follow the
+  // runs that they extend.
+  task automatic run_sequence_errors_parts();
+    run_sequence_errors();
+    next_part("lost_reference_start");
+    part_lost_reference_start(1000);
+    next_part("reference_behind");
+    part_reference_behind(2000);
+    next_part("realign_lost_start");
+    part_realign_lost_start(3000);
+  endtask
+
+  task automatic run_output_stall_parts();
+    run_output_stall();
+    next_part("output_stall_wait");
+    part_output_stall_wait(1000);
+  endtask
+
+  task automatic run_cyclic_prefix_parts();
+    run_cyclic_prefix();
+    next_part("timeout_rule");
+    part_timeout_rule(1000);
+    next_part("timeout_extremes");
+    part_timeout_extremes(3000);
+    next_part("start_after_unlock");
+    part_start_after_unlock(4000);
+  endtask
--- a/tb/oolong_sic_tb.sv
+++ b/tb/oolong_sic_tb.sv
@@ -37,6 +37,7 @@
   localparam real RESET_MIN_NS    = 160.0;
   localparam real WATCHDOG_NS     = 4.0e6;
   localparam int  STALL_LIMIT     = 6000;
+  localparam int  READY_PIPELINE  = 1;
   localparam int  REG_LIMIT       = 400;
 
   // ===========================================================================
@@ -138,6 +139,7 @@
   int       errors;
   bit       checks_on;
   longint   cycle = 0;
+  real      watchdog_ns = WATCHDOG_NS;
 
   // stimulus and transfers
   seen_t  seen_queue[$];
@@ -201,12 +203,24 @@
   int     out_stall_max;
   int     out_stall_run;
 
+  // main port hold against TIMEOUT
+  int     bound_timeout = DEFAULT_TIMEOUT;
+  bit     main_recent_start[2];
+  bit     out_ready_before;
+  int     ready_held;
+  int     ready_held_credit;
+  int     ready_held_max;
+  bit     ready_bound_failed;
+
   // register master
   bit          reg_abort;
   realtime     reg_last_ack_time = -1.0;
   int          reg_request_outputs;
   int          reg_request_resets;
   logic [31:0] reg_request_snapshot;
+  int          reg_request_count;
+  longint      reg_request_cycle;
+  bit          timeout_in_wait;
   bit          reg_ack_previous;
   bit          readback_stale;
 
@@ -311,7 +325,9 @@
       bench_error("main beat transferred before the model was built");
       return;
     end
-    main_arrival = item.beat;
+    main_arrival         = item.beat;
+    main_recent_start[1] = main_recent_start[0];
+    main_recent_start[0] = item.beat.start && item.beat.index == 0;
 
     main_in_cycle.push_back(cycle);
     main_tag.push_back(item.tag);
@@ -505,15 +521,51 @@
     end
   endtask
 
+  // While TREADY is low the edge and skid registers hold the last two main
+  // beats transferred. Unless one of them is a start that the short-symbol
+  // hold can keep there, the FIFO is full and its head waits at the matcher,
+  // so the hold ends one edge after that beat leaves. Output credit is
+  // certain in a cycle whose output ready was high in it and in the cycle
+  // before, and only those cycles are counted.
+  task automatic check_ready_bound();
+    bit held;
+    bit credit;
+    credit           = out_tready && out_ready_before;
+    out_ready_before = out_tready;
+    if (outputs_seen == main_pushed) bound_timeout = timeout_cycles;
+    held = rst_n === 1'b1 && posedges_since_release > 4 && main_tvalid && main_tready !== 1'b1 &&
+           !main_recent_start[0] && !main_recent_start[1];
+    if (!held) begin
+      ready_held         = 0;
+      ready_held_credit  = 0;
+      ready_bound_failed = 1'b0;
+      return;
+    end
+
+    ready_held++;
+    if (credit) ready_held_credit++;
+    if (ready_held_credit > ready_held_max) ready_held_max = ready_held_credit;
+    if (ready_held_credit > bound_timeout + READY_PIPELINE && !ready_bound_failed) begin
+      ready_bound_failed = 1'b1;
+      fail($sformatf({"s_axis_main_tready low for %0d cycles with a main beat offered and output ",
+                      "credit, over the bound TIMEOUT + %0d = %0d"}, ready_held_credit,
+                     READY_PIPELINE, bound_timeout + READY_PIPELINE));
+    end
+  endtask
+
+  function automatic int progress_limit();
+    return STALL_LIMIT + ((timeout_cycles > bound_timeout) ? timeout_cycles : bound_timeout);
+  endfunction
+
   task automatic check_progress();
-    if (main_hold > STALL_LIMIT || ref_hold > STALL_LIMIT) begin
+    if (main_hold > progress_limit() || ref_hold > progress_limit()) begin
       fail($sformatf("stream input held off for %0d cycles (main) and %0d (reference)",
                      main_hold, ref_hold));
       $fatal(1, "oolong_sic_tb: input stalled");
     end
-    if (outputs_seen < main_pushed && cycle - last_activity_cycle > STALL_LIMIT) begin
+    if (outputs_seen < main_pushed && cycle - last_activity_cycle > progress_limit()) begin
       fail($sformatf("%0d main beats in flight and no transfer for %0d cycles",
-                     main_pushed - outputs_seen, STALL_LIMIT));
+                     main_pushed - outputs_seen, progress_limit()));
       $fatal(1, "oolong_sic_tb: no progress");
     end
   endtask
@@ -585,6 +637,7 @@
 
     if (checks_on) check_ports();
     if (model != null && rst_n === 1'b1 && posedges_since_release > 4) check_ready();
+    if (checks_on) check_ready_bound();
     if (main_fire) accept_main();
     if (ref_fire) accept_ref();
     if (model != null) model.clock(main_fire, main_arrival, ref_fire, ref_arrival, out_fire);
@@ -667,7 +720,11 @@
     reg_wdata          <= master_write ? master_wdata : 32'd0;
     reg_request_outputs = outputs_seen;
     reg_request_resets  = core_resets;
-    if (model != null) reg_request_snapshot = model.reg_read(master_addr);
+    if (model != null) begin
+      reg_request_snapshot = model.reg_read(master_addr);
+      reg_request_count    = model.wait_count;
+      reg_request_cycle    = cycle;
+    end
 
     forever begin
       @(posedge reg_clk);
@@ -744,6 +801,13 @@
           bench_error($sformatf("write of 0x%02h may have met the start of symbol at main beat %0d",
                                 addr, seq));
       model.reg_write_at(main_pushed, addr, data);
+    end else if (addr == REG_TIMEOUT && timeout_in_wait) begin
+      // The write lands between the request and the acknowledge. A count
+      // that has grown, from more than the cycles between the two, cannot
+      // have restarted, so the write lands inside one wait.
+      if (model.wait_count <= reg_request_count || reg_request_count <= cycle - reg_request_cycle)
+        bench_error("TIMEOUT write did not land inside one wait");
+      model.reg_write(addr, data);
     end else if (acts_at_once(addr)) begin
       bench_error($sformatf("register 0x%02h written while beats are in flight", addr));
     end else begin
@@ -751,7 +815,10 @@
     end
 
     if (addr == REG_RB_ADDR) readback_stale = !traffic_drained();
-    if (addr == REG_TIMEOUT) timeout_cycles = (data[15:0] == 16'd0) ? 1 : int'(data[15:0]);
+    if (addr == REG_TIMEOUT) begin
+      timeout_cycles = (data[15:0] == 16'd0) ? 1 : int'(data[15:0]);
+      if (timeout_cycles > bound_timeout) bound_timeout = timeout_cycles;
+    end
   endfunction
 
   task automatic csr_read(input logic [7:0] addr, output logic [31:0] data);
@@ -942,6 +1009,8 @@
     expect_popped     = 0;
     out_last_cycle    = -1;
     timeout_cycles    = DEFAULT_TIMEOUT;
+    bound_timeout     = DEFAULT_TIMEOUT;
+    main_recent_start = '{1'b0, 1'b0};
     readback_stale    = 1'b0;
     reset_since_hold  = 1'b1;
   endfunction
@@ -1045,7 +1114,7 @@
     wait_sent();
     while (!bench_quiet()) begin
       @(negedge clk);
-      if (cycle - begin_cycle > 4 * STALL_LIMIT) begin
+      if (cycle - begin_cycle > 4 * progress_limit()) begin
         fail("traffic did not drain");
         $fatal(1, "oolong_sic_tb: traffic did not drain");
       end
@@ -1105,6 +1174,8 @@
              test_name, model.counts[0], model.counts[1], model.counts[2], model.counts[3]);
     $display("CHECKED %s: longest holds main %0d, reference %0d, output %0d cycles",
              test_name, main_hold_max, ref_hold_max, out_stall_max);
+    $display("CHECKED %s: longest main hold with output credit %0d cycles, bound TIMEOUT + %0d",
+             test_name, ready_held_max, READY_PIPELINE);
   endtask
 
   `include "oolong_sic_runs.svh"
@@ -1130,16 +1201,19 @@
     case (test_name)
       "workload":        run_workload();
       "backpressure":    run_backpressure();
-      "cyclic_prefix":   run_cyclic_prefix();
-      "sequence_errors": run_sequence_errors();
+      "cyclic_prefix":   run_cyclic_prefix_parts();
+      "sequence_errors": run_sequence_errors_parts();
       "short_symbols":   run_short_symbols();
       "band_control":    run_band_control();
       "readback":        run_readback();
       "extremes":        run_extremes();
-      "output_stall":    run_output_stall();
+      "output_stall":    run_output_stall_parts();
       "core_reset":      run_core_reset();
       "register_reset":  run_register_reset();
       "both_resets":     run_both_resets();
+      "lost_reference_start", "reference_behind", "timeout_rule", "timeout_extremes",
+      "start_after_unlock", "realign_lost_start", "output_stall_wait":
+                         run_part(test_name);
       default:           fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (model != null) end_checks();
@@ -1155,8 +1229,8 @@
 
   initial begin
     wait (clocks_on);
-    #(WATCHDOG_NS);
-    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
+    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
+    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
     $fatal(1, "oolong_sic_tb: watchdog");
   end
 
