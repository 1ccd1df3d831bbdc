# =============================================================================
# align_timeout_keeps_lock.sed -- a reference timeout leaves the matcher locked
# =============================================================================

s/(main_head_bad \&\& credit) || expire);/(main_head_bad \&\& credit));/
