# =============================================================================
# oolong_sic.limits.toml -- specification limits of the canceller block
# =============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# =============================================================================
# Clocks
# =============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.40]

# =============================================================================
# Ports
# =============================================================================

# main input, west edge
[[timing.port]]
name      = ["s_axis_main_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# reference input, south edge
[[timing.port]]
name      = ["s_axis_ref_*"]
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

# cancelled output, east edge
[[timing.port]]
name      = ["m_axis_out_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

# register port, west edge
[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# clock drivers
[[timing.port]]
name   = ["clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# every other port and mode
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10.0

# =============================================================================
# Goals
# =============================================================================

[[goal]]
figure = "bench_throughput_mbin_s"
min    = 149.0

[[goal]]
figure = "bench_latency_cycles"
max    = 7

# Outline fixed at RTL freeze: die 3,070.0 x 2,056.3 um (core 3,049.8 x
# 2,034.6 um at 45% utilization and 1.5:1).
[[goal]]
figure = "die_area_um2"
min    = 6.30e6
max    = 6.33e6
