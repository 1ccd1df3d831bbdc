# =============================================================================
# ref_wait_rtl.patch -- reference start counts past main beats out of order
# =============================================================================

--- a/rtl/sic_port_align.v
+++ b/rtl/sic_port_align.v
@@ -334,11 +334,12 @@
   wire lock_pass     = (main_head_bad || (both_good && ref_ahead)) && credit;
   wire lock_ref_bad  = ref_head_bad && (!main_fifo_valid || credit);
 
-  // Searching. A reference start counts only while no main beat is at the
-  // matcher, and a waiting main start keeps the other reference beats
-  // until output credit is available.
+  // Searching. A reference start counts the cycles with no main beat at
+  // the matcher and those in which a main beat out of sequence passes, so
+  // such beats cannot hold it. A waiting main start keeps the other
+  // reference beats until output credit is available.
   wire search_count_main = main_head_start && !ref_head_start && credit;
-  wire search_count_ref  = ref_head_start && !main_fifo_valid;
+  wire search_count_ref  = ref_head_start && (!main_fifo_valid || (main_head_bad && credit));
   wire search_match      = main_head_start && ref_head_start && credit;
   wire search_pass       = main_fifo_valid && !main_head_start && credit;
   wire search_late_ref   = ref_head_start && search_pass && !main_head_flag && main_head_low;
