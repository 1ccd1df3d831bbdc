# =============================================================================
# flow.sdc -- functional constraints for the layout flow
# =============================================================================

source [file join [file dirname [info script]] func.sdc]

# The flow repairs only the paths it times. scan_en is freed here so that the
# scan input paths stitched after placement also get hold repair. Sign-off
# fixes it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
