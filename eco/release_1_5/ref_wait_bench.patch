# =============================================================================
# ref_wait_bench.patch -- reference wait runs, reference port bound, ID 0x02
# =============================================================================

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,6 +18,9 @@
 and on the synthesized and final netlists, with the runs below as plusargs
 of ``design.json``.
 
+Every run reads the ID register after power-up and expects the code 0x051C,
+the version 0x02 of release 1.5 and a lane count of 1 or 2.
+
 2. Runs
 =======
 
@@ -73,18 +76,42 @@
                           through a 150-cycle output stall (300 and 255
                           behind), a waiting reference start through a
                           306-cycle stall, one that waits while 200 main
-                          beats pass at TIMEOUT 100, and a reference beat out
-                          of sequence (wrong index, flag on index 300) kept
-                          at the head of a full FIFO under a locked main beat
-                          through a 150-cycle stall without credit
+                          beats in sequence pass at TIMEOUT 100, and a
+                          reference beat out of sequence (wrong index, flag on
+                          index 300) kept at the head of a full FIFO under a
+                          locked main beat through a 150-cycle stall without
+                          credit
 ========================  ====================================================
 
-The sign-off command takes twelve runs at most, so the last seven runs above
-also follow three of the first twelve, each after a core reset.
+The runs of release 1.5 hold a reference start among main beats out of
+order (section 4). They are listed below.
+
+============================  ================================================
+Run                           Content
+============================  ================================================
+``ref_wait_unsynchronized``   unsynchronized main beats of index 1,024 and
+                              above after a core reset, with two reference
+                              starts among them and one that waits through a
+                              300-cycle output stall, at TIMEOUT 100
+``ref_wait_sequence_errors``  a reference start among main beats in sequence
+                              above 1,024 through a 150-cycle stall, then
+                              after index 2,046 (with a 60-cycle stall) or at
+                              a wrong index, at TIMEOUT 100
+``ref_wait_flagged``          700 main beats flagged on nonzero indices below
+                              and above 1,024, with two reference starts
+                              among them, at TIMEOUT 100
+``ref_wait_timeout_one``      rows of one-beat reference symbols among main
+                              beats out of order at TIMEOUT 1 and 0, also
+                              among unsynchronized beats below 1,024
+============================  ================================================
+
+The sign-off command takes twelve runs at most, so the runs after the first
+twelve also follow three of them, each after a core reset.
 ``sequence_errors`` goes on with ``lost_reference_start``,
-``reference_behind`` and ``realign_lost_start``, ``cyclic_prefix`` with
-``timeout_rule``, ``timeout_extremes`` and ``start_after_unlock``, and
-``output_stall`` with ``output_stall_wait``.
+``reference_behind``, ``realign_lost_start``, ``ref_wait_unsynchronized``,
+``ref_wait_sequence_errors`` and ``ref_wait_flagged``, ``cyclic_prefix``
+with ``timeout_rule``, ``timeout_extremes``, ``start_after_unlock`` and
+``ref_wait_timeout_one``, and ``output_stall`` with ``output_stall_wait``.
 
 Three parts of the first twelve runs were written to the release 1.1 rule and
 now follow the release 1.2 rule. The part of ``sequence_errors`` in which a
@@ -96,6 +123,15 @@
 with the main stream silent, and in ``sequence_errors`` a reference start
 that waits from main index 1,024 on meets the main start at TIMEOUT 256 too.
 
+Two cases were written to the release 1.4 rule and now follow the release
+1.5 rule, under which main beats out of sequence that pass count for a
+waiting reference start. In ``sequence_errors`` the reference start that
+waits from main index 1,024 of an unsynchronized tail counts its 512 beats,
+so at TIMEOUT 256 it expires and the main start after the tail expires too.
+In ``output_stall_wait`` the 200 main beats that pass under a waiting
+reference start are now in sequence, from a main start that expired with no
+reference before them, and the case counts that timeout.
+
 3. Main port bound
 ==================
 
@@ -121,16 +157,65 @@
 edge registers are not checked. TIMEOUT is taken as the largest value written
 since the block last held no main beat.
 
