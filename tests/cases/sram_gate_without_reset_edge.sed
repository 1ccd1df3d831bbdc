# =============================================================================
# sram_gate_without_reset_edge.sed -- SRAM port clocks stopped during reset
# =============================================================================

# A reset in mid-access clears the closing registers, so the access stays
# open in the macro until the port's next select.
s/(p\([01]\)_enable | p[01]_closing | ~rst_n)/(p\1_enable | p\1_closing)/
