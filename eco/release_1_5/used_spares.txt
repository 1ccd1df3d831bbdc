# =============================================================================
# used_spares.txt -- spare cells taken by metal fixes
# =============================================================================

# Written by eco/eco_patch.py from the patched RTL's netlist.
spare_16_nand2_2_0       # nand2_2, cluster 16, drives eco_0_0
spare_16_nand2_2_1       # nand2_2, cluster 16, drives eco_0_1
spare_16_inv_2_0         # inv_2, cluster 16, drives eco_0_2
