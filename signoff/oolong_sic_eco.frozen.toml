# =============================================================================
# oolong_sic_eco.frozen.toml -- what the ECO keeps of release 1.1's layout
# =============================================================================

[frozen]
start  = "build/flow/11_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "test"
except = []