-4. Release 1.2 timeout
+4. Reference port bound
+=======================
+
+The reference wait runs check, apart from the model, that
+``s_axis_ref_tready`` is never low with a reference beat offered for more
+than TIMEOUT + 1 counting cycles of the waiting reference start. The bound
+is derived from the rule of section 9.3 of the block specification and the
+figures of section 9.6.
+
+While TREADY is low, the edge and skid registers hold the last two
+reference beats transferred. A beat enters the FIFO one edge after its
+transfer unless the FIFO is full, so the FIFO is full and its head is at
+the matcher. The runs keep the matcher searching with no main start, where
+reference beats without a start are dropped in every cycle, so the head is
+a waiting reference start. It counts the cycles in which no main beat is at
+the matcher, with or without output credit, and those in which a main beat
+out of sequence passes, and it leaves at the end of its TIMEOUT-th counting
+cycle. The full FIFO takes no beat at the edge at which its head leaves, so
+the beat in the edge register enters at the next edge, and TREADY, driven
+from a flop, is high in the cycle after it. This adds one cycle.
+
+The other cycles of the wait do not count. In them a main beat in sequence
+(a start, or a beat of the expected index) is at the matcher, which happens
+in at most 512 cycles with credit, or a main beat is there without output
+credit. The bench sees neither the matcher nor the credits. A main beat
+reaches the matcher two edges after its transfer at the earliest and leaves
+it four edges before its output transfer at the latest, so a cycle is
+counted only while no main beat in sequence is between the main port and
+the output, by the bench's own reading of the sequence rules of section
+9.1. Of those, a cycle with a main beat in flight is counted only with
+certain credit, as for the main port, and a cycle with none is counted
+always. With main beats out of order only and the output ready, the bound is
+TIMEOUT + 1 cycles in a row.
+
+The runs use TIMEOUT 100, so the bound is 101 cycles, and each start meets
+at least 170 beats out of order. Release 1.5 holds the port for 93 to 97
+counted cycles where the start meets such beats at once, because the FIFO
+and the edge registers fill about eight cycles after the start reaches the
+matcher, and for exactly 101 where an output stall has filled them before
+the count begins. Release 1.4 holds it for as long
+as such beats keep coming, and the check fails at 102 cycles. At TIMEOUT 1
+the bound is 2 cycles. Each start then leaves in its first cycle at the
+matcher, so the port is not held at all, and release 1.4 fails at 3 cycles.
+Each run also reads TIMEOUTS over the register port and compares it with
+the count that the rule gives, one for each reference start and each main
+start that expires, and the runs with flagged or misplaced main beats
+compare MAIN_ERRORS with the number of errors sent.
+
+5. Release 1.5 timeout
 ======================
 
-The model follows version 2 of the release 1.2 timeout rule. The count
-belongs to the waiting beat and restarts only when the next cycle has
-another waiting beat or none, so a reference drop never restarts it. While a
-main beat is at the matcher, nothing happens in a cycle without output
-credit, and reference beats behind or out of sequence wait for the credit.
-A waiting reference start counts only the cycles with no main beat at the
-matcher.
+The model follows the release 1.5 timeout rule. The count belongs to the
+waiting beat and restarts only when the next cycle has another waiting beat
+or none, so a reference drop never restarts it. While a main beat is at the
+matcher, nothing happens in a cycle without output credit, and reference
+beats behind or out of sequence wait for the credit. A waiting reference
+start counts the cycles with no main beat at the matcher and those in which
+a main beat out of sequence passes, so main beats out of sequence or
+unsynchronized do not hold it, while an output stall holds its count.
 
 The rule leaves the following cases to the reader, and the model takes the
 reading given here.
@@ -140,18 +225,22 @@
 * A main beat at the head of its FIFO while locked is the waiting beat even
   when it is out of sequence. It never counts and passes in the first cycle
   with credit.
