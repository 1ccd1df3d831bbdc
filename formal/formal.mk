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

# The unit with a timeout that keeps the lock must fail the property itself
prove_align_case: | $(FORMAL_DIR)
	@if $(ALIGN_PROOF) bad_case > $(FORMAL_OUT)/align_case.log 2>&1; then \
	    echo "the proof passed the committed bad case"; exit 1; \
	fi
	@grep -E "summary: +(failed|Elapsed clock)|DONE" $(FORMAL_DIR)/align_case.log
	@grep -q "^FAIL" $(FORMAL_DIR)/align_bad_case/status
	@grep -q "failed assertion align_proof.index_behind_zero" $(FORMAL_DIR)/align_case.log
