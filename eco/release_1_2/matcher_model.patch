--- a/model/sic_model_pkg.sv
+++ b/model/sic_model_pkg.sv
@@ -737,9 +737,25 @@
       return wait_count + 1 >= wait_limit;
     endfunction
 
+    // The beat whose count runs: main beats by sequence number, reference
+    // beats by sequence number and above every main number; -1 for none
+    function longint waiting_beat();
+      bit main_ok;
+      bit ref_ok;
+      main_ok = main_queue.size() != 0;
+      ref_ok  = ref_queue.size() != 0;
+      if (main_ok && (locked || main_queue[0].judgement == JUDGED_START))
+        return longint'(main_queue[0].seq);
+      if (!locked && ref_ok && ref_queue[0].judgement == JUDGED_START)
+        return (longint'(1) << 40) + longint'(ref_queue[0].seq);
+      return -1;
+    endfunction
+
     // One edge while locked: at most one main and one reference beat leave.
-    // Returns whether a waiting main beat counted, and sets restart.
-    function bit act_locked(output bit restart);
+    // Returns whether the waiting main beat counted. With a main beat at the
+    // matcher nothing acts without output credit, so a reference beat behind
+    // or out of sequence is kept until credit returns.
+    function bit act_locked();
       bit     main_ok;
       bit     ref_ok;
       bit     main_good;
@@ -747,6 +763,7 @@
       bit     both_good;
       bit     equal;
       bit     behind;
+      bit     acting;
       bit     counting;
       bit     expire;
       bit     match;
@@ -772,29 +789,30 @@
         behind        = ref_position < main_position;
       end
 
-      counting = main_good && !ref_ok && credit();
+      acting   = !main_ok || credit();
+      counting = main_good && credit() && (!ref_ok || ref_bad || behind);
       expire   = counting && wait_due();
       match    = both_good && equal && credit();
-      drop     = both_good && behind;
+      drop     = both_good && behind && credit();
       pass     = (main_bad || (both_good && !equal && !behind)) && credit();
-      restart  = match || drop || ref_bad || pass || expire;
 
       if (match) begin
         match_heads();
       end else begin
-        if (ref_bad || drop) void'(ref_queue.pop_front());
+        if ((ref_bad && acting) || drop) void'(ref_queue.pop_front());
         if (drop) count_event(EVENT_REF_DROP);
         if (pass || expire) pass_main();
       end
       if (expire) count_event(EVENT_TIMEOUT);
       // an out-of-sequence reference beat counts as an error, never as a drop
-      if (ref_bad || (main_bad && credit()) || expire) locked = 0;
+      if ((ref_bad && acting) || (main_bad && credit()) || expire) locked = 0;
       return counting;
     endfunction
 
-    // One edge while searching. A main pass leaves the wait of a reference
-    // start running.
-    function bit act_searching(output bit restart);
+    // One edge while searching. A main start waits ahead of a reference
+    // start, and a reference start counts only while no main beat is at the
+    // matcher. A main start without credit keeps every reference beat.
+    function bit act_searching();
       bit main_ok;
       bit ref_ok;
       bit main_start;
@@ -805,20 +823,21 @@
       bit pass;
       bit late_ref;
       bit drop;
-      bit main_go;
-      main_ok    = main_queue.size() != 0;
-      ref_ok     = ref_queue.size() != 0;
-      main_start = main_ok && main_queue[0].judgement == JUDGED_START;
-      ref_start  = ref_ok && ref_queue[0].judgement == JUDGED_START;
-      count_main = main_start && !ref_ok && credit();
-      count_ref  = ref_start && !main_start;
-      match      = main_start && ref_start && credit();
-      pass       = main_ok && !main_start && credit();
-      late_ref   = ref_start && pass && !main_queue[0].beat.start &&
-                   main_queue[0].beat.index < 11'(LOW_HALF);
-      drop       = (ref_ok && !ref_start) || late_ref || (count_ref && wait_due());
-      main_go    = match || pass || (count_main && wait_due());
-      restart    = (main_go && !count_ref) || (ref_ok && (match || drop));
+      bit main_expire;
+      bit ref_expire;
+      main_ok     = main_queue.size() != 0;
+      ref_ok      = ref_queue.size() != 0;
+      main_start  = main_ok && main_queue[0].judgement == JUDGED_START;
+      ref_start   = ref_ok && ref_queue[0].judgement == JUDGED_START;
+      count_main  = main_start && !ref_start && credit();
+      count_ref   = ref_start && !main_ok;
+      match       = main_start && ref_start && credit();
+      pass        = main_ok && !main_start && credit();
+      late_ref    = ref_start && pass && !main_queue[0].beat.start &&
+                    main_queue[0].beat.index < 11'(LOW_HALF);
+      main_expire = count_main && wait_due();
+      ref_expire  = count_ref && wait_due();
+      drop        = (ref_ok && !ref_start && (!main_start || credit())) || late_ref || ref_expire;
 
       if (match) begin
         symbol_offset = main_queue[0].symbol - ref_queue[0].symbol;
@@ -826,9 +845,9 @@
         match_heads();
       end else begin
         if (drop) void'(ref_queue.pop_front());
-        if (main_go) pass_main();
+        if (pass || main_expire) pass_main();
       end
-      if ((count_main || count_ref) && wait_due()) count_event(EVENT_TIMEOUT);
+      if (main_expire || ref_expire) count_event(EVENT_TIMEOUT);
       return count_main || count_ref;
     endfunction
 
@@ -860,23 +879,16 @@
       bit      main_take;
       bit      ref_take;
       bit      counting;
-      bit      restart;
-      bit      empty;
+      longint  waiting;
       int      gone;
       queued_t entry;
       edge_count++;
       main_take = main_edge.size() != 0 && main_queue.size() < FIFO_DEPTH && !start_held();
       ref_take  = ref_edge.size() != 0 && ref_queue.size() < FIFO_DEPTH;
-      empty     = main_queue.size() == 0 && ref_queue.size() == 0;
 
       gone     = main_gone;
-      counting = locked ? act_locked(restart) : act_searching(restart);
-      if (restart || empty) begin
-        wait_count = 0;
-        wait_limit = (timeout == 16'd0) ? 1 : int'(timeout);
-      end else if (counting && !wait_due()) begin
-        wait_count++;
-      end
+      waiting  = waiting_beat();
+      counting = locked ? act_locked() : act_searching();
 
       credits_used      = credits_used + (main_gone - gone) - int'(out_transfer_seen);
       out_transfer_seen = out_transfer;
@@ -889,6 +901,15 @@
       end
       if (ref_take) ref_queue.push_back(take(STREAM_REF, ref_edge.pop_front()));
 
+      // The count belongs to the waiting beat, and restarts whenever the
+      // next cycle has another one or none.
+      if (waiting < 0 || waiting_beat() != waiting) begin
+        wait_count = 0;
+        wait_limit = (timeout == 16'd0) ? 1 : int'(timeout);
+      end else if (counting) begin
+        wait_count++;
+      end
+
       if (main_valid) begin
         if (!main_ready()) $error("sic_model: main beat transferred with the skid register full");
         main_edge.push_back(arrive(STREAM_MAIN, main_beat));
--- a/model/sic_model_check.sv
+++ b/model/sic_model_check.sv
@@ -26,6 +26,8 @@
   bit                      main_loaded;
   bit                      ref_loaded;
   longint                  out_due[$];
+  longint                  stall_first;
+  longint                  stall_last;
 
   function new(sic_model_pkg::sic_model model);
     this.model = model;
@@ -61,7 +63,8 @@
     sic_model_pkg::beat_t ref_beat;
     main_valid   = offered(main_gaps, main_loaded, main_gap_left) && model.main_ready();
     ref_valid    = offered(ref_gaps, ref_loaded, ref_gap_left) && model.ref_ready();
-    out_transfer = out_due.size() != 0 && out_due[0] == model.edge_count + 1;
+    out_transfer = out_due.size() != 0 && out_due[0] <= model.edge_count + 1 &&
+                   (model.edge_count + 1 < stall_first || model.edge_count + 1 > stall_last);
     main_beat    = main_valid ? main_beats[0] : '0;
     ref_beat     = ref_valid ? ref_beats[0] : '0;
     gone         = model.main_gone;
@@ -83,6 +86,12 @@
       out_due.push_back(model.edge_count + longint'(sic_model_pkg::OUTPUT_DELAY));
   endfunction
 
+  // No output transfer at the edges from first to last
+  function void stall(longint first, longint last);
+    stall_first = first;
+    stall_last  = last;
+  endfunction
+
   function void steps(int count);
     repeat (count) step();
   endfunction
@@ -773,25 +782,21 @@
         check(all_good && model.counts[2] == int'(late),
               $sformatf("main start waiting %0d cycles with TIMEOUT %0d", wait_cycles, limits[i]));
 
-        // Searching, reference start waiting while main beats above 1,024
-        // pass. The main start after them reaches the matcher one cycle
-        // after the last of them left, so one beat fewer makes the wait.
+        // Searching, reference start waiting with no main beat at the
+        // matcher. After an expiry the main start drops the rest of the
+        // reference symbol and expires too.
         model  = new(2);
         driver = new(model);
         model.reg_write(8'h02, 32'(limits[i]));
-        wait_cycles--;
-        for (int beat = 0; beat < wait_cycles; beat++)
-          driver.queue_main(main_beat(2048 - 2 * (wait_cycles - beat)));
         for (int beat = 0; beat < 100; beat++) begin
-          driver.queue_main(main_beat(2 * beat));
+          driver.queue_main(main_beat(2 * beat), (beat == 0) ? wait_cycles : 0);
           driver.queue_ref(ref_beat(2 * beat));
         end
         void'(driver.run());
-        all_good = model.out.size() == wait_cycles + 100;
-        foreach (model.out[beat])
-          if (model.out[beat].matched != (beat >= wait_cycles && !late)) all_good = 0;
+        all_good = model.out.size() == 100;
+        foreach (model.out[beat]) if (model.out[beat].matched == late) all_good = 0;
         check(all_good && model.counts[2] == (late ? 2 : 0),
-              $sformatf("reference start waiting %0d cycles with TIMEOUT %0d", wait_cycles + 1,
+              $sformatf("reference start waiting %0d cycles with TIMEOUT %0d", wait_cycles,
                         limits[i]));
       end
     end
@@ -809,6 +814,7 @@
     port_driver driver;
     int         first;
     bit         all_good;
+    int         idle_cycles[2] = '{0, 60};
     for (int offset = -3; offset <= 3; offset++) begin
       model  = new(2);
       driver = new(model);
@@ -829,19 +835,21 @@
             $sformatf("reference start meeting main index %0d", 1024 + 2 * offset));
     end
 
-    // A wait that reaches TIMEOUT in the cycle in which a main beat below
-    // 1,024 passes is an expiry, and one cycle earlier it is not.
-    for (int low_beat = 18; low_beat <= 19; low_beat++) begin
+    // Main beats above 1,024 pass for 40 cycles without counting for the
+    // reference start, so the low main beat after them drops it at once.
+    // With 60 idle cycles before that beat the start expires.
+    foreach (idle_cycles[i]) begin
       model  = new(2);
       driver = new(model);
       model.reg_write(8'h02, 32'd20);
-      for (int beat = 0; beat < 30; beat++)
-        driver.queue_main(main_beat((beat == low_beat) ? 2 : 1024 + 2 * beat));
-      driver.queue_ref(ref_beat(0));
+      for (int beat = 0; beat < 40; beat++) driver.queue_main(main_beat(1024 + 2 * beat));
+      driver.queue_main(main_beat(2), idle_cycles[i]);
+      driver.queue_ref(ref_beat(0), 2);
       void'(driver.run());
-      check(model.counts[2] == int'(low_beat == 19) && model.ref_in_flight() == 0,
-            $sformatf("low main beat in counting cycle %0d of a reference start, TIMEOUT 20",
-                      low_beat + 1));
+      check(model.counts[2] == int'(idle_cycles[i] != 0) && model.ref_in_flight() == 0 &&
+            model.out.size() == 41,
+            $sformatf("reference start behind 40 main beats and %0d idle cycles, TIMEOUT 20",
+                      idle_cycles[i]));
     end
   endfunction
 
@@ -889,7 +897,9 @@
     check(all_good, "reference sequence error unlocks, later main beats pass");
     check(model.reg_read(8'h06) == 1 && model.reg_read(8'h08) == 0, "reference error counted, no drop");
 
-    // main symbol cut short, reference behind
+    // main symbol cut short, reference behind, with a TIMEOUT above the 1,004
+    // drops
+    model.reg_write(8'h02, 32'd1100);
     push_symbol(model, 1024);
     push_beats(model, 0, 20);
     model.out.delete();
@@ -904,6 +914,7 @@
     check(all_good, "main short symbol stays locked");
     check(model.reg_read(8'h08) == 1004 && model.reg_read(8'h04) == 32'h0000_010A,
           "reference beats behind the main stream dropped and counted");
+    model.reg_write(8'h02, 32'd256);
 
     // main start flag on a nonzero index
     driver.queue_main(make_beat(1, 8, 64'd0));
@@ -912,6 +923,285 @@
   endfunction
 
   // ===========================================================================
+  // Reference drops under a waiting main beat
+  // ===========================================================================
+
+  // Searching from reset, the main start and the first of `drops` reference
+  // beats without a start flag reach the matcher together, and the reference
+  // start follows the last of them. TIMEOUT can be written after write_at
+  // edges. Returns whether the symbol behind was matched.
+  function automatic bit start_after_drops(sic_model model, int drops, int write_at,
+                                           int write_value);
+    port_driver driver;
+    bit         all_matched;
+    driver = new(model);
+    for (int beat = 0; beat < drops; beat++)
+      driver.queue_ref(ref_beat(2048 - 2 * (drops - beat)));
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    if (write_at >= 0) begin
+      driver.steps(write_at);
+      model.reg_write(8'h02, 32'(write_value));
+    end
+    void'(driver.run());
+    all_matched = model.out.size() == 100;
+    foreach (model.out[beat]) if (!model.out[beat].matched) all_matched = 0;
+    return all_matched;
+  endfunction
+
+  function automatic void check_drops_count();
+    sic_model   model;
+    port_driver driver;
+    int         unlock_waits[2] = '{250, 254};
+    int         unlock_limits[2] = '{300, 256};
+    int         limits[2] = '{256, 37};
+    bit         late;
+    bit         all_good;
+    int         edge_number;
+    foreach (limits[i]) begin
+      for (int drops = limits[i] - 1; drops <= limits[i] + 1; drops++) begin
+        late  = drops >= limits[i];
+        model = new(2);
+        plant_scene();
+        model.reg_write(8'h02, 32'(limits[i]));
+        check(start_after_drops(model, drops, -1, 0) != late && model.counts[2] == int'(late),
+              $sformatf("main start with %0d reference drops, TIMEOUT %0d", drops, limits[i]));
+      end
+    end
+
+    // Locked, the main start after a symbol cut to 64 beats waits while 960
+    // reference beats are dropped as behind. It expires in its 256th
+    // counting cycle, and the beat behind at the matcher in that cycle is
+    // dropped too.
+    model  = new(2);
+    driver = new(model);
+    plant_scene();
+    push_symbol(model, 1024);
+    push_beats(model, 0, 64);
+    model.out.delete();
+    for (int beat = 64; beat < 1024; beat++) driver.queue_ref(ref_beat(2 * beat));
+    for (int beat = 0; beat < 1024; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    edge_number = int'(model.edge_count);
+    void'(driver.run());
+    check(!model.out[0].matched && model.out[0].leave_edge - edge_number == 2 + 256,
+          "main start behind 960 reference beats leaves at the end of its 256th counting cycle");
+    check(model.reg_read(8'h08) == 256 && model.counts[2] >= 1,
+          "256 reference beats dropped while locked, and a timeout counted");
+
+    // Locked into searching: 40 beats behind, one out of sequence, then
+    // beats without a start flag, with TIMEOUT 100
+    for (int total = 99; total <= 100; total++) begin
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'd100);
+      push_beats(model, 0, 64);
+      model.out.delete();
+      for (int beat = 0; beat < total; beat++)
+        driver.queue_ref(make_beat(0, 128 + 2 * beat + ((beat >= 40) ? 2 : 0), 64'd0));
+      for (int beat = 0; beat < 100; beat++) begin
+        driver.queue_main(main_beat(2 * beat));
+        driver.queue_ref(ref_beat(2 * beat));
+      end
+      void'(driver.run());
+      all_good = model.out.size() == 100;
+      foreach (model.out[beat]) if (model.out[beat].matched != (total < 100)) all_good = 0;
+      check(all_good && model.counts[2] == int'(total >= 100) && model.counts[3] == 40,
+            $sformatf("main start waiting %0d cycles from locked into searching, TIMEOUT 100", total));
+    end
+
+    // A locked main beat at index 1,900 waits, then a reference beat out of
+    // sequence unlocks and a reference start follows. The main beat passes
+    // and stops waiting, and the start gets a count of its own. It counts
+    // the 30 idle cycles before the next main start, which the main beat's
+    // count would have expired.
+    foreach (unlock_waits[i]) begin
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'(unlock_limits[i]));
+      for (int beat = 0; beat < 1024; beat++) driver.queue_main(main_beat(2 * beat));
+      for (int beat = 0; beat < 950; beat++) driver.queue_ref(ref_beat(2 * beat));
+      driver.queue_ref(make_beat(0, 1902, 64'd0), unlock_waits[i]);
+      for (int beat = 0; beat < 100; beat++) begin
+        driver.queue_main(main_beat(2 * beat), (beat == 0) ? 30 : 0);
+        driver.queue_ref(ref_beat(2 * beat));
+      end
+      void'(driver.run());
+      all_good = model.out.size() == 1124 && model.counts[2] == 0 && model.locked;
+      for (int beat = 1024; beat < 1124; beat++) if (!model.out[beat].matched) all_good = 0;
+      check(all_good, $sformatf({"reference start after a locked wait of %0d cycles that ends in ",
+                                 "a reference error, TIMEOUT %0d"}, unlock_waits[i],
+                                unlock_limits[i]));
+    end
+
+    // TIMEOUT written in mid-wait acts from the next restart.
+    model = new(2);
+    plant_scene();
+    model.reg_write(8'h02, 32'd600);
+    check(start_after_drops(model, 400, 50, 100) && model.reg_read(8'h02) == 100,
+          "TIMEOUT 600 written to 100 in the wait keeps 600 for it");
+    model.out.delete();
+    driver = new(model);
+    driver.queue_main(make_beat(1, 8, 64'd0));
+    void'(driver.run());
+    model.out.delete();
+    check(!start_after_drops(model, 150, -1, 0) && model.counts[2] == 1,
+          "the next wait takes TIMEOUT 100");
+    model = new(2);
+    plant_scene();
+    model.reg_write(8'h02, 32'd100);
+    check(!start_after_drops(model, 150, 50, 600) && model.counts[2] == 1,
+          "TIMEOUT 100 written to 600 in the wait keeps 100 for it");
+  endfunction
+
+  // ===========================================================================
+  // Output stalls, realignment and flagged beats
+  // ===========================================================================
+
+  // Locked, a main symbol of 5 beats and 300 reference beats more. With a
+  // stall from its first beat, those 5 beats take every credit, and the
+  // next main start meets the beats behind without credit. Returns whether
+  // it did.
+  function automatic bit behind_with_stall(sic_model model, int stall);
+    port_driver driver;
+    int         steps;
+    push_symbol(model, 1024);
+    model.out.delete();
+    driver = new(model);
+    for (int beat = 0; beat < 5; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    for (int beat = 5; beat < 305; beat++) driver.queue_ref(ref_beat(2 * beat));
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    if (stall == 0) return driver.run();
+    driver.stall(model.edge_count + 1, model.edge_count + stall);
+    for (steps = 0; steps < stall; steps++) begin
+      if (model.main_queue.size() != 0 && model.main_queue[0].judgement == JUDGED_START &&
+          !model.credit())
+        break;
+      driver.step();
+    end
+    return driver.run() && steps < stall;
+  endfunction
+
+  // Searching, five main beats without a start take the credits, and the
+  // main start behind them meets 130 reference beats without a start.
+  function automatic void drops_with_stall(sic_model model, int stall);
+    port_driver driver;
+    model.reg_write(8'h02, 32'd100);
+    driver = new(model);
+    for (int beat = 0; beat < 5; beat++) driver.queue_main(main_beat(1040 + 2 * beat));
+    for (int beat = 0; beat < 130; beat++)
+      driver.queue_ref(ref_beat(1040 + 2 * beat), (beat == 0) ? 5 : 0);
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    if (stall > 0) driver.stall(1, stall);
+    void'(driver.run());
+  endfunction
+
+  function automatic bit same_outcome(sic_model first, sic_model second);
+    if (first.out.size() != second.out.size()) return 0;
+    foreach (first.out[beat])
+      if (first.out[beat].matched != second.out[beat].matched ||
+          first.out[beat].beat.data != second.out[beat].beat.data)
+        return 0;
+    return first.counts == second.counts;
+  endfunction
+
+  function automatic void check_version_two();
+    sic_model   model;
+    sic_model   stalled;
+    port_driver driver;
+    bit         all_good;
+    int         realign_limits[2] = '{256, 480};
+
+    // Reference beats behind a main start without credit are kept, so the
+    // drops that expire it do not depend on back-pressure.
+    model   = new(2);
+    stalled = new(2);
+    plant_scene();
+    check(behind_with_stall(model, 0) && behind_with_stall(stalled, 100),
+          "main start behind 300 reference beats meets the matcher in an output stall");
+    check(!model.out[5].matched && model.counts[2] == 1 && model.counts[3] == 256,
+          "main start behind 300 reference beats expires at the 256th drop");
+    check(same_outcome(model, stalled) && stalled.reg_read(8'h08) == 256,
+          "a 100-cycle output stall keeps the behind beats and the outcome");
+    model   = new(2);
+    stalled = new(2);
+    plant_scene();
+    drops_with_stall(model, 0);
+    drops_with_stall(stalled, 150);
+    check(!model.out[5].matched && model.counts[2] == 1,
+          "main start meeting 130 reference beats without a start expires, TIMEOUT 100");
+    check(same_outcome(model, stalled),
+          "a 150-cycle output stall keeps the reference beats and the outcome");
+
+    // A reference start waits behind a main beat held by a 300-cycle output
+    // stall, and counts none of those cycles.
+    model  = new(2);
+    driver = new(model);
+    plant_scene();
+    for (int beat = 0; beat < 12; beat++) driver.queue_main(main_beat(2024 + 2 * beat));
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 8 : 0);
+    end
+    driver.stall(1, 300);
+    void'(driver.run());
+    all_good = model.out.size() == 112 && model.counts[2] == 0 && model.locked;
+    for (int beat = 12; beat < 112; beat++) if (!model.out[beat].matched) all_good = 0;
+    check(all_good, "reference start waiting through a 300-cycle output stall, TIMEOUT 256");
+
+    // After a reset the first reference start flag is lost. The main start
+    // expires, and its stream lags by TIMEOUT beats, which is less than half
+    // a symbol, so the next symbol locks.
+    foreach (realign_limits[i]) begin
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'(realign_limits[i]));
+      for (int symbol = 0; symbol < 3; symbol++)
+        for (int beat = 0; beat < 1024; beat++) begin
+          driver.queue_main(main_beat(2 * beat));
+          driver.queue_ref((symbol == 0 && beat == 0) ? make_beat(0, 0, 64'd0) : ref_beat(2 * beat));
+        end
+      void'(driver.run());
+      all_good = model.out.size() == 3072 && model.counts[2] == 1 && model.locked;
+      foreach (model.out[beat]) if (model.out[beat].matched != (beat >= 1024)) all_good = 0;
+      check(all_good, $sformatf("lost reference start flag relocks at the next symbol, TIMEOUT %0d",
+                                realign_limits[i]));
+    end
+
+    // A flag on a nonzero index is an error, not a start, so a main start
+    // waiting while such reference beats are dropped expires.
+    model  = new(2);
+    driver = new(model);
+    plant_scene();
+    for (int beat = 0; beat < 300; beat++)
+      driver.queue_ref(make_beat(1, 2 + 2 * beat, {ref_bin[3 + 2 * beat], ref_bin[2 + 2 * beat]}));
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    void'(driver.run());
+    all_good = model.out.size() == 100 && model.counts[2] == 1 && model.reg_read(8'h06) == 300;
+    foreach (model.out[beat]) if (model.out[beat].matched) all_good = 0;
+    check(all_good, "main start waiting while 300 flagged reference beats are dropped expires");
+  endfunction
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -938,6 +1228,8 @@
     check_short_symbol(1);
     check_short_symbol(2);
     check_sequence_errors();
+    check_drops_count();
+    check_version_two();
 
     $display("%0d checks, %0d failed", checks, failures);
     if (failures != 0) begin
