# =============================================================================
# matcher_readback_slot_release_1_6.sed -- release 1.6 credit without readback slot
# =============================================================================

s/^  wire credit = (credits_used != OUTPUT_CREDITS || out_transfer) && !readback_slot;$/  wire credit = credits_used != OUTPUT_CREDITS || out_transfer;/
