# =============================================================================
# update_power_dither_release_1_6.sed -- release 1.6 smoothing without dither
# =============================================================================

s/^  wire \[35:0\] power_dithered = {{3{power_diff\[32\]}}, power_diff} + {2'b00, dither};$/  wire [35:0] power_dithered = {{3{power_diff[32]}}, power_diff};/
