# =============================================================================
# model_ref_count_release_1_4.sed -- release 1.4 count of a reference start
# =============================================================================

s/count_ref   = ref_start && (!main_ok || (!main_good && credit()));/count_ref   = ref_start \&\& !main_ok;/
