# =============================================================================
# lead_read.ys -- alignment unit loaded for the symbol lead check
# =============================================================================

read_verilog -lib formal/clock_gate_cell.v
read_slang --top sic_port_align --ignore-timing rtl/sic_clock_gate.v rtl/sic_edge_skid.v rtl/sic_beat_fifo.v rtl/sic_stream_checker.v rtl/sic_port_align.v
hierarchy -top sic_port_align
proc
flatten
chformal -remove
opt_clean
