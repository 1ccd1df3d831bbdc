# =============================================================================
# matcher_drop_without_credit.sed -- locked drops need no output credit
# =============================================================================

s/lock_drop     = both_good \&\& ref_behind \&\& credit;/lock_drop     = both_good \&\& ref_behind;/
