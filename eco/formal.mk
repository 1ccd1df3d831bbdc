# =============================================================================
# formal.mk -- proofs of the alignment unit on the patched copy
# =============================================================================

ECO_FORMAL_DIR ?= $(ECO_DIR)/formal
ECO_FORMAL_OUT  = $(abspath $(ECO_FORMAL_DIR))

.PHONY: prove_align_eco prove_wait_eco prove_ref_wait_eco

$(ECO_FORMAL_DIR):
	mkdir -p $@

# =============================================================================
# Alignment proof and symbol lead
# =============================================================================

ALIGN_ECO_PROOF = cd $(ECO_SRC)/formal && sby -f --prefix $(ECO_FORMAL_OUT)/align align_proof.sby

# lead_held STATE: the unit with locked_state held at STATE, after which
# symbol_lead must be gone as unread logic
lead_held = cd $(ECO_SRC) && yosys -q -l $(ECO_FORMAL_OUT)/lead_held_$(1).log \
    -p "script $(abspath eco/lead_read.ys); delete w:locked_state %ci1 c:* %i; connect -set locked_state 1'b$(1); \
        opt -full; opt_clean -purge; select -assert-none w:symbol_lead"

# The proof and covers of the frozen job, and the check that symbol_lead is
# read only while locked. Held locked, the lead must still be read.
prove_align_eco: $(ECO_DIR)/src.stamp | $(ECO_FORMAL_DIR)
	$(ALIGN_ECO_PROOF) --sequential prove reach > $(ECO_FORMAL_OUT)/align.log 2>&1 || \
	    { tail -n 40 $(ECO_FORMAL_OUT)/align.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/align.log
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/align_prove/status
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/align_reach/status
	@grep "reached cover" $(ECO_FORMAL_DIR)/align_reach/PASS
	@for cover in wraps_up wraps_down wrapped_lock; do \
	    grep -q "reached cover statement align_proof.cover_lead_$$cover " $(ECO_FORMAL_DIR)/align_reach/PASS || exit 1; \
	done
	$(call lead_held,0)
	@echo "symbol_lead is unread with locked_state held at 0"
	@if $(call lead_held,1) > /dev/null 2>&1; then \
	    echo "symbol_lead was removed with locked_state held at 1"; exit 1; \
	fi
	@grep -q "selection is not empty" $(ECO_FORMAL_DIR)/lead_held_1.log
	@echo "symbol_lead is read with locked_state held at 1"

# =============================================================================
# Bounded wait
# =============================================================================

WAIT_PROOF = cd eco && ECO_SRC=$(abspath $(ECO_SRC)) sby -f --prefix $(ECO_FORMAL_OUT)/wait wait_proof.sby

# The proof and covers on the patched copy, then the frozen unit, which must
# fail the property in each matcher state
prove_wait_eco: $(ECO_DIR)/src.stamp | $(ECO_FORMAL_DIR)
	$(WAIT_PROOF) --sequential prove reach > $(ECO_FORMAL_OUT)/wait.log 2>&1 || \
	    { tail -n 40 $(ECO_FORMAL_OUT)/wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/wait.log
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_prove/status
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_reach/status
	@grep "reached cover" $(ECO_FORMAL_DIR)/wait_reach/PASS
	@if $(WAIT_PROOF) --sequential frozen_wait frozen_locked > $(ECO_FORMAL_OUT)/wait_frozen.log 2>&1; then \
	    echo "the frozen matcher passed the bounded wait"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/wait_frozen.log
	@grep -q "^FAIL" $(ECO_FORMAL_DIR)/wait_frozen_wait/status
	@grep -q "^FAIL" $(ECO_FORMAL_DIR)/wait_frozen_locked/status
	@grep -q "failed assertion wait_proof.wait_bounded at" $(ECO_FORMAL_DIR)/wait_frozen.log
	@grep -q "failed assertion wait_proof.wait_bounded_locked at" $(ECO_FORMAL_DIR)/wait_frozen.log

# A reference start that becomes the waiting beat must get a whole TIMEOUT of
# its own. The bounded task gives the trace where it does not.
prove_ref_wait_eco: $(ECO_DIR)/src.stamp | $(ECO_FORMAL_DIR)
	@$(WAIT_PROOF) --sequential ref_wait ref_wait_bmc > $(ECO_FORMAL_OUT)/ref_wait.log 2>&1; \
	    grep -E "summary: +(successful|failed|Elapsed clock)|DONE" $(ECO_FORMAL_OUT)/ref_wait.log
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_ref_wait/status
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_ref_wait_bmc/status
