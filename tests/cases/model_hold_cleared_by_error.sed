# =============================================================================
# model_hold_cleared_by_error.sed -- beats out of sequence clear symbol_long
# =============================================================================

s/^        else if (entry.judgement == JUDGED_IN && entry.beat.index >= 11'd126) symbol_long = 1;$/&\n        else if (entry.judgement != JUDGED_IN) symbol_long = 0;/
