# =============================================================================
# model_readback_slot_release_1_6.sed -- release 1.6 credit without readback slot
# =============================================================================

s/^      return (credits_used != OUTPUT_CREDITS || out_transfer_seen) && !readback_slot;$/      return credits_used != OUTPUT_CREDITS || out_transfer_seen;/
