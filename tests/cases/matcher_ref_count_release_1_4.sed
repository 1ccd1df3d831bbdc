# =============================================================================
# matcher_ref_count_release_1_4.sed -- release 1.4 count of a reference start
# =============================================================================

s/search_count_ref  = ref_head_start && (!main_fifo_valid || (main_head_bad && credit));/search_count_ref  = ref_head_start \&\& !main_fifo_valid;/
