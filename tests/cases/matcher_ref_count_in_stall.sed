# =============================================================================
# matcher_ref_count_in_stall.sed -- reference start counts in output stalls
# =============================================================================

s/search_count_ref  = ref_head_start && (!main_fifo_valid || (main_head_bad && credit));/search_count_ref  = ref_head_start \&\& !main_head_good;/
