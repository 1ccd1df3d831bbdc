# =============================================================================
# ref_wait_proof.patch -- reference start wait proof under the new count
# =============================================================================

--- a/formal/wait_proof.sby
+++ b/formal/wait_proof.sby
@@ -13,6 +13,8 @@ earlier_wait   earlier earlier_bound
 earlier_locked earlier earlier_bound
 earlier_stall  earlier stall
 earlier_ref    earlier reference
+release_1_4_ref reference
+stall_count_ref reference
 
 [options]
 prove:         mode prove
@@ -29,6 +31,10 @@ stall_case:    mode bmc
 stall_case:    depth 16
 earlier:       mode bmc
 earlier:       depth 24
+release_1_4_ref: mode bmc
+release_1_4_ref: depth 16
+stall_count_ref: mode bmc
+stall_count_ref: depth 16
 
 [engines]
 smtbmc z3
@@ -37,6 +43,10 @@ smtbmc z3
 ref_case: !sed -i -f matcher_ref_restart_on_pass.sed sic_port_align.v
 stall_case: !sed -i -f matcher_drop_without_credit.sed sic_port_align.v
 earlier: !patch -s -F 0 sic_port_align.v timeout_rule_release_1_1_rtl.patch
+release_1_4_ref: !sed -i 's/search_count_ref  = ref_head_start \&\& (!main_fifo_valid || (main_head_bad \&\& credit));/search_count_ref  = ref_head_start \&\& !main_fifo_valid;/' sic_port_align.v
+release_1_4_ref: !grep -q 'search_count_ref  = ref_head_start && !main_fifo_valid;' sic_port_align.v
+stall_count_ref: !sed -i -f matcher_ref_count_in_stall.sed sic_port_align.v
+stall_count_ref: !grep -q 'search_count_ref  = ref_head_start && !main_head_good;' sic_port_align.v
 read_verilog -lib clock_gate_cell.v
 read_slang --top wait_proof --ignore-timing sic_clock_gate.v sic_edge_skid.v sic_beat_fifo.v sic_stream_checker.v sic_port_align.v wait_proof.sv
 hierarchy -top wait_proof
@@ -47,11 +57,13 @@ flatten
 # a reference start has tasks of its own, where the bounded ones run without
 # the lemmas. Each failing case is judged on one assertion alone.
 chformal -remove t:$check a:src=sic_* %i
-~reference: chformal -remove c:*ref_lemma_wait_left c:*ref_wait_bounded c:*ref_expire_in_time
+~reference: chformal -remove c:*ref_lemma_* c:*ref_wait_bounded c:*ref_cycle_bound c:*ref_expire_in_time c:*ref_pass_high c:*ref_stall_holds
 ref_wait_bmc: chformal -remove c:*lemma_*
 ref_case: chformal -remove c:*lemma_* c:*expire_in_time
 stall: chformal -assert -remove t:$check c:*stall_no_action %d
 earlier_ref: chformal -assert -remove t:$check c:*ref_expire_in_time %d
+release_1_4_ref: chformal -assert -remove t:$check c:*ref_cycle_bound %d
+stall_count_ref: chformal -assert -remove t:$check c:*ref_stall_holds %d
 earlier_bound: chformal -remove c:*lemma_* c:*expire_in_time
 earlier_wait: chformal -remove c:*wait_bounded_locked c:*stall_no_action
 earlier_locked: chformal -remove c:*wait_bounded c:*stall_no_action
@@ -77,4 +89,5 @@ clock_gate_enables.py
 ref_case: ../tests/cases/matcher_ref_restart_on_pass.sed
 stall_case: ../tests/cases/matcher_drop_without_credit.sed
 earlier: ../tests/cases/timeout_rule_release_1_1_rtl.patch
+stall_count_ref: ../tests/cases/matcher_ref_count_in_stall.sed
 wait_proof.sv
