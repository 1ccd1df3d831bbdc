# =============================================================================
# formal.mk -- proofs of the alignment unit
# =============================================================================

FORMAL_DIR  ?= build/formal
FORMAL_OUT   = $(abspath $(FORMAL_DIR))
ALIGN_PROOF  = cd formal && sby -f --prefix $(FORMAL_OUT)/align align_proof.sby

.PHONY: prove_align prove_align_case

$(FORMAL_DIR):
	mkdir -p $@

# The proof by induction and the cover traces that show its conditions are
# reached
prove_align: | $(FORMAL_DIR)
	$(ALIGN_PROOF) --sequential prove reach > $(FORMAL_OUT)/align.log 2>&1 || \
	    { tail -n 40 $(FORMAL_OUT)/align.log; exit 1; }
	@grep -E "summary: +(successful|reached|Elapsed clock)|DONE" $(FORMAL_DIR)/align.log
	@grep -q "^PASS" $(FORMAL_DIR)/align_prove/status
	@grep -q "^PASS" $(FORMAL_DIR)/align_reach/status
	@grep "reached cover" $(FORMAL_DIR)/align_reach/PASS
	@for cover in wraps_up wraps_down wrapped_lock; do \
	    grep -q "reached cover statement align_proof.cover_lead_$$cover " $(FORMAL_DIR)/align_reach/PASS || exit 1; \
	done

# The unit with a timeout that keeps the lock must fail the property itself
prove_align_case: | $(FORMAL_DIR)
	@if $(ALIGN_PROOF) bad_case > $(FORMAL_OUT)/align_case.log 2>&1; then \
	    echo "the proof passed the committed bad case"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(FORMAL_DIR)/align_case.log
	@grep -q "^FAIL" $(FORMAL_DIR)/align_bad_case/status
	@grep -q "failed assertion align_proof.index_behind_zero" $(FORMAL_DIR)/align_case.log

# =============================================================================
# Symbol lead
# =============================================================================

.PHONY: prove_lead

# lead_held STATE: the unit with locked_state held at STATE, after which
# symbol_lead must be gone as unread logic
lead_held = yosys -q -l $(FORMAL_OUT)/lead_held_$(1).log \
    -p "script formal/lead_read.ys; delete w:locked_state %ci1 c:* %i; connect -set locked_state 1'b$(1); \
        opt -full; opt_clean -purge; select -assert-none w:symbol_lead"

# The covers of the alignment job show the lead wrapping while searching.
# Held unlocked, the lead must be unread, and held locked, still read.
prove_lead: | $(FORMAL_DIR)
	$(call lead_held,0)
	@echo "symbol_lead is unread with locked_state held at 0"
	@if $(call lead_held,1) > /dev/null 2>&1; then \
	    echo "symbol_lead was removed with locked_state held at 1"; exit 1; \
	fi
	@grep -q "selection is not empty" $(FORMAL_DIR)/lead_held_1.log
	@echo "symbol_lead is read with locked_state held at 1"

# =============================================================================
# Bounded waits at the matcher
# =============================================================================

.PHONY: prove_wait prove_ref_wait

WAIT_PROOF = cd formal && sby -f --prefix $(FORMAL_OUT)/wait wait_proof.sby

# expect_fail TASK, ASSERTION: the task of the wait job failed on that
# assertion
expect_fail = grep -q "^FAIL" $(FORMAL_DIR)/wait_$(1)/status && \
    grep -q "failed assertion wait_proof.$(2) at" $(FORMAL_DIR)/wait_$(1)/logfile.txt || \
    { echo "wait_$(1) did not fail on $(2)"; exit 1; }

# The proof and covers, then release 1.1's rule, which must fail the bound in
# each matcher state and act without credit, and the unit with locked drops
# made without credit
prove_wait: | $(FORMAL_DIR)
	$(WAIT_PROOF) --sequential prove reach > $(FORMAL_OUT)/wait.log 2>&1 || \
	    { tail -n 40 $(FORMAL_OUT)/wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(FORMAL_DIR)/wait.log
	@grep -q "^PASS" $(FORMAL_DIR)/wait_prove/status
	@grep -q "^PASS" $(FORMAL_DIR)/wait_reach/status
	@grep "reached cover" $(FORMAL_DIR)/wait_reach/PASS
	@for cover in expire_late_drop expire_after_stall held_in_sequence; do \
	    grep -q "reached cover statement wait_proof.cover_ref_$$cover " $(FORMAL_DIR)/wait_reach/PASS || \
	        { echo "cover_ref_$$cover was not reached"; exit 1; }; \
	done
	@if $(WAIT_PROOF) --sequential earlier_wait earlier_locked earlier_stall stall_case \
	        > $(FORMAL_OUT)/wait_cases.log 2>&1; then \
	    echo "a failing case of the bounded wait passed"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(FORMAL_DIR)/wait_cases.log
	@$(call expect_fail,earlier_wait,wait_bounded)
	@$(call expect_fail,earlier_locked,wait_bounded_locked)
	@$(call expect_fail,earlier_stall,stall_no_action)
	@$(call expect_fail,stall_case,stall_no_action)

# The wait of a reference start by induction and bounded without the
# lemmas: its count is the rule's, it expires in its TIMEOUT-th counting
# cycle, it leaves within TIMEOUT cycles when every cycle counts, and an
# output stall holds it. Four cases must fail: main passes restarting that
# wait fail the bound, release 1.1's rule, which counts those passes, the
# expiry, release 1.4's count, which lets a start outstay TIMEOUT cycles
# behind main beats out of sequence, the cycle bound, and a count that goes
# on in output stalls the stall assertion.
prove_ref_wait: | $(FORMAL_DIR)
	$(WAIT_PROOF) --sequential ref_wait ref_wait_bmc > $(FORMAL_OUT)/ref_wait.log 2>&1 || \
	    { tail -n 40 $(FORMAL_OUT)/ref_wait.log; exit 1; }
	@grep -E "summary: +(successful|Elapsed clock)|DONE" $(FORMAL_DIR)/ref_wait.log
	@grep -q "^PASS" $(FORMAL_DIR)/wait_ref_wait/status
	@grep -q "^PASS" $(FORMAL_DIR)/wait_ref_wait_bmc/status
	@if $(WAIT_PROOF) --sequential ref_case earlier_ref release_1_4_ref stall_count_ref \
	        > $(FORMAL_OUT)/ref_cases.log 2>&1; then \
	    echo "a failing case of the reference start wait passed"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(FORMAL_DIR)/ref_cases.log
	@$(call expect_fail,ref_case,ref_wait_bounded)
	@$(call expect_fail,earlier_ref,ref_expire_in_time)
	@$(call expect_fail,release_1_4_ref,ref_cycle_bound)
	@$(call expect_fail,stall_count_ref,ref_stall_holds)