-* A reference start can wait without counting for as long as main beats of
-  index 1,024 and above, or main beats with a flag on a nonzero index, keep
-  coming. Ordered streams bound this to half a symbol.
+* A main beat without a flag and of an index below 1,024 that passes drops
+  a waiting reference start. If that beat is out of sequence, the cycle also
+  counts, so at TIMEOUT 1 the start expires in it with a timeout.
 
 After an expiry the reference leads the main stream by about TIMEOUT beats,
-and a reference start that arrives while main beats of index 1,024 and above
-pass waits for the main start. ``realign_lost_start`` relocks at the next
-symbol. When the main stream loses more than half a symbol, or the reference
-is left behind by more than TIMEOUT beats (``reference_behind`` after the
-expiry), it relocks only at a later symbol.
+and a reference start that arrives while main beats in sequence of index
+1,024 and above pass waits for the main start. ``realign_lost_start``
+relocks at the next symbol. When the main stream loses more than half a
+symbol, or the reference is left behind by more than TIMEOUT beats
+(``reference_behind`` after the expiry), it relocks only at a later symbol.
+After a core reset the main beats are unsynchronized until the main start,
+so a main lag of about TIMEOUT beats or more then expires the reference
+start, and the streams relock at a later symbol (section 9.3 of the block
+specification lists the cases).
 
-5. Mutants
+6. Mutants
 ==========
 
 The mutation check of the sign-off command catches 30 of 30 mutants and 19 of
--- a/tb/oolong_sic_runs.svh
+++ b/tb/oolong_sic_runs.svh
@@ -317,8 +317,9 @@
       bench_error($sformatf("%0d reference beats dropped, %0d planned", model.counts[3],
                             SYMBOL_BEATS - 300));
 
-    // Reference start at every beat from main index 992 to 1,056. With
-    // TIMEOUT 600 a start that waits meets the next main start.
+    // Reference start at every beat from main index 992 to 1,056. A start
+    // that waits counts the rest of the unsynchronized tail, so with TIMEOUT
+    // 600 it meets the next main start, and with TIMEOUT 256 it expires.
     tag = 100;
     csr_write(REG_TIMEOUT, 600);
     for (int offset = -16; offset <= 16; offset++)
@@ -339,12 +340,14 @@
   // The reference start is sent with main beat 1024 + 2 * offset of an
   // unsynchronized tail, and both reach the matcher together while it
   // searches. Below 1,024 the start is dropped at once. From 1,024 on it
-  // waits, and either meets the main start or expires after TIMEOUT cycles
-  // and leaves the main start to expire in its turn.
+  // waits and counts a cycle for each of the 512 - offset beats of the tail,
+  // and either meets the main start or expires after TIMEOUT cycles and
+  // leaves the main start to expire in its turn.
   task automatic window_start(input int offset, input int limit, input string ready, inout int tag);
     int    counted;
     int    first;
     bit    waits;
+    bit    expires;
     string what;
     what    = $sformatf("reference start with main index %0d, TIMEOUT %0d, ready %s",
                         1024 + 2 * offset, limit, ready);
@@ -362,13 +365,15 @@
     ready_mode = READY_ALWAYS;
     wait_idle();
 
-    waits = offset >= 0;
+    waits   = offset >= 0;
+    expires = waits && 512 - offset >= limit;
     if (ready != "1") begin
       note($sformatf("%s: %0d beats matched, %0d timeouts", what, matched_count(tag + 1),
                      model.counts[EVENT_TIMEOUT] - counted));
       csr_expect(REG_TIMEOUTS, what);
     end else begin
-      expect_scenario(tag + 1, waits ? 4 * BAND_BEATS : 0, counted, waits ? 0 : 1, what);
+      expect_scenario(tag + 1, (waits && !expires) ? 4 * BAND_BEATS : 0, counted,
+                      waits ? (expires ? 2 : 0) : 1, what);
     end
     csr_expect(REG_MAIN_ERRORS, what);
     tag += 2;
@@ -1271,15 +1276,16 @@
                     "reference start through a 306-cycle output stall, TIMEOUT 256");
     tag += 2;
 
