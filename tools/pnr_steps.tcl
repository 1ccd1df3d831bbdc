# =============================================================================
# pnr_steps.tcl -- flow steps that use laypnr's own commands and options
# =============================================================================

# clock_trees NETS ROOT BUFFERS SKEW SLEW: one tree builder run on the named
# nets, with no root buffer when ROOT is empty. laypnr spends skew on timing
# unless -max_skew bounds it.
proc clock_trees {nets root buffers skew slew} {
    set root_args {}
    if {$root ne ""} {
        set root_args [list -root_buf $root]
    }
    clock_tree_synthesis -clk_nets $nets {*}$root_args -buf_list $buffers -max_skew $skew -max_slew $slew
}

# repair_routes RULES SETUP SLEW CAP BOTTOM TOP: setup, slew and load repair
# on the routed design, which extracts with RULES and reroutes what it
# changes.
proc repair_routes {rules setup_margin slew_margin cap_margin bottom top} {
    repair_routed_timing \
        -skip_hold \
        -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args  [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args   [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
