# =============================================================================
# sram_gate_without_closing_edge.sed -- SRAM port clocks of commit 626635a
# =============================================================================

# Each port is clocked only in the cycle of its select, so its last access
# stays open in the macro until its next select.
s/(p\([01]\)_enable | p[01]_closing | ~rst_n)/(p\1_enable)/
