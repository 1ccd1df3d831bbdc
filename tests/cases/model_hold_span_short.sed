# =============================================================================
# model_hold_span_short.sed -- hold after an updating match one edge short
# =============================================================================

s/^  localparam int UPDATE_SPAN    = 12;$/  localparam int UPDATE_SPAN    = 11;/
