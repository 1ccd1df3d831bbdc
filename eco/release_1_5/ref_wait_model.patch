# =============================================================================
# ref_wait_model.patch -- reference start count in the model and self-check
# =============================================================================

--- a/model/sic_model_check.sv
+++ b/model/sic_model_check.sv
@@ -835,9 +835,9 @@ module sic_model_check;
             $sformatf("reference start meeting main index %0d", 1024 + 2 * offset));
     end
 
-    // Main beats above 1,024 pass for 40 cycles without counting for the
-    // reference start, so the low main beat after them drops it at once.
-    // With 60 idle cycles before that beat the start expires.
+    // Main beats above 1,024 from reset are unsynchronized, so the reference
+    // start counts them as they pass and expires at the 20th, idle cycles or
+    // not.
     foreach (idle_cycles[i]) begin
       model  = new(2);
       driver = new(model);
@@ -846,9 +846,8 @@ module sic_model_check;
       driver.queue_main(main_beat(2), idle_cycles[i]);
       driver.queue_ref(ref_beat(0), 2);
       void'(driver.run());
-      check(model.counts[2] == int'(idle_cycles[i] != 0) && model.ref_in_flight() == 0 &&
-            model.out.size() == 41,
-            $sformatf("reference start behind 40 main beats and %0d idle cycles, TIMEOUT 20",
+      check(model.counts[2] == 1 && model.ref_in_flight() == 0 && model.out.size() == 41,
+            $sformatf("reference start behind 40 unsynchronized main beats and %0d idle cycles, TIMEOUT 20",
                       idle_cycles[i]));
     end
   endfunction
@@ -1126,6 +1125,9 @@ module sic_model_check;
     port_driver driver;
     bit         all_good;
     int         realign_limits[2] = '{256, 480};
+    int         stall_limits[3]   = '{256, 9, 8};
+    bit         late;
+    string      outcome;
 
     // Reference beats behind a main start without credit are kept, so the
     // drops that expire it do not depend on back-pressure.
@@ -1148,21 +1150,37 @@ module sic_model_check;
     check(same_outcome(model, stalled),
           "a 150-cycle output stall keeps the reference beats and the outcome");
 
-    // A reference start waits behind a main beat held by a 300-cycle output
-    // stall, and counts none of those cycles.
-    model  = new(2);
-    driver = new(model);
-    plant_scene();
-    for (int beat = 0; beat < 12; beat++) driver.queue_main(main_beat(2024 + 2 * beat));
-    for (int beat = 0; beat < 100; beat++) begin
-      driver.queue_main(main_beat(2 * beat));
-      driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 8 : 0);
+    // A reference start waits behind an unsynchronized main beat held by a
+    // 300-cycle output stall and counts none of those cycles. After the
+    // stall the 7 unsynchronized beats left pass and count, and so does the
+    // cycle in which the main start is held behind them (short-symbol hold).
+    // The reference start meets the main start from TIMEOUT 9 on. At
+    // TIMEOUT 8 it expires in the held cycle, and the main start then
+    // expires against the reference beats behind it.
+    foreach (stall_limits[i]) begin
+      late   = stall_limits[i] < 9;
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'(stall_limits[i]));
+      for (int beat = 0; beat < 12; beat++) driver.queue_main(main_beat(2024 + 2 * beat));
+      for (int beat = 0; beat < 100; beat++) begin
+        driver.queue_main(main_beat(2 * beat));
+        driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 8 : 0);
+      end
+      driver.stall(1, 300);
+      driver.steps(280);
+      check(model.counts[2] == 0 && model.wait_count == 0 && model.out.size() == 5 && !model.credit() &&
+            model.ref_queue.size() != 0 && model.ref_queue[0].judgement == JUDGED_START,
+            $sformatf("reference start behind an unsynchronized main beat counts none of a 300-cycle output stall, TIMEOUT %0d",
+                      stall_limits[i]));
+      void'(driver.run());
+      all_good = model.out.size() == 112 && model.counts[2] == (late ? 2 : 0) && model.locked != late;
+      foreach (model.out[beat]) if (model.out[beat].matched != (!late && beat >= 12)) all_good = 0;
+      outcome = late ? "expires" : "meets the main start";
+      check(all_good, $sformatf("reference start %s after the stall as 7 unsynchronized main beats pass, TIMEOUT %0d",
+                                outcome, stall_limits[i]));
     end
