--- a/rtl/sic_port_align.v
+++ b/rtl/sic_port_align.v
@@ -325,19 +325,24 @@
     end
   end
 
-  // Locked
+  // Locked. While a main beat is at the matcher nothing happens without
+  // output credit, and reference drops count towards its wait.
   wire both_good     = main_head_good && ref_head_good;
-  wire lock_count    = main_head_good && !ref_fifo_valid && credit;
+  wire lock_count    = main_head_good && (!ref_head_good || ref_behind) && credit;
   wire lock_match    = both_good && ref_equal && credit;
-  wire lock_drop     = both_good && ref_behind;
+  wire lock_drop     = both_good && ref_behind && credit;
   wire lock_pass     = (main_head_bad || (both_good && ref_ahead)) && credit;
+  wire lock_ref_bad  = ref_head_bad && (!main_fifo_valid || credit);
 
-  // Searching
-  wire search_count_main = main_head_start && !ref_fifo_valid && credit;
-  wire search_count_ref  = ref_head_start && !main_head_start;
+  // Searching. A reference start counts only while no main beat is at the
+  // matcher, and a waiting main start keeps the other reference beats
+  // until output credit is available.
+  wire search_count_main = main_head_start && !ref_head_start && credit;
+  wire search_count_ref  = ref_head_start && !main_fifo_valid;
   wire search_match      = main_head_start && ref_head_start && credit;
   wire search_pass       = main_fifo_valid && !main_head_start && credit;
   wire search_late_ref   = ref_head_start && search_pass && !main_head_flag && main_head_low;
+  wire search_drop       = ref_fifo_valid && !ref_head_start && (!main_head_start || credit);
 
   // Reference timeout, counted down so that the last cycle is known from flops
   wire timer_count = locked_state ? lock_count : (search_count_main || search_count_ref);
@@ -348,22 +353,22 @@
   wire do_match  = locked_state ? lock_match : search_match;
   wire pass_main = locked_state ? (lock_pass || expire)
                                 : (search_pass || (search_count_main && timer_due));
-  wire drop_ref  = locked_state ? (ref_head_bad || lock_drop)
-                                : ((ref_fifo_valid && !ref_head_start) || search_late_ref ||
-                                   (search_count_ref && timer_due));
+  wire drop_ref  = locked_state ? (lock_ref_bad || lock_drop)
+                                : (search_drop || search_late_ref || (search_count_ref && timer_due));
 
   assign main_go = do_match || pass_main;
   assign ref_go  = do_match || drop_ref;
 
   wire to_lock   = !locked_state && search_match;
-  wire to_search = locked_state && (ref_head_bad || (main_head_bad && credit) || expire);
+  wire to_search = locked_state && (lock_ref_bad || (main_head_bad && credit) || expire);
 
-  // While searching, main passes do not restart the wait of a reference
-  // start. Nothing waits while both heads are empty, so the timer reloads
-  // then too, which also takes a TIMEOUT write made before any traffic.
-  wire search_restart = (main_go && !search_count_ref) || ref_go;
-  wire timer_restart  = locked_state ? (main_go || ref_go) : search_restart;
-  wire timer_load     = timer_restart || (!main_fifo_valid && !ref_fifo_valid);
+  // The count belongs to the waiting beat: the main head while locked, a
+  // main start or else a reference start while searching. It reloads when
+  // that beat leaves or another one, or none, waits next. A main start that
+  // stays across the change to searching keeps its count.
+  wire lock_restart   = main_go || !main_fifo_valid || (to_search && !main_head_start);
+  wire search_restart = main_head_start ? main_go : (!ref_head_start || ref_go);
+  wire timer_load     = locked_state ? lock_restart : search_restart;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
