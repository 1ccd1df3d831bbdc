# =============================================================================
# model_hold_busy_from_reset.sed -- hold after a match seen busy at reset
# =============================================================================

s/^      last_update_edge  = edge_count - longint'(UPDATE_SPAN) - 1;$/      last_update_edge  = edge_count;/