--- a/formal/wait_proof.sv
+++ b/formal/wait_proof.sv
@@ -182,35 +182,67 @@ module wait_proof (
   // ===========================================================================
 
   // While searching, a reference start waits when no main start is at the
-  // matcher, and it counts only the cycles in which the main head is empty.
+  // matcher. It counts the cycles with the main head empty and those in
+  // which a main beat out of sequence passes, that is with output credit.
   // Its count restarts, and TIMEOUT is read, after every cycle in which it
   // is not the waiting beat or leaves.
   wire        ref_waiting = !locked && ref_start && !main_start;
-  wire        ref_counts  = ref_waiting && !main_valid;
+  wire        ref_counts  = ref_waiting && (!main_valid || (!main_good && credit));
   reg  [15:0] ref_count;
   reg  [15:0] ref_timeout;
   wire [15:0] ref_bound   = ref_timeout == 16'd0 ? 16'd1 : ref_timeout;
 
+  // Cycles of the wait so far, kept while every one of them had the main
+  // head empty or a main beat out of sequence passing
+  reg  [15:0] ref_cycles;
+  reg         ref_open;
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ref_count   <= 16'd0;
       ref_timeout <= 16'd1;
+      ref_cycles  <= 16'd0;
+      ref_open    <= 1'b1;
     end else if (!ref_waiting || u_align.ref_go) begin
       ref_count   <= 16'd0;
       ref_timeout <= timeout;
-    end else if (ref_counts) begin
-      ref_count   <= ref_count + 16'd1;
+      ref_cycles  <= 16'd0;
+      ref_open    <= 1'b1;
+    end else begin
+      if (ref_counts)
+        ref_count <= ref_count + 16'd1;
+      if (ref_open)
+        ref_cycles <= ref_cycles + 16'd1;
+      if (main_good || (main_valid && !credit))
+        ref_open <= 1'b0;
     end
   end
 
   always @* begin
     if (rst_n && ref_waiting) begin
       ref_lemma_wait_left: assert (u_align.wait_left == ref_timeout - ref_count);
+      ref_lemma_cycles: assert (!ref_open || ref_cycles == ref_count);
 
       ref_wait_bounded: assert (ref_count < ref_bound);
 
+      // With the main head empty, or a main beat out of sequence passing,
+      // in every cycle of the wait, the start leaves within TIMEOUT cycles.
+      ref_cycle_bound: assert (!ref_open || ref_cycles < ref_bound);
+
+      // An output stall with a main beat at the matcher holds the start and
+      // its count, whatever the class of that beat
+      if (main_valid && !credit)
+        ref_stall_holds: assert (!u_align.timer_count && !u_align.ref_go);
+
       // The start expires in its last counting cycle and in no other
       ref_expire_in_time: assert (expire == (ref_counts && ref_count == ref_bound - 16'd1));
+
+      // A main beat in sequence passes beside the start only from index
+      // 1,024 on, or the start leaves with it. The flag is named because
+      // the stream checker gives a flagged beat START or ERROR, never NEXT,
+      // which induction cannot see in the FIFO's storage.
+      if (main_leaves && main_good && !u_align.main_head_flag)
+        ref_pass_high: assert (u_align.ref_go || !u_align.main_head_low);
     end
   end
 
@@ -220,16 +252,24 @@ module wait_proof (
 
   wire ref_dropped = u_align.ref_go && !u_align.do_match;
 
-  // Main beats passed while the current reference start waits
+  // Main beats passed, and output stalls with a main beat out of sequence
+  // at the matcher, while the current reference start waits
   reg ref_passed;
+  reg ref_stalled;
 
   always @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      ref_passed <= 1'b0;
-    else if (!ref_waiting || u_align.ref_go)
-      ref_passed <= 1'b0;
-    else if (main_leaves)
-      ref_passed <= 1'b1;
+    if (!rst_n) begin
+      ref_passed  <= 1'b0;
+      ref_stalled <= 1'b0;
+    end else if (!ref_waiting || u_align.ref_go) begin
+      ref_passed  <= 1'b0;
+      ref_stalled <= 1'b0;
+    end else begin
+      if (main_leaves)
+        ref_passed <= 1'b1;
+      if (main_valid && !main_good && !credit)
+        ref_stalled <= 1'b1;
+    end
   end
 
   always @* begin
@@ -242,8 +282,12 @@ module wait_proof (
       cover_stall_keeps_ref_beat: cover (stalled && !locked && ref_valid && !ref_start);
     end
 
-    if (rst_n && ref_waiting)
+    if (rst_n && ref_waiting) begin
       cover_ref_expire_after_pass: cover (expire && ref_passed && ref_bound == 16'd3);
+      cover_ref_expire_late_drop: cover (expire && u_align.search_late_ref && ref_bound == 16'd3);
+      cover_ref_expire_after_stall: cover (expire && ref_stalled && main_valid && ref_bound == 16'd3);
+      cover_ref_held_in_sequence: cover (main_good && !main_leaves && ref_count == 16'd2 && ref_bound == 16'd3);
+    end
   end
 
 endmodule
