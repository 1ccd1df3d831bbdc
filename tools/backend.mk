# =============================================================================
# backend.mk -- simulator calls of the back-end checks
# =============================================================================

.PHONY: check_reset_known check_reset_known_case

RESET_SIM       = poppy sim
RESET_SIM_FILES = $(sort $(wildcard rtl/*.v)) tb/models/$(SRAM).v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
                  tb/models/sky130_fd_sc_hd__mux2_1.v tb/models/sky130_fd_sc_hd__and2_1.v \
                  sim/models/sky130_fd_sc_hd__conb_1.v scripts/check_reset_known_tb.sv
RESET_SIM_ARGS  = --top check_reset_known_tb --seed 1

# Four-state run of the RTL: no control output may be unknown once both
# resets have been held for their minimum length.
check_reset_known: $(RESET_SIM_FILES)
	$(RESET_SIM) $(RESET_SIM_FILES) $(RESET_SIM_ARGS)

# The committed case holds the core reset inactive, so the core registers
# are never set and the control outputs stay unknown.
check_reset_known_case: $(RESET_SIM_FILES) tests/cases/reset_known_core_reset_cut.sv
	$(call expect_failure,check_reset_known_case,$(RESET_SIM) $(RESET_SIM_FILES) \
	    tests/cases/reset_known_core_reset_cut.sv $(RESET_SIM_ARGS) --top reset_fault,unknown control outputs)
