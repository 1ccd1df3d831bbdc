# =============================================================================
# used_spares.txt -- spare cells taken by metal fixes
# =============================================================================
