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

# expect_fail TASK, ASSERTION: the task of the wait job failed on that
# assertion
expect_fail = grep -q "^FAIL" $(ECO_FORMAL_DIR)/wait_$(1)/status && \
    grep -q "failed assertion wait_proof.$(2) at" $(ECO_FORMAL_DIR)/wait_$(1)/logfile.txt || \
    { echo "wait_$(1) did not fail on $(2)"; exit 1; }

# The proof and covers on the patched copy, then the frozen unit, which must
# fail the bound in each matcher state and act without credit, and the
# patched unit with locked drops made without credit
prove_wait_eco: $(ECO_DIR)/src.stamp | $(ECO_FORMAL_DIR)
	$(WAIT_PROOF) --sequential prove reach > $(ECO_FORMAL_OUT)/wait.log 2>&1 || \
	    { tail -n 40 $(ECO_FORMAL_OUT)/wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/wait.log
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_prove/status
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_reach/status
	@grep "reached cover" $(ECO_FORMAL_DIR)/wait_reach/PASS
	@if $(WAIT_PROOF) --sequential frozen_wait frozen_locked frozen_stall stall_case \
	        > $(ECO_FORMAL_OUT)/wait_cases.log 2>&1; then \
	    echo "a failing case of the bounded wait passed"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/wait_cases.log
	@$(call expect_fail,frozen_wait,wait_bounded)
	@$(call expect_fail,frozen_locked,wait_bounded_locked)
	@$(call expect_fail,frozen_stall,stall_no_action)
	@$(call expect_fail,stall_case,stall_no_action)

# The wait of a reference start by induction and bounded without the lemma.
# The patched unit with main passes restarting that wait must fail the
# bound, and the frozen unit, which counts those passes, the expiry.
prove_ref_wait_eco: $(ECO_DIR)/src.stamp | $(ECO_FORMAL_DIR)
	$(WAIT_PROOF) --sequential ref_wait ref_wait_bmc > $(ECO_FORMAL_OUT)/ref_wait.log 2>&1 || \
	    { tail -n 40 $(ECO_FORMAL_OUT)/ref_wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/ref_wait.log
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_ref_wait/status
	@grep -q "^PASS" $(ECO_FORMAL_DIR)/wait_ref_wait_bmc/status
	@if $(WAIT_PROOF) --sequential ref_case frozen_ref > $(ECO_FORMAL_OUT)/ref_cases.log 2>&1; then \
	    echo "a failing case of the reference start wait passed"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(ECO_FORMAL_DIR)/ref_cases.log
	@$(call expect_fail,ref_case,ref_wait_bounded)
	@$(call expect_fail,frozen_ref,ref_expire_in_time)
