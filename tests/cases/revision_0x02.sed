# =============================================================================
# revision_0x02.sed -- metal flip of ID version bits 8 and 9
# =============================================================================

# Each tie cell's HI and LO wires trade places, as the metal change of a
# revision does: bit 8 goes from HI to LO and bit 9 from LO to HI, so the
# version byte reads 0x02.
/u_regs\.u_revision\.g_bit\[[01]\]\.u_cell /,/;/ {
    s/\.HI(/.SWAP(/
    s/\.LO(/.HI(/
    s/\.SWAP(/.LO(/
}
