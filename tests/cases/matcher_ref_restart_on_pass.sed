# =============================================================================
# matcher_ref_restart_on_pass.sed -- main passes restart a reference start
# =============================================================================

s/main_go : (!ref_head_start || ref_go);/main_go : (!ref_head_start || ref_go || main_go);/
