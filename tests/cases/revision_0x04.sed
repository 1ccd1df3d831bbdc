# =============================================================================
# revision_0x04.sed -- metal flip of ID version bits 8 to 10
# =============================================================================

# Each tie cell's HI and LO wires trade places, as the metal change of a
# revision does: bits 8 and 9 go from HI to LO and bit 10 from LO to HI, so
# the version byte reads 0x04.
/u_regs\.u_revision\.g_bit\[[012]\]\.u_cell /,/;/ {
    s/\.HI(/.SWAP(/
    s/\.LO(/.HI(/
    s/\.SWAP(/.LO(/
}
