--- a/rtl/sic_port_align.v
+++ b/rtl/sic_port_align.v
@@ -325,15 +325,16 @@
     end
   end
 
-  // Locked
+  // Locked. A main beat counts while it waits with output credit, also in
+  // cycles in which the reference head is dropped.
   wire both_good     = main_head_good && ref_head_good;
-  wire lock_count    = main_head_good && !ref_fifo_valid && credit;
+  wire lock_count    = main_head_good && (!ref_head_good || ref_behind) && credit;
   wire lock_match    = both_good && ref_equal && credit;
   wire lock_drop     = both_good && ref_behind;
   wire lock_pass     = (main_head_bad || (both_good && ref_ahead)) && credit;
 
   // Searching
-  wire search_count_main = main_head_start && !ref_fifo_valid && credit;
+  wire search_count_main = main_head_start && !ref_head_start && credit;
   wire search_count_ref  = ref_head_start && !main_head_start;
   wire search_match      = main_head_start && ref_head_start && credit;
   wire search_pass       = main_fifo_valid && !main_head_start && credit;
@@ -358,12 +359,11 @@
   wire to_lock   = !locked_state && search_match;
   wire to_search = locked_state && (ref_head_bad || (main_head_bad && credit) || expire);
 
-  // While searching, main passes do not restart the wait of a reference
-  // start. Nothing waits while both heads are empty, so the timer reloads
-  // then too, which also takes a TIMEOUT write made before any traffic.
-  wire search_restart = (main_go && !search_count_ref) || ref_go;
-  wire timer_restart  = locked_state ? (main_go || ref_go) : search_restart;
-  wire timer_load     = timer_restart || (!main_fifo_valid && !ref_fifo_valid);
+  // The timer reloads after the waiting beat leaves and while no beat
+  // waits. Reference drops leave the wait of a main beat running, and main
+  // passes that of a reference start.
+  wire search_restart = main_head_start ? main_go : (!ref_head_start || ref_go);
+  wire timer_load     = locked_state ? (main_go || !main_fifo_valid) : search_restart;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
