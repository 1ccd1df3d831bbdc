--- a/model/sic_model_pkg.sv
+++ b/model/sic_model_pkg.sv
@@ -738,7 +738,8 @@
     endfunction
 
     // One edge while locked: at most one main and one reference beat leave.
-    // Returns whether a waiting main beat counted, and sets restart.
+    // Returns whether a waiting main beat counted, and sets restart. A
+    // reference beat dropped under a waiting main beat counts for it.
     function bit act_locked(output bit restart);
       bit     main_ok;
       bit     ref_ok;
@@ -754,6 +755,7 @@
       bit     pass;
       bit     ref_bad;
       bit     main_bad;
+      bit     unlock;
       longint main_position;
       longint ref_position;
       main_ok   = main_queue.size() != 0;
@@ -772,12 +774,19 @@
         behind        = ref_position < main_position;
       end
 
-      counting = main_good && !ref_ok && credit();
+      counting = main_good && credit() && (!ref_ok || ref_bad || behind);
       expire   = counting && wait_due();
       match    = both_good && equal && credit();
       drop     = both_good && behind;
       pass     = (main_bad || (both_good && !equal && !behind)) && credit();
-      restart  = match || drop || ref_bad || pass || expire;
+      // an out-of-sequence reference beat counts as an error, never as a drop
+      unlock   = ref_bad || (main_bad && credit()) || expire;
+
+      // The count of a main beat that stays goes on into searching only for
+      // a main start. Any other beat stops waiting there, and a reference
+      // start behind it gets a count of its own.
+      restart  = !main_ok || match || pass || expire ||
+                 (unlock && main_queue[0].judgement != JUDGED_START);
 
       if (match) begin
         match_heads();
@@ -787,13 +796,13 @@
         if (pass || expire) pass_main();
       end
       if (expire) count_event(EVENT_TIMEOUT);
-      // an out-of-sequence reference beat counts as an error, never as a drop
-      if (ref_bad || (main_bad && credit()) || expire) locked = 0;
+      if (unlock) locked = 0;
       return counting;
     endfunction
 
-    // One edge while searching. A main pass leaves the wait of a reference
-    // start running.
+    // One edge while searching. A main start waits ahead of a reference
+    // start. Reference beats dropped under a waiting main start count for
+    // it, and a main pass leaves the wait of a reference start running.
     function bit act_searching(output bit restart);
       bit main_ok;
       bit ref_ok;
@@ -805,20 +814,23 @@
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
+      count_ref   = ref_start && !main_start;
+      match       = main_start && ref_start && credit();
+      pass        = main_ok && !main_start && credit();
+      late_ref    = ref_start && pass && !main_queue[0].beat.start &&
+                    main_queue[0].beat.index < 11'(LOW_HALF);
+      main_expire = count_main && wait_due();
+      ref_expire  = count_ref && wait_due();
+      drop        = (ref_ok && !ref_start) || late_ref || ref_expire;
+      restart     = (!main_start && !ref_start) || match || main_expire ||
+                    (count_ref && (late_ref || ref_expire));
 
       if (match) begin
         symbol_offset = main_queue[0].symbol - ref_queue[0].symbol;
@@ -826,9 +838,9 @@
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
 
@@ -861,17 +873,15 @@
       bit      ref_take;
       bit      counting;
       bit      restart;
-      bit      empty;
       int      gone;
       queued_t entry;
       edge_count++;
       main_take = main_edge.size() != 0 && main_queue.size() < FIFO_DEPTH && !start_held();
       ref_take  = ref_edge.size() != 0 && ref_queue.size() < FIFO_DEPTH;
-      empty     = main_queue.size() == 0 && ref_queue.size() == 0;
 
       gone     = main_gone;
       counting = locked ? act_locked(restart) : act_searching(restart);
-      if (restart || empty) begin
+      if (restart) begin
         wait_count = 0;
         wait_limit = (timeout == 16'd0) ? 1 : int'(timeout);
       end else if (counting && !wait_due()) begin
--- a/model/sic_model_check.sv
+++ b/model/sic_model_check.sv
@@ -889,7 +889,9 @@
     check(all_good, "reference sequence error unlocks, later main beats pass");
     check(model.reg_read(8'h06) == 1 && model.reg_read(8'h08) == 0, "reference error counted, no drop");
 
-    // main symbol cut short, reference behind
+    // main symbol cut short, reference behind, with a TIMEOUT above the 1,004
+    // drops
+    model.reg_write(8'h02, 32'd1100);
     push_symbol(model, 1024);
     push_beats(model, 0, 20);
     model.out.delete();
@@ -904,6 +906,7 @@
     check(all_good, "main short symbol stays locked");
     check(model.reg_read(8'h08) == 1004 && model.reg_read(8'h04) == 32'h0000_010A,
           "reference beats behind the main stream dropped and counted");
+    model.reg_write(8'h02, 32'd256);
 
     // main start flag on a nonzero index
     driver.queue_main(make_beat(1, 8, 64'd0));
@@ -912,6 +915,137 @@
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
+    // A locked main beat at index 1,900 waits 250 cycles, then a reference
+    // beat out of sequence unlocks and a reference start follows. The start
+    // gets a count of its own, and with TIMEOUT 300 it meets the main start
+    // 74 beats later.
+    model  = new(2);
+    driver = new(model);
+    plant_scene();
+    model.reg_write(8'h02, 32'd300);
+    for (int beat = 0; beat < 1024; beat++) driver.queue_main(main_beat(2 * beat));
+    for (int beat = 0; beat < 950; beat++) driver.queue_ref(ref_beat(2 * beat));
+    driver.queue_ref(make_beat(0, 1902, 64'd0), 250);
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    void'(driver.run());
+    all_good = model.out.size() == 1124 && model.counts[2] == 0 && model.locked;
+    for (int beat = 1024; beat < 1124; beat++) if (!model.out[beat].matched) all_good = 0;
+    check(all_good, "reference start after a locked wait that ends in a reference error waits anew");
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
   // Main
   // ===========================================================================
 
@@ -938,6 +1072,7 @@
     check_short_symbol(1);
     check_short_symbol(2);
     check_sequence_errors();
+    check_drops_count();
 
     $display("%0d checks, %0d failed", checks, failures);
     if (failures != 0) begin
