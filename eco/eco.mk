# =============================================================================
# eco.mk -- patched copy of the design and the ECO stages
# =============================================================================

.PHONY: eco_src

ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src

# Patches of the change, for example ECO_PATCHES="eco/fix_rtl.patch
# eco/fix_model.patch". The design builds from its own sources, so none is
# set by default, and every target that needs the patched copy stops
# without them.
ECO_PATCHES  ?=
ECO_COPIED    = $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/*.rst tb/models/*.v formal/*))

# =============================================================================
# Patched copy
# =============================================================================

# The copy is made again only when a patch or a frozen source changes in
# content. Each patch must apply without offset or fuzz.
$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@test -n "$(strip $(ECO_PATCHES))" || \
	    { echo "eco: no patch given; set ECO_PATCHES to the patch files of the change"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.stamp: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb formal $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -s -F 0 -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 || \
	        { cat $(ECO_DIR)/patch.log; exit 1; }; \
	    if grep -q "offset\|fuzz" $(ECO_DIR)/patch.log; then \
	        cat $(ECO_DIR)/patch.log; echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

eco_src: $(ECO_DIR)/src.stamp

# =============================================================================
# Synthesis of the patched copy
# =============================================================================

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/oolong_sic.v

# The same synthesis script and library as the frozen design, on the copy.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_NETLIST): $(ECO_DIR)/src.stamp tools/synth.tcl flow/list_check.tcl $(APPROVED_LIST) $(SYNTH_SDC)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_RTL="$$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ')" $@
endif

# =============================================================================
# Logic patch
# =============================================================================

# The patch of the copy mapped onto spare cells, as edits of the routed
# database (connect INST PIN NET, disconnect INST PIN), is made by the rules
# of eco/patch.mk, and the spares that it takes stand in the committed list
# ECO_USED_SPARES.
ECO_EDITS       ?= $(ECO_DIR)/patch/edits.txt
ECO_USED_SPARES ?= eco/used_spares.txt

# =============================================================================
# Stages on the routed database
# =============================================================================

ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_START    = $(FLOW_DIR)/11_final.odb
ECO_ENV      = FLOW_DIR=$(ECO_FLOW_DIR) ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(ECO_START) \
               ECO_EDITS=$(ECO_EDITS) SDC=$(FLOW_SDC) LIB_DIR=$(LIB_DIR)

# Every stage must leave the cells of the start as they were, with their
# masters, places, orientations and fixed marks.
CHECK_CELLS  = python3 eco/check_cells.py $(FLOW_DIR)/11_final.def

# The back-end rules below run again with FLOW_DIR set to the ECO's folder,
# where the stages of the ECO are not defined.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))

$(ECO_FLOW_DIR):
	mkdir -p $@

# eco_stage CHECKPOINT, SCRIPT, INPUTS: one stage, redone when an input's
# content changes, with the cell and list checks on its layout
define eco_stage
$(ECO_FLOW_DIR)/$(1).sum: $(3) FORCE | $(ECO_FLOW_DIR)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).sum
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$(ECO_ENV) $(PNR) eco/$(2).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1; \
	status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_FLOW_DIR)/logs/$(1).time; \
	if [ $$$$status -ne 0 ]; then grep '^FAIL\|^Error' $(ECO_FLOW_DIR)/logs/$(1).log; \
	    tail -n 20 $(ECO_FLOW_DIR)/logs/$(1).log; exit $$$$status; fi
	@cat $(ECO_FLOW_DIR)/logs/$(1).time
	$(CHECK_CELLS) $(ECO_FLOW_DIR)/$(1).def
	tclsh flow/list_check.tcl $(APPROVED_LIST) $(ECO_FLOW_DIR)/$(1).v $(ECO_FLOW_DIR)/$(1).def
endef

$(eval $(call eco_stage,eco_1_edit,eco_edit,eco/eco_edit.tcl flow/settings.tcl eco/check_cells.py \
    $(ECO_EDITS) $(ECO_START)))
$(eval $(call eco_stage,eco_2_route,eco_route,eco/eco_route.tcl tools/eco_steps.tcl \
    $(BACKEND_INPUTS) $(ECO_FLOW_DIR)/eco_1_edit.odb))

$(ECO_FLOW_DIR)/eco_2_route.odb: THREADS = $(ROUTE_THREADS)

# The start's fill stays, so the routed checkpoint is the final one. The
# back-end rules take it as made (-o) and so would keep the files of an
# earlier ECO layout, which therefore go.
$(ECO_FLOW_DIR)/11_final.odb: $(ECO_FLOW_DIR)/eco_2_route.odb
	rm -rf $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/views $(ECO_FLOW_DIR)/checks
	cp $(ECO_FLOW_DIR)/eco_2_route.def $(ECO_FLOW_DIR)/11_final.def
	cp $(ECO_FLOW_DIR)/eco_2_route.v $(ECO_FLOW_DIR)/11_final.v
	cp $< $@

endif

# =============================================================================
# ECO layout, views and own checks
# =============================================================================

.PHONY: eco eco_views eco_checks eco_equivalence_case eco_check_cases

# The frozen back-end rules, run on the ECO's folder with its final
# checkpoint taken as made
ECO_BACKEND = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_FLOW_DIR)/views \
              CHECKS_DIR=$(ECO_FLOW_DIR)/checks -o $(ECO_FLOW_DIR)/11_final.odb

# The spare check reads the committed list of used spares, which must be
# the one that the patch wrote.
eco: $(ECO_FLOW_DIR)/11_final.odb eco_used_check
	$(ECO_BACKEND) $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/$(SRAM).antenna.lef

eco_views: eco
	$(ECO_BACKEND) views

# The four-state reset run reads the patched RTL, and the spare check the
# spares that the patch takes.
ECO_RESET_FILES = $$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ') tb/models/$(SRAM).v \
                  tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_fd_sc_hd__mux2_1.v \
                  tb/models/sky130_fd_sc_hd__and2_1.v sim/models/sky130_fd_sc_hd__conb_1.v \
                  scripts/check_reset_known_tb.sv

eco_checks: eco_views eco_src
	@status=0; \
	$(ECO_BACKEND) -k RESET_SIM_FILES="$(ECO_RESET_FILES)" SPARE_USED=$(ECO_USED_SPARES) checks || status=1; \
	$(MAKE) --no-print-directory eco_equivalence_case || status=1; \
	exit $$status

# The ECO's final netlist, its gate copies merged back as in the revision
# case, must be proved equal to the patched copy's RTL and unequal to the
# frozen RTL.
ECO_FINAL_NETLIST ?= $(ECO_FLOW_DIR)/views/oolong_sic.v

eco_equivalence_case: REVISION_WORK = eco_equivalence_case
eco_equivalence_case: $(ECO_FINAL_NETLIST) $(ECO_DIR)/src.stamp $(EQ_RTL) $(APPROVED_LIST) \
        $(EQ_TOOL_FILES) scripts/merge_gate_copies.py
	@test -d $(EQ_STAGES) || { echo "eco_equivalence_case: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	rm -rf build/$(REVISION_WORK) && mkdir -p build/$(REVISION_WORK)
	python3 scripts/merge_gate_copies.py $(ECO_FINAL_NETLIST) build/$(REVISION_WORK)/netlist.v \
	    > build/$(REVISION_WORK)/merge.log
	@tail -n 1 build/$(REVISION_WORK)/merge.log
	@$(call revision_proof,matching,$(ECO_SRC)/rtl,0)
	@$(call revision_proof,unchanged,rtl,1)
	@echo "eco_equivalence_case: the ECO netlist is proved equal to the patched RTL and unequal to the frozen RTL"

# =============================================================================
# Failing cases of the ECO stages
# =============================================================================

ECO_CASE_DIR = $(ECO_DIR)/cases

eco_check_cases: eco_edits_case eco_cells_case

# The committed edits name a pin that the cell lacks, and drive a net that
# has a driver already, so the edit stage must fail on both.
.PHONY: eco_edits_case eco_cells_case

eco_edits_case: $(ECO_START)
	@mkdir -p $(ECO_CASE_DIR)/missing_pin/reports $(ECO_CASE_DIR)/two_drivers/reports
	$(call expect_failure,eco_missing_pin_case,$(ECO_ENV) ECO_FLOW_DIR=$(ECO_CASE_DIR)/missing_pin \
	    ECO_EDITS=tests/cases/eco_missing_pin.txt $(PNR) eco/eco_edit.tcl,spare_16_nand2_2_0 (sky130_fd_sc_hd__nand2_2) has no pin C)
	$(call expect_failure,eco_two_drivers_case,$(ECO_ENV) ECO_FLOW_DIR=$(ECO_CASE_DIR)/two_drivers \
	    ECO_EDITS=tests/cases/eco_two_drivers.txt $(PNR) eco/eco_edit.tcl,FAIL net _25688_ has 2 drivers)

# The committed edit resizes, moves and removes one cell each in a copy of
# the start's DEF, and the cell check must find all three.
eco_cells_case: $(ECO_START) tests/cases/eco_cells_changed.sed
	@mkdir -p $(ECO_CASE_DIR)
	sed -f tests/cases/eco_cells_changed.sed $(FLOW_DIR)/11_final.def > $(ECO_CASE_DIR)/cells_changed.def
	$(call expect_failure,eco_cells_case,$(CHECK_CELLS) $(ECO_CASE_DIR)/cells_changed.def,3 changes to the base layers)
	@for message in "ANTENNA_1 (sky130_fd_sc_hd__diode_2) was removed" "spare_16_inv_2_1 was resized" \
	        "spare_16_nand2_2_1 moved"; do \
	    grep -qF "$$message" $(CHECKS_DIR)/eco_cells_case.log || \
	        { echo "eco_cells_case: failed without '$$message'"; exit 1; }; \
	done

# =============================================================================
# Picture of the used spares and rerouted nets
# =============================================================================

.PHONY: eco_picture

ECO_PICTURE = $(ECO_FLOW_DIR)/reports/eco_cells.png

eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FLOW_DIR)/11_final.odb eco/eco_picture.tcl $(ECO_USED_SPARES)
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	$(STAGE_ENV) PICTURE_DEF=$(ECO_FLOW_DIR)/11_final.def ECO_NETS=$(ECO_FLOW_DIR)/eco_1_edit.nets.txt \
	    ECO_USED=$(ECO_USED_SPARES) PICTURE=$(ECO_FLOW_DIR)/reports/eco_cells_full.png \
	    PICTURE_FULL=$(ECO_FLOW_DIR)/reports/eco_die.png $(VIEWER) eco/eco_picture.tcl \
	    > $(ECO_FLOW_DIR)/logs/eco_picture.log 2>&1 || (tail -n 20 $(ECO_FLOW_DIR)/logs/eco_picture.log; exit 1)
	$(SHRINK) $(ECO_FLOW_DIR)/reports/eco_cells_full.png -colors 64 $@

# =============================================================================
# Report of the ECO's nets
# =============================================================================

.PHONY: eco_report

ECO_REPORT = $(ECO_FLOW_DIR)/reports/eco_nets.rpt

eco_report: $(ECO_REPORT)

# Setup is read at ss and hold at ff, each from its own extraction.
$(ECO_REPORT): $(ECO_FLOW_DIR)/11_final.odb eco/eco_report.tcl | eco_views
	@mkdir -p $(ECO_FLOW_DIR)/reports
	@rm -f $@
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    $(CHECK_ENV) CHECK_LIB="$(call check_corner_lib,$$corner)" CHECK_DEF=$(ECO_FLOW_DIR)/11_final.def \
	        CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(ECO_FLOW_DIR)/views/oolong_sic_$$corner.spef \
	        ECO_NETS=$(ECO_FLOW_DIR)/eco_1_edit.nets.txt $(PNR) eco/eco_report.tcl > $@.$$corner.log 2>&1 || \
	        { tail -n 20 $@.$$corner.log; exit 1; }; \
	    echo "$$corner" >> $@; grep -A 100 '^net ' $@.$$corner.log | grep -v '^\[' >> $@; \
	done
	cat $@
