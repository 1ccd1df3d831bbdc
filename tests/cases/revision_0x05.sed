# =============================================================================
# revision_0x05.sed -- metal flip of ID version bit 8
# =============================================================================

# The tie cell's HI and LO wires trade places, as the metal change of a
# revision does: bit 8 goes from LO to HI, so the version byte reads 0x05.
/u_regs\.u_revision\.g_bit\[0\]\.u_cell /,/;/ {
    s/\.HI(/.SWAP(/
    s/\.LO(/.HI(/
    s/\.SWAP(/.LO(/
}
