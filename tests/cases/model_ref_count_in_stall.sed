# =============================================================================
# model_ref_count_in_stall.sed -- reference start counts in output stalls
# =============================================================================

s/count_ref   = ref_start && (!main_ok || (!main_good && credit()));/count_ref   = ref_start \&\& !main_good;/
