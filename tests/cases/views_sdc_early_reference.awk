# =============================================================================
# views_sdc_early_reference.awk -- SDC view with an early output reference
# =============================================================================

# The output delays of m_axis_out_tvalid count from the clock pin of the
# earliest register of clk on run 26, 0.18 ns before the mean at ss, instead
# of the register nearest the mean. Every other line is copied unchanged.

/^set_output_delay / && /\[get_ports \{m_axis_out_tvalid\}\]/ {
    sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_pins {u_align.u_ref_fifo.g_entry[3].data[35]$_DFF_P_/CLK}]")
}

{
    print
}