-    // A reference start waits while 200 main beats above 1,024 pass, with
-    // TIMEOUT 100.
+    // A reference start waits while 200 main beats in sequence above 1,024
+    // pass, with TIMEOUT 100.
     csr_write(REG_TIMEOUT, 100);
     counted = model.counts[EVENT_TIMEOUT];
     queue_main_error();
-    stimulus.queue_symbol(tag, 200, 1648, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(tag, SYMBOL_BEATS, 0, 0, 0, 1'b1, 1'b0);
+    wait_main_beat(tag, SYMBOL_BEATS - 201);
     stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS, 0, 0, 8);
     wait_idle();
-    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 0,
+    expect_scenario(tag + 1, 4 * BAND_BEATS, counted, 1,
                     "reference start while 200 main beats pass, TIMEOUT 100");
     csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
     tag += 2;
@@ -1292,6 +1298,195 @@
   endtask
 
   // ===========================================================================
+  // Helpers of the reference wait runs
+  // ===========================================================================
+
+  // Main beats flagged on a nonzero index, stepping from first_index through
+  // 2 to 2,046
+  function automatic void queue_main_flagged(int tag, int count, int first_index);
+    stim_t item;
+    stimulus.symbol_main_start[tag] = stimulus.main_queued_total;
+    for (int beat = 0; beat < count; beat++) begin
+      item.beat.start = 1'b1;
+      item.beat.index = 11'(2 + (first_index - 2 + 2 * beat) % 2046);
+      item.beat.data  = {stimulus.word(), stimulus.word()};
+      item.gap        = 0;
+      item.tag        = tag;
+      stimulus.main_queue.push_back(item);
+      stimulus.main_queued_total++;
+    end
+  endfunction
+
+  // Counters read over the register port against the counts that the rule
+  // gives, then against the model
+  task automatic expect_counter(input logic [7:0] addr, input int want, input string what);
+    logic [31:0] value;
+    csr_read(addr, value);
+    if (value !== 32'(want))
+      fail($sformatf("%s: counter 0x%02h reads %0d, specified %0d", what, addr, value, want));
+    csr_expect(addr, what);
+  endtask
+
+  task automatic begin_ref_wait(input int limit, output int timeouts);
+    logic [31:0] value;
+    csr_write(REG_TIMEOUT, limit);
+    csr_read(REG_TIMEOUTS, value);
+    timeouts     = int'(value);
+    ref_held_max = 0;
+    ref_bound_on = 1'b1;
+  endtask
+
+  // A held reference port must have been seen, or the run did not test its
+  // bound.
+  task automatic end_ref_wait(input int least, input int timeouts, input string what);
+    wait_idle();
+    note($sformatf("%s: longest reference hold %0d cycles", what, ref_held_max));
+    if (ref_held_max < least)
+      bench_error($sformatf("%s: reference port held %0d cycles only, %0d planned", what,
+                            ref_held_max, least));
+    expect_counter(REG_TIMEOUTS, timeouts, what);
+    csr_expect(REG_STATUS, what);
+  endtask
+
+  // Both streams lock again at the next symbol.
+  task automatic relock_after_wait(input int tag, input string what);
+    ref_bound_on = 1'b0;
+    csr_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
+    stimulus.queue_symbol(tag, 4 * BAND_BEATS);
+    stimulus.queue_symbol(tag + 1, 4 * BAND_BEATS);
+    finish_traffic();
+    expect_matched(tag, tag + 1, {what, ", next symbols"});
+  endtask
+
+  // ===========================================================================
+  // 20. Reference start among unsynchronized main beats
+  // ===========================================================================
+
+  // After a core reset the main stream sends beats of index 1,024 and above
+  // with no start, so each is unsynchronized and passes. Each reference
+  // start that arrives among them must expire after TIMEOUT of them. An
+  // output stall that holds such a beat at the matcher holds the count, so
+  // the start waits through it and expires after it.
+  task automatic part_ref_wait_unsynchronized(input int base);
+    int    timeouts;
+    string what;
+    what = "two reference starts among unsynchronized main beats, TIMEOUT 100";
+    begin_ref_wait(100, timeouts);
+    for (int pass = 0; pass < 2; pass++)
+      stimulus.queue_symbol(base, 512, 1024, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(base + 1, 2 * BAND_BEATS, 0, 0, 40, 1'b0, 1'b1);
+    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 300, 1'b0, 1'b1);
+    end_ref_wait(100 - 16, timeouts + 2, what);
+
+    what = "reference start through a 300-cycle output stall, TIMEOUT 100";
+    begin_ref_wait(100, timeouts);
+    stimulus.queue_symbol(base + 3, 512, 1024, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(base + 4, 2 * BAND_BEATS, 0, 0, 60, 1'b0, 1'b1);
+    wait_cycles(30);
+    stall_left = 300;
+    end_ref_wait(100 - 16, timeouts + 1, what);
+    if (out_stall_max < 290) bench_error("output stall shorter than intended");
+    relock_after_wait(base + 5, "unsynchronized main beats");
+  endtask
+
+  // ===========================================================================
+  // 21. Reference start among main beats that leave their sequence
+  // ===========================================================================
+
+  // A main start expires with no reference, so the beats of its symbol pass
+  // in sequence. A reference start arrives among them at index 1,024 and
+  // above, where they neither count nor drop it, and an output stall holds
+  // one of them. The main stream then leaves its sequence, by a beat after
+  // index 2,046 or at a wrong index, and from there the start must expire
+  // after TIMEOUT beats out of sequence, with a stall among them.
+  task automatic part_ref_wait_sequence_errors(input int base);
+    int    timeouts;
+    string what;
+    what = "reference start among main beats in sequence, then after index 2,046, TIMEOUT 100";
+    begin_ref_wait(100, timeouts);
+    stimulus.queue_symbol(base, SYMBOL_BEATS, 0, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(base + 1, 300, 1024, 0, 0, 1'b1, 1'b0);
+    wait_main_beat(base, 550);
+    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 0, 1'b0, 1'b1);
+    wait_main_beat(base, 700);
+    stall_left = 150;
+    wait_main_beat(base + 1, 40);
+    stall_left = 60;
+    end_ref_wait(100 - 16, timeouts + 2, what);
+    expect_counter(REG_MAIN_ERRORS, 1, what);
+
+    what = "reference start among main beats in sequence, then at a wrong index, TIMEOUT 100";
+    begin_ref_wait(100, timeouts);
+    stimulus.queue_symbol(base + 3, 800, 0, 0, 0, 1'b1, 1'b0);
+    stimulus.queue_symbol(base + 4, 174, 1700, 0, 0, 1'b1, 1'b0);
+    wait_main_beat(base + 3, 550);
+    stimulus.queue_symbol(base + 5, 2 * BAND_BEATS, 0, 0, 0, 1'b0, 1'b1);
+    end_ref_wait(100 - 16, timeouts + 2, what);
+    expect_counter(REG_MAIN_ERRORS, 2, what);
+    relock_after_wait(base + 6, "main beats out of sequence");
+  endtask
+
+  // ===========================================================================
+  // 22. Reference start among flagged main beats
+  // ===========================================================================
+
+  // Main beats flagged on a nonzero index are sequence errors and pass, and
+  // below index 1,024 they do not drop a reference start either. Each start
+  // that arrives among them must expire after TIMEOUT cycles.
+  task automatic part_ref_wait_flagged(input int base);
+    int    timeouts;
+    string what;
+    what = "two reference starts among flagged main beats, TIMEOUT 100";
+    begin_ref_wait(100, timeouts);
+    queue_main_flagged(base, 700, 900);
+    stimulus.queue_symbol(base + 1, 2 * BAND_BEATS, 0, 0, 40, 1'b0, 1'b1);
+    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 200, 1'b0, 1'b1);
+    end_ref_wait(100 - 16, timeouts + 2, what);
+    expect_counter(REG_MAIN_ERRORS, 700, what);
+    relock_after_wait(base + 3, "flagged main beats");
+  endtask
+
+  // ===========================================================================
+  // 23. Reference starts at TIMEOUT 1
+  // ===========================================================================
+
+  // Each start of a row of one-beat reference symbols meets a main beat out
+  // of order, expires in its first cycle at the matcher and counts a
+  // timeout, so the reference port is never held. TIMEOUT 0 acts as 1.
+  task automatic part_ref_wait_timeout_one(input int base);
+    int    timeouts;
+    string what;
+    what = "41 reference starts among unsynchronized main beats, TIMEOUT 1";
+    begin_ref_wait(1, timeouts);
+    stimulus.queue_symbol(base, 300, 1448, 0, 0, 1'b1, 1'b0);
+    for (int start = 0; start < 40; start++)
+      stimulus.queue_symbol(base + 1, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(base + 2, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
+    end_ref_wait(0, timeouts + 41, what);
+
+    what = "17 reference starts among flagged main beats, TIMEOUT 0";
+    begin_ref_wait(0, timeouts);
+    queue_main_flagged(base + 3, 200, 1000);
+    for (int start = 0; start < 16; start++)
+      stimulus.queue_symbol(base + 4, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(base + 5, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
+    end_ref_wait(0, timeouts + 17, what);
+    expect_counter(REG_MAIN_ERRORS, 200, what);
+
+    // An unsynchronized main beat below index 1,024 drops a reference start
+    // as it passes, but the cycle counts as well, so at TIMEOUT 1 the start
+    // expires in it and a timeout is counted.
+    what = "13 reference starts among unsynchronized main beats below 1,024, TIMEOUT 1";
+    begin_ref_wait(1, timeouts);
+    stimulus.queue_symbol(base + 6, 200, 400, 0, 0, 1'b1, 1'b0);
+    for (int start = 0; start < 12; start++)
+      stimulus.queue_symbol(base + 7, 1, 0, 0, (start == 0) ? 20 : 0, 1'b0, 1'b1);
+    stimulus.queue_symbol(base + 8, 2 * BAND_BEATS, 0, 0, 20, 1'b0, 1'b1);
+    end_ref_wait(0, timeouts + 13, what);
+    relock_after_wait(base + 9, "reference starts at TIMEOUT 1");
+  endtask
+
+  // ===========================================================================
   // Runs of the timeout parts
   // ===========================================================================
 
@@ -1308,13 +1503,17 @@
     power_up(400.0);
     stimulus.make_channel(11000);
     case (name)
-      "lost_reference_start": part_lost_reference_start(0);
-      "reference_behind":     part_reference_behind(0);
-      "timeout_rule":         part_timeout_rule(0);
-      "timeout_extremes":     part_timeout_extremes(0);
-      "start_after_unlock":   part_start_after_unlock(0);
-      "output_stall_wait":    part_output_stall_wait(0);
-      default:                part_realign_lost_start(0);
+      "lost_reference_start":     part_lost_reference_start(0);
+      "reference_behind":         part_reference_behind(0);
+      "timeout_rule":             part_timeout_rule(0);
+      "timeout_extremes":         part_timeout_extremes(0);
+      "start_after_unlock":       part_start_after_unlock(0);
+      "output_stall_wait":        part_output_stall_wait(0);
+      "ref_wait_unsynchronized":  part_ref_wait_unsynchronized(0);
+      "ref_wait_sequence_errors": part_ref_wait_sequence_errors(0);
+      "ref_wait_flagged":         part_ref_wait_flagged(0);
+      "ref_wait_timeout_one":     part_ref_wait_timeout_one(0);
+      default:                    part_realign_lost_start(0);
     endcase
   endtask
 
@@ -1328,6 +1527,12 @@
     part_reference_behind(2000);
     next_part("realign_lost_start");
     part_realign_lost_start(3000);
+    next_part("ref_wait_unsynchronized");
+    part_ref_wait_unsynchronized(4000);
+    next_part("ref_wait_sequence_errors");
+    part_ref_wait_sequence_errors(5000);
+    next_part("ref_wait_flagged");
+    part_ref_wait_flagged(6000);
   endtask
 
   task automatic run_output_stall_parts();
@@ -1344,4 +1549,6 @@
     part_timeout_extremes(3000);
     next_part("start_after_unlock");
     part_start_after_unlock(4000);
+    next_part("ref_wait_timeout_one");
+    part_ref_wait_timeout_one(5000);
   endtask
--- a/tb/oolong_sic_tb.sv
+++ b/tb/oolong_sic_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [7:0] REG_RB_DATA     = 8'h0B;
   localparam logic [7:0] REG_SYMBOLS     = 8'h0C;
   localparam logic [7:0] REG_BAND        = 8'h20;
+  localparam logic [7:0] ID_VERSION      = 8'h02;
 
   localparam int  SYMBOL_BEATS    = 1024;
   localparam int  BAND_BEATS      = 32;
@@ -212,6 +213,20 @@
   int     ready_held_max;
   bit     ready_bound_failed;
 
+  // reference port hold while a reference start waits
+  bit     ref_bound_on;
+  int     ref_held;
+  int     ref_held_counted;
+  int     ref_held_max;
+  bit     ref_bound_failed;
+
+  // own stream checker of the main input, per core reset
+  typedef enum int {MAIN_UNKNOWN, MAIN_IN, MAIN_END} main_check_t;
+  main_check_t main_check = MAIN_UNKNOWN;
+  int          main_check_next;
+  bit          main_in_sequence[$];
+  int          sequence_flight;
+
   // register master
   bit          reg_abort;
   realtime     reg_last_ack_time = -1.0;
@@ -315,6 +330,27 @@
   // Transfers
   // ===========================================================================
 
+  // Sequence rules of the main input, kept apart from the model: 1 for a
+  // start of symbol or a beat in sequence
+  function automatic bit judge_main(beat_t beat);
+    if (beat.start) begin
+      if (beat.index != 0) begin
+        main_check = MAIN_UNKNOWN;
+        return 1'b0;
+      end
+      main_check      = MAIN_IN;
+      main_check_next = 2;
+      return 1'b1;
+    end
+    if (main_check != MAIN_IN || int'(beat.index) != main_check_next) begin
+      main_check = MAIN_UNKNOWN;
+      return 1'b0;
+    end
+    if (beat.index == 11'd2046) main_check = MAIN_END;
+    else main_check_next += 2;
+    return 1'b1;
+  endfunction
+
   function automatic void accept_main();
     stim_t item;
     item = stimulus.main_queue.pop_front();
@@ -329,6 +365,8 @@
     main_recent_start[1] = main_recent_start[0];
     main_recent_start[0] = item.beat.start && item.beat.index == 0;
 
+    main_in_sequence.push_back(judge_main(item.beat));
+    if (main_in_sequence[main_in_sequence.size() - 1]) sequence_flight++;
     main_in_cycle.push_back(cycle);
     main_tag.push_back(item.tag);
     main_is_start.push_back(item.beat.start && item.beat.index == 0);
@@ -363,6 +401,8 @@
     item.ready_idle = out_ready_idle;
     seen_queue.push_back(item);
     out_cycle.push_back(cycle);
+    if (outputs_seen < main_in_sequence.size() && main_in_sequence[outputs_seen])
+      sequence_flight--;
     outputs_seen++;
     last_activity_cycle = cycle;
     if (outputs_seen > main_pushed)
@@ -553,6 +593,39 @@
     end
   endtask
 
+  // While TREADY is low the reference FIFO is full, and the runs that set
+  // ref_bound_on keep a waiting start at its head. The start counts the
+  // cycles with no main beat at the matcher and those in which a main beat
+  // out of sequence passes, and TREADY is high one edge after the FIFO takes
+  // the next beat. The bench cannot see the matcher or the credits, so a
+  // cycle is counted only while no main beat in sequence is between the
+  // port and the output, and only with certain credit (as for the main
+  // port) unless no main beat is there at all. It runs before
+  // check_ready_bound, which moves out_ready_before on.
+  task automatic check_ref_bound();
+    bit held;
+    bit credit;
+    credit = out_tready && out_ready_before;
+    held   = ref_bound_on && rst_n === 1'b1 && posedges_since_release > 4 && ref_tvalid &&
+             ref_tready !== 1'b1;
+    if (!held) begin
+      ref_held         = 0;
+      ref_held_counted = 0;
+      ref_bound_failed = 1'b0;
+      return;
+    end
+
+    ref_held++;
+    if (sequence_flight == 0 && (credit || outputs_seen == main_pushed)) ref_held_counted++;
+    if (ref_held_counted > ref_held_max) ref_held_max = ref_held_counted;
+    if (ref_held_counted > bound_timeout + READY_PIPELINE && !ref_bound_failed) begin
+      ref_bound_failed = 1'b1;
+      fail($sformatf({"s_axis_ref_tready low for %0d counting cycles with a reference beat ",
+                      "offered, over the bound TIMEOUT + %0d = %0d"},
+                     ref_held_counted, READY_PIPELINE, bound_timeout + READY_PIPELINE));
+    end
+  endtask
+
   function automatic int progress_limit();
     return STALL_LIMIT + ((timeout_cycles > bound_timeout) ? timeout_cycles : bound_timeout);
   endfunction
@@ -637,6 +710,7 @@
 
     if (checks_on) check_ports();
     if (model != null && rst_n === 1'b1 && posedges_since_release > 4) check_ready();
+    if (checks_on) check_ref_bound();
     if (checks_on) check_ready_bound();
     if (main_fire) accept_main();
     if (ref_fire) accept_ref();
@@ -1002,6 +1076,7 @@
     ref_in_cycle.delete();
     main_tag.delete();
     main_is_start.delete();
+    main_in_sequence.delete();
     out_cycle.delete();
     main_pushed       = 0;
     ref_pushed        = 0;
@@ -1011,6 +1086,8 @@
     timeout_cycles    = DEFAULT_TIMEOUT;
     bound_timeout     = DEFAULT_TIMEOUT;
     main_recent_start = '{1'b0, 1'b0};
+    main_check        = MAIN_UNKNOWN;
+    sequence_flight   = 0;
     readback_stale    = 1'b0;
     reset_since_hold  = 1'b1;
   endfunction
@@ -1088,8 +1165,9 @@
     rst_n     = 1'b1;
     checks_on = 1'b1;
     csr_read(REG_ID, id);
-    if (id[31:16] !== 16'h051C || id[15:8] !== 8'h01 || (id[7:0] !== 8'd1 && id[7:0] !== 8'd2))
-      fail($sformatf("ID reads %08h", id));
+    if (id[31:16] !== 16'h051C || id[15:8] !== ID_VERSION ||
+        (id[7:0] !== 8'd1 && id[7:0] !== 8'd2))
+      fail($sformatf("ID reads %08h, version %02h expected", id, ID_VERSION));
     model            = new((id[7:0] === 8'd1) ? 1 : 2);
     model_base_cycle = cycle;
     note($sformatf("ID %08h, UPDATE_LANES %0d, clk period %0.3f ns", id, model.update_lanes,
@@ -1176,6 +1254,8 @@
              test_name, main_hold_max, ref_hold_max, out_stall_max);
     $display("CHECKED %s: longest main hold with output credit %0d cycles, bound TIMEOUT + %0d",
              test_name, ready_held_max, READY_PIPELINE);
+    $display("CHECKED %s: longest reference hold in a wait %0d cycles, bound TIMEOUT + %0d",
+             test_name, ref_held_max, READY_PIPELINE);
   endtask
 
   `include "oolong_sic_runs.svh"
@@ -1212,7 +1292,9 @@
       "register_reset":  run_register_reset();
       "both_resets":     run_both_resets();
       "lost_reference_start", "reference_behind", "timeout_rule", "timeout_extremes",
-      "start_after_unlock", "realign_lost_start", "output_stall_wait":
+      "start_after_unlock", "realign_lost_start", "output_stall_wait",
+      "ref_wait_unsynchronized", "ref_wait_sequence_errors", "ref_wait_flagged",
+      "ref_wait_timeout_one":
                          run_part(test_name);
       default:           fail($sformatf("unknown test '%s'", test_name));
     endcase
