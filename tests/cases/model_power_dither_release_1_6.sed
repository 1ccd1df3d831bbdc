# =============================================================================
# model_power_dither_release_1_6.sed -- release 1.6 smoothing without dither
# =============================================================================

s/^      smoothed = previous + ((power - previous + longint'(dither)) >>> smooth);$/      smoothed = previous + ((power - previous) >>> smooth);/
