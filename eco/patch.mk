# =============================================================================
# patch.mk -- logic patch of the ECO mapped onto spare cells
# =============================================================================

.PHONY: eco_patch eco_used_spares eco_used_check

ECO_PATCH_DIR  = $(ECO_DIR)/patch
ECO_EDITS_FILE = $(ECO_PATCH_DIR)/edits.txt
ECO_USED_FILE  = $(ECO_PATCH_DIR)/used_spares.txt

# Setup slack at ss of every pin of the frozen layout, from its own
# extracted parasitics, for the patch's delay estimate
ECO_SLACK_FILE = $(ECO_PATCH_DIR)/slack.txt

$(ECO_SLACK_FILE): $(FLOW_DIR)/11_final.odb $(VIEWS_DIR)/oolong_sic_ss_100C_1v60.spef eco/eco_slack.tcl constraints/func.sdc
	@mkdir -p $(ECO_PATCH_DIR)
	$(CHECK_ENV) CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" CHECK_DEF=$(FLOW_DIR)/11_final.def \
	    CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_ss_100C_1v60.spef SLACK_FILE=$@.tmp \
	    $(PNR) eco/eco_slack.tcl > $(ECO_PATCH_DIR)/slack.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/slack.log; exit 1; }
	mv $@.tmp $@

# The patch is searched on the routed netlist of the frozen layout, against
# the patched RTL's netlist, so every endpoint of the layout is compared.
$(ECO_EDITS_FILE): $(ECO_NETLIST) $(FLOW_DIR)/11_final.odb $(ECO_SLACK_FILE) eco/eco_patch.py $(APPROVED_LIST)
	@mkdir -p $(ECO_PATCH_DIR)
	python3 eco/eco_patch.py \
	    --liberty $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --liberty $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --old $(FLOW_DIR)/11_final.v --new $(ECO_NETLIST) --def $(FLOW_DIR)/11_final.def \
	    --ignore-port 'scan_out\[\d+\]' --slack $(ECO_SLACK_FILE) \
	    --edits $@.tmp --used $(ECO_USED_FILE) --report $(ECO_PATCH_DIR)/report.txt \
	    > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 30 $(ECO_PATCH_DIR)/patch.log; rm -f $@.tmp; exit 1; }
	@grep -v '^eco_patch: changed' $(ECO_PATCH_DIR)/patch.log
	mv $@.tmp $@

eco_patch: $(ECO_EDITS_FILE) eco_used_check

# The committed list of used spares must be the one the patch wrote.
eco_used_check: $(ECO_EDITS_FILE)
	@test -f $(ECO_USED_SPARES) || \
	    { echo "$(ECO_USED_SPARES) does not exist; run make eco_used_spares and commit it"; exit 1; }
	@cmp -s $(ECO_USED_FILE) $(ECO_USED_SPARES) || { diff $(ECO_USED_FILE) $(ECO_USED_SPARES) | head -n 10; \
	    echo "$(ECO_USED_SPARES) differs from the patch; run make eco_used_spares"; exit 1; }
	@echo "$(ECO_USED_SPARES) lists $$(grep -c '^spare_' $(ECO_USED_SPARES)) used spare cells"

eco_used_spares: $(ECO_EDITS_FILE)
	cp $(ECO_USED_FILE) $(ECO_USED_SPARES)
