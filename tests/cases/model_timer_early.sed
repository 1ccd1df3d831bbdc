# =============================================================================
# model_timer_early.sed -- model timeout one counting cycle early
# =============================================================================

s/return wait_count + 1 >= wait_limit;/return wait_count + 2 >= wait_limit;/