-    driver.stall(1, 300);
-    void'(driver.run());
-    all_good = model.out.size() == 112 && model.counts[2] == 0 && model.locked;
-    for (int beat = 12; beat < 112; beat++) if (!model.out[beat].matched) all_good = 0;
-    check(all_good, "reference start waiting through a 300-cycle output stall, TIMEOUT 256");
 
     // After a reset the first reference start flag is lost. The main start
     // expires, and its stream lags by TIMEOUT beats, which is less than half
@@ -1202,6 +1220,335 @@ module sic_model_check;
   endfunction
 
   // ===========================================================================
+  // Reference start against main beats out of sequence
+  // ===========================================================================
+
+  // From reset the reference start and the first of `beats` main beats out
+  // of sequence reach the matcher together: unsynchronized beats from index
+  // 1,024 on, or flagged beats of a nonzero index from 2 on. A main start
+  // and a symbol of 100 beats on both streams follow, or with `low_beat` set
+  // an unsynchronized main beat of index 2 and no reference beat more.
+  function automatic void start_behind_disorder(sic_model model, int beats, bit flagged,
+                                                bit low_beat);
+    port_driver driver;
+    driver = new(model);
+    for (int beat = 0; beat < beats; beat++)
+      driver.queue_main(flagged ? make_beat(1, 2 + 2 * (beat % 1000), 64'd0)
+                                : main_beat(1024 + 2 * (beat % 512)));
+    if (low_beat) begin
+      driver.queue_main(main_beat(2));
+      driver.queue_ref(ref_beat(0));
+    end else begin
+      for (int beat = 0; beat < 100; beat++) begin
+        driver.queue_main(main_beat(2 * beat));
+        driver.queue_ref(ref_beat(2 * beat));
+      end
+    end
+    void'(driver.run());
+  endfunction
+
+  function automatic bit all_matched(sic_model model, int first, bit matched);
+    if (model.out.size() != first + 100) return 0;
+    foreach (model.out[beat])
+      if (model.out[beat].matched != (matched && beat >= first)) return 0;
+    return 1;
+  endfunction
+
+  // Searching, the main start of `main_limit` expires with the reference
+  // silent and the rest of its symbol passes in sequence. The reference
+  // start reaches the matcher with main index 1,366, `idle` cycles go by
+  // before the next main start, and a stall may hold a main beat of the
+  // first symbol at the matcher.
+  function automatic void start_behind_sequence(sic_model model, int idle, longint stall_first,
+                                                longint stall_last);
+    port_driver driver;
+    driver = new(model);
+    for (int beat = 0; beat < 1024; beat++) driver.queue_main(main_beat(2 * beat));
+    for (int beat = 0; beat < 100; beat++) begin
+      driver.queue_main(main_beat(2 * beat), (beat == 0) ? idle : 0);
+      driver.queue_ref(ref_beat(2 * beat), (beat == 0) ? 700 : 0);
+    end
+    if (stall_last > 0) driver.stall(stall_first, stall_last);
+    void'(driver.run());
+  endfunction
+
+  function automatic void check_out_of_sequence_main();
+    sic_model   model;
+    port_driver driver;
+    int         limits[3]     = '{20, 1, 0};
+    int         lag_limits[2] = '{256, 514};
+    int         first;
+    int         limit;
+    bit         late;
+    string      kind;
+    bit         all_good;
+
+    // Unsynchronized and flagged main beats count for a waiting reference
+    // start as they pass. The main start after them is held one cycle in the
+    // edge register (short-symbol hold), which counts too, so with
+    // TIMEOUT - 2 of them it matches the reference start. With TIMEOUT of them the
+    // reference start expires with the last, and the main start then
+    // expires against the reference beats behind it.
+    foreach (limits[i]) begin
+      limit = (limits[i] == 0) ? 1 : limits[i];
+      for (int flagged = 0; flagged <= 1; flagged++) begin
+        for (int beats = (limit < 2) ? 0 : limit - 2; beats <= limit; beats += (limit < 2) ? 1 : 2) begin
+          late  = beats == limit;
+          kind  = flagged ? "flagged" : "unsynchronized";
+          model = new(2);
+          plant_scene();
+          model.reg_write(8'h02, 32'(limits[i]));
+          start_behind_disorder(model, beats, flagged, 0);
+          check(all_matched(model, beats, !late) && model.locked != late &&
+                model.counts[2] == (late ? 2 : 0),
+                $sformatf("reference start behind %0d %s main beats, TIMEOUT %0d", beats, kind,
+                          limits[i]));
+        end
+      end
+    end
+
+    // Main beats out of sequence that never stop: the reference start
+    // leaves at the edge that ends its TIMEOUT-th counting cycle.
+    foreach (limits[i]) begin
+      limit  = (limits[i] == 0) ? 1 : limits[i];
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'(limits[i]));
+      for (int beat = 0; beat < 2000; beat++) driver.queue_main(main_beat(1024 + 2 * (beat % 512)));
+      driver.queue_ref(ref_beat(0));
+      driver.steps(1 + limit);
+      all_good = model.ref_in_flight() == 1 && model.counts[2] == 0;
+      driver.step();
+      check(all_good && model.ref_in_flight() == 0 && model.counts[2] == 1,
+            $sformatf("reference start behind endless unsynchronized main beats leaves at edge %0d, TIMEOUT %0d",
+                      2 + limit, limits[i]));
+      void'(driver.run());
+    end
+
+    // The low main beat that drops a late reference start passes in the
+    // start's TIMEOUT - 1-th or TIMEOUT-th counting cycle. In the second
+    // case the start also expires there, and a timeout is counted.
+    foreach (limits[i]) begin
+      limit = (limits[i] == 0) ? 1 : limits[i];
+      for (int beats = (limit < 2) ? 0 : limit - 2; beats < limit; beats++) begin
+        model = new(2);
+        plant_scene();
+        model.reg_write(8'h02, 32'(limits[i]));
+        start_behind_disorder(model, beats, 0, 1);
+        check(model.out.size() == beats + 1 && model.ref_in_flight() == 0 &&
+              model.counts[2] == int'(beats == limit - 1),
+              $sformatf("late reference start dropped in its counting cycle %0d, TIMEOUT %0d", beats + 1,
+                        limits[i]));
+      end
+    end
+
+    // Main beats in sequence of index 1,024 and above pass without
+    // counting, and a reference start that meets them waits for the main
+    // start. Idle main cycles count.
+    model = new(2);
+    plant_scene();
+    model.reg_write(8'h02, 32'd20);
+    start_behind_sequence(model, 0, 0, 0);
+    check(all_matched(model, 1024, 1) && model.locked && model.counts[2] == 1,
+          "reference start behind 340 main beats in sequence, TIMEOUT 20");
+    model = new(2);
+    plant_scene();
+    model.reg_write(8'h02, 32'd20);
+    start_behind_sequence(model, 60, 0, 0);
+    check(all_matched(model, 1024, 0) && !model.locked && model.counts[2] == 3,
+          "reference start behind main beats in sequence and 60 idle cycles, TIMEOUT 20");
+
+    // An output stall that holds a main beat in sequence at the matcher
+    // stops the count of the reference start.
+    model = new(2);
+    plant_scene();
+    model.reg_write(8'h02, 32'd20);
+    start_behind_sequence(model, 0, 750, 1050);
+    check(all_matched(model, 1024, 1) && model.locked && model.counts[2] == 1,
+          "reference start behind a main beat in sequence in a 300-cycle output stall, TIMEOUT 20");
+
+    // After a core reset the main stream lags by 512 unsynchronized beats.
+    // At TIMEOUT 256 both starts expire, the main stream is then more than
+    // half a symbol behind, and each later main start expires and adds to
+    // the lag until main symbol 3 meets reference symbol 4. TIMEOUT 514
+    // keeps the lock at the first symbol.
+    foreach (lag_limits[i]) begin
+      late   = lag_limits[i] < 514;
+      first  = late ? 512 + 3 * 1024 : 512;
+      model  = new(2);
+      driver = new(model);
+      plant_scene();
+      model.reg_write(8'h02, 32'(lag_limits[i]));
+      for (int beat = 0; beat < 512; beat++) driver.queue_main(main_beat(1024 + 2 * beat));
+      for (int symbol = 0; symbol < 8; symbol++)
+        for (int beat = 0; beat < 1024; beat++) begin
+          driver.queue_main(main_beat(2 * beat));
+          driver.queue_ref(ref_beat(2 * beat));
+        end
+      void'(driver.run());
+      all_good = model.out.size() == 512 + 8 * 1024 && model.counts[2] == (late ? 5 : 0);
+      foreach (model.out[beat])
+        if (model.out[beat].matched != (beat >= first && beat < 512 + (late ? 7 : 8) * 1024)) all_good = 0;
+      check(all_good, $sformatf("main lag of 512 unsynchronized beats after reset locks at main symbol %0d, TIMEOUT %0d",
+                                late ? 3 : 0, lag_limits[i]));
+    end
+  endfunction
+
+  // ===========================================================================
+  // Unsynchronized main beats before a main start
+  // ===========================================================================
+
+  // Five symbols on each stream from reset. Without `lost_flag` the fifth
+  // main beat of symbol 0 has a wrong index, with it main symbol 1 loses its
+  // start flag. The reference symbol before the next start is `lag` + 1
+  // beats short, so the main stream is `lag` beats behind when that start
+  // reaches the matcher.
+  function automatic void lag_after_error(sic_model model, bit lost_flag, int lag);
+    port_driver driver;
+    int         short_symbol;
+    driver       = new(model);
+    short_symbol = lost_flag ? 1 : 0;
+    for (int symbol = 0; symbol < 5; symbol++) begin
+      for (int beat = 0; beat < 1024; beat++) begin
+        if (!lost_flag && symbol == 0 && beat == 4) driver.queue_main(main_beat(10));
+        else if (lost_flag && symbol == 1 && beat == 0) driver.queue_main(make_beat(0, 0, 64'd0));
+        else driver.queue_main(main_beat(2 * beat));
+      end
+      for (int beat = 0; beat < ((symbol == short_symbol) ? 1023 - lag : 1024); beat++)
+        driver.queue_ref(ref_beat(2 * beat));
+    end
+    void'(driver.run());
+  endfunction
+
+  function automatic bit symbols_matched(sic_model model, int wanted[5]);
+    int matched[5] = '{0, 0, 0, 0, 0};
+    if (model.out.size() != 5 * 1024) return 0;
+    foreach (model.out[beat]) if (model.out[beat].matched) matched[beat / 1024]++;
+    return matched == wanted;
+  endfunction
+
+  // Symbol 0, then `flagged` flagged main beats of a nonzero index, then two
+  // symbols, with no gap on either stream. The reference start of symbol 1
+  // waits from the first of those beats, which unlocks the matcher.
+  function automatic void start_behind_flagged(sic_model model, int first_beats, int flagged);
+    port_driver driver;
+    driver = new(model);
+    for (int beat = 0; beat < first_beats; beat++) begin
+      driver.queue_main(main_beat(2 * beat));
+      driver.queue_ref(ref_beat(2 * beat));
+    end
+    for (int beat = 0; beat < flagged; beat++) driver.queue_main(make_beat(1, 2 + 2 * beat, 64'd0));
+    for (int symbol = 0; symbol < 2; symbol++)
+      for (int beat = 0; beat < 1024; beat++) begin
+        driver.queue_main(main_beat(2 * beat));
+        driver.queue_ref(ref_beat(2 * beat));
+      end
+    void'(driver.run());
+  endfunction
+
+  function automatic void check_unsynchronized_lag();
+    sic_model model;
+    int       error_lags[3]  = '{254, 255, 511};
+    int       flag_lags[3]   = '{255, 256, 512};
+    int       hold_limits[2] = '{12, 13};
+    int       flagged;
+    int       first;
+    bit       late;
+    string    outcome;
+    string    length;
+    bit       all_good;
+
+    // An index error leaves the rest of the symbol unsynchronized, and the
+    // next main start is held one cycle behind the last of those beats,
+    // because the symbol did not reach index 126. The reference start
+    // counts lag + 1 cycles.
+    foreach (error_lags[i]) begin
+      late    = error_lags[i] >= 255;
+      outcome = late ? "expire twice and lock one symbol later" : "lock at the next symbol";
+      model   = new(2);
+      plant_scene();
+      model.reg_write(8'h02, 32'd256);
+      lag_after_error(model, 0, error_lags[i]);
+      check(symbols_matched(model, late ? '{4, 0, 1024, 1024, 1024} : '{4, 1024, 1024, 1024, 1024}) &&
+            model.counts[2] == (late ? 2 : 0) && model.locked,
+            $sformatf("main index error at beat 5 and a lag of %0d beats %s, TIMEOUT 256",
+                      error_lags[i], outcome));
+    end
+
+    // A lost start flag after a long symbol leaves that symbol
+    // unsynchronized. Its own reference start is dropped at once by the main
+    // beat of index 0. The next main start is not held, so the next
+    // reference start counts the lag alone.
+    foreach (flag_lags[i]) begin
+      late    = flag_lags[i] >= 256;
+      outcome = late ? "expire twice and lock one symbol later" : "lock at the next symbol";
+      model   = new(2);
+      plant_scene();
+      model.reg_write(8'h02, 32'd256);
+      lag_after_error(model, 1, flag_lags[i]);
+      check(symbols_matched(model, late ? '{1024, 0, 0, 1024, 1024} : '{1024, 0, 1024, 1024, 1024}) &&
+            model.counts[2] == (late ? 2 : 0) && model.locked,
+            $sformatf("lost main start flag after a long symbol and a lag of %0d beats %s, TIMEOUT 256",
+                      flag_lags[i], outcome));
+    end
+
+    // Without a beat ahead the first main start is not held and meets the
+    // reference start, even at TIMEOUT 0 and 1.
+    for (int limit = 0; limit <= 1; limit++) begin
+      model = new(2);
+      plant_scene();
+      model.reg_write(8'h02, 32'(limit));
+      start_behind_flagged(model, 0, 0);
+      all_good = model.out.size() == 2048 && model.counts[2] == 0 && model.locked;
+      foreach (model.out[beat]) if (!model.out[beat].matched) all_good = 0;
+      check(all_good, $sformatf("main lag of 0 after reset locks at the first symbol, TIMEOUT %0d", limit));
+    end
+
+    // Flagged beats behind a long symbol: the first unlocks the matcher, the
+    // rest count, and the main start after them is not held. Behind a short
+    // symbol the start is held one cycle, which counts too.
+    for (int long_symbol = 0; long_symbol <= 1; long_symbol++) begin
+      first = long_symbol ? 1024 : 5;
+      for (int extra = 0; extra <= 1; extra++) begin
+        flagged = (long_symbol ? 20 : 19) + extra;
+        late    = extra != 0;
+        outcome = late ? "expires behind" : "meets the main start behind";
+        model   = new(2);
+        plant_scene();
+        model.reg_write(8'h02, 32'd20);
+        start_behind_flagged(model, first, flagged);
+        all_good = model.out.size() == first + flagged + 2048 && model.counts[2] == (late ? 2 : 0) &&
+                   model.locked;
+        foreach (model.out[beat])
+          if (model.out[beat].matched != (beat < first || beat >= first + flagged + (late ? 1024 : 0)))
+            all_good = 0;
+        length  = long_symbol ? "long" : "short";
+        check(all_good, $sformatf("reference start %s %0d flagged main beats after a %s symbol, TIMEOUT 20",
+                                  outcome, flagged, length));
+      end
+    end
+
+    // After the matched last beat of a short symbol the next main start is
+    // held until 12 edges after that match. One flagged beat between them
+    // unlocks the matcher, and the reference start counts 12 cycles, beat
+    // and held cycles together, in both releases.
+    foreach (hold_limits[i]) begin
+      late    = hold_limits[i] <= 12;
+      outcome = late ? "expires in" : "outlasts";
+      model   = new(2);
+      plant_scene();
+      model.reg_write(8'h02, 32'(hold_limits[i]));
+      start_behind_flagged(model, 5, 1);
+      all_good = model.out.size() == 5 + 1 + 2048 && model.counts[2] == (late ? 2 : 0) && model.locked;
+      foreach (model.out[beat])
+        if (model.out[beat].matched != (beat < 5 || beat >= 6 + (late ? 1024 : 0))) all_good = 0;
+      check(all_good, $sformatf("reference start %s the short-symbol hold after a match, TIMEOUT %0d",
+                                outcome, hold_limits[i]));
+    end
+  endfunction
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1230,6 +1577,8 @@ module sic_model_check;
     check_sequence_errors();
     check_drops_count();
     check_version_two();
+    check_out_of_sequence_main();
+    check_unsynchronized_lag();
 
     $display("%0d checks, %0d failed", checks, failures);
     if (failures != 0) begin
--- a/model/sic_model_pkg.sv
+++ b/model/sic_model_pkg.sv
@@ -810,12 +810,15 @@ package sic_model_pkg;
     endfunction
 
     // One edge while searching. A main start waits ahead of a reference
-    // start, and a reference start counts only while no main beat is at the
-    // matcher. A main start without credit keeps every reference beat.
+    // start. A reference start counts the cycles with no main beat at the
+    // matcher and those in which a main beat out of sequence passes, so an
+    // output stall holds its count. A main start without credit keeps every
+    // reference beat.
     function bit act_searching();
       bit main_ok;
       bit ref_ok;
       bit main_start;
+      bit main_good;
       bit ref_start;
       bit count_main;
       bit count_ref;
@@ -828,9 +831,10 @@ package sic_model_pkg;
       main_ok     = main_queue.size() != 0;
       ref_ok      = ref_queue.size() != 0;
       main_start  = main_ok && main_queue[0].judgement == JUDGED_START;
+      main_good   = main_ok && in_sequence(main_queue[0]);
       ref_start   = ref_ok && ref_queue[0].judgement == JUDGED_START;
       count_main  = main_start && !ref_start && credit();
-      count_ref   = ref_start && !main_ok;
+      count_ref   = ref_start && (!main_ok || (!main_good && credit()));
       match       = main_start && ref_start && credit();
       pass        = main_ok && !main_start && credit();
       late_ref    = ref_start && pass && !main_queue[0].beat.start &&
