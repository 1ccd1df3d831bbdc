# =============================================================================
# used_spares.txt -- spare cells taken by metal fixes
# =============================================================================

# Written by eco/eco_patch.py from the patched RTL's netlist.
spare_16_nor2_2_0        # nor2_2, cluster 16, drives eco_0_0
spare_16_nand2_2_0       # nand2_2, cluster 16, drives eco_0_1
spare_16_tie             # conb_1, cluster 16, drives spare_16_tie_hi
spare_16_mux2_2_0        # mux2_2, cluster 16, drives eco_0_2
spare_17_inv_2_0         # inv_2, cluster 17, drives eco_1_0
spare_17_nor2_2_0        # nor2_2, cluster 17, drives eco_1_1
spare_17_tie             # conb_1, cluster 17, drives spare_17_tie_hi
spare_17_mux2_2_0        # mux2_2, cluster 17, drives eco_1_2
