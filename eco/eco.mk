# =============================================================================
# eco.mk -- patched copy of the design and the ECO stages
# =============================================================================

.PHONY: eco_src

ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_COPIED    = $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/*.rst tb/models/*.v formal/*))

# =============================================================================
# Patched copy
# =============================================================================

# The copy is made again only when a patch or a frozen source changes in
# content. Each patch must apply without offset or fuzz.
$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(ECO_COPIED) FORCE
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
# Changed cones
# =============================================================================

# Endpoints of the frozen netlist and the patched one are compared one by
# one, and the cells of the new netlist behind each changed endpoint become
# the edits of the routed database.
ECO_EDITS = $(ECO_DIR)/cones/edits.tcl

$(ECO_EDITS): $(ECO_NETLIST) $(SYNTH_DIR)/oolong_sic.v eco/eco_cones.py $(APPROVED_LIST)
	@mkdir -p $(dir $@)
	python3 eco/eco_cones.py --liberty $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --macro-liberty $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	    --old $(SYNTH_DIR)/oolong_sic.v --new $(ECO_NETLIST) --work $(ECO_DIR)/cones --edits $@.tmp \
	    > $(ECO_DIR)/cones/report.txt || { cat $(ECO_DIR)/cones/report.txt; rm -f $@.tmp; exit 1; }
	@grep '^eco_cones' $(ECO_DIR)/cones/report.txt
	mv $@.tmp $@

# =============================================================================
# Stages on the routed database
# =============================================================================

ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_START    = $(FLOW_DIR)/11_final.odb
ECO_ENV      = FLOW_DIR=$(ECO_FLOW_DIR) ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(ECO_START) \
               ECO_EDITS=$(ECO_EDITS) SDC=$(FLOW_SDC) LIB_DIR=$(LIB_DIR)
ECO_INPUTS   = flow/settings.tcl $(BACKEND_INPUTS)

$(ECO_FLOW_DIR):
	mkdir -p $@

# eco_stage CHECKPOINT, SCRIPT, INPUTS: one stage, redone when an input's
# content changes, with the list check on its netlist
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
	if [ $$$$status -ne 0 ]; then tail -n 20 $(ECO_FLOW_DIR)/logs/$(1).log; exit $$$$status; fi
	@cat $(ECO_FLOW_DIR)/logs/$(1).time
	tclsh flow/list_check.tcl $(APPROVED_LIST) $(ECO_FLOW_DIR)/$(1).v
endef

$(eval $(call eco_stage,eco_1_edit,eco_edit,eco/eco_edit.tcl $(ECO_INPUTS) $(ECO_EDITS) $(ECO_START)))
$(eval $(call eco_stage,eco_2_route,eco_route,eco/eco_route.tcl flow/settings.tcl $(ECO_FLOW_DIR)/eco_1_edit.odb))

$(ECO_FLOW_DIR)/eco_2_route.odb: THREADS = $(ROUTE_THREADS)

# Fill and the final checkpoint come from the frozen fill stage, run on the
# ECO's folder.
$(ECO_FLOW_DIR)/11_final.odb: $(ECO_FLOW_DIR)/eco_2_route.odb flow/fill.tcl flow/settings.tcl
	cp $(ECO_FLOW_DIR)/eco_2_route.odb $(ECO_FLOW_DIR)/10_detail_route.odb
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_ENV) $(PNR) flow/fill.tcl > $(ECO_FLOW_DIR)/logs/11_final.log 2>&1 || \
	    { tail -n 20 $(ECO_FLOW_DIR)/logs/11_final.log; exit 1; }
	tclsh flow/list_check.tcl $(APPROVED_LIST) $(ECO_FLOW_DIR)/11_final.v

# =============================================================================
# ECO layout, views and own checks
# =============================================================================

.PHONY: eco eco_views eco_checks eco_check_cases

# The frozen back-end rules, run on the ECO's folder with its final
# checkpoint taken as made
ECO_BACKEND = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_FLOW_DIR)/views \
              CHECKS_DIR=$(ECO_FLOW_DIR)/checks -o $(ECO_FLOW_DIR)/11_final.odb

eco: $(ECO_FLOW_DIR)/11_final.odb eco_frozen_check
	$(ECO_BACKEND) $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/$(SRAM).antenna.lef

eco_views: eco
	$(ECO_BACKEND) views

# The four-state reset run reads the patched RTL, and the floorplan check
# reads the ECO's final layout with the bound of a routed layout.
ECO_RESET_FILES = $$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ') tb/models/$(SRAM).v \
                  tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_fd_sc_hd__mux2_1.v \
                  tb/models/sky130_fd_sc_hd__and2_1.v sim/models/sky130_fd_sc_hd__conb_1.v \
                  scripts/check_reset_known_tb.sv

eco_checks: eco_views
	@status=0; \
	$(ECO_BACKEND) -k RESET_SIM_FILES="$(ECO_RESET_FILES)" checks || status=1; \
	$(CHECK_FLOORPLAN) --routed --def $(ECO_FLOW_DIR)/11_final.def || status=1; \
	exit $$status

# =============================================================================
# Frozen table of the sign-off configuration
# =============================================================================

.PHONY: eco_frozen_table eco_frozen_check

ECO_FROZEN_TABLE = signoff/oolong_sic_eco.frozen.toml
ECO_REMOVED      = $(ECO_FLOW_DIR)/reports/eco_1_edit.removed.txt

ECO_ADDED        = $(ECO_FLOW_DIR)/reports/eco_2_route.added.txt

$(ECO_DIR)/frozen.toml: $(ECO_FLOW_DIR)/eco_2_route.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO_REMOVED) $(ECO_ADDED) $@

# The committed table must list exactly the cells that the edit removed.
eco_frozen_check: $(ECO_DIR)/frozen.toml
	@cmp -s $< $(ECO_FROZEN_TABLE) || { diff $< $(ECO_FROZEN_TABLE) | head -n 10; \
	    echo "$(ECO_FROZEN_TABLE) differs from the edit; run make eco_frozen_table"; exit 1; }
	@echo "$(ECO_FROZEN_TABLE) lists $$(grep -c '^  "' $(ECO_FROZEN_TABLE)) removed cells"

eco_frozen_table: $(ECO_DIR)/frozen.toml
	cp $< $(ECO_FROZEN_TABLE)

# =============================================================================
# Picture of the ECO cells
# =============================================================================

.PHONY: eco_picture

ECO_PICTURE = $(ECO_FLOW_DIR)/reports/eco_cells.png

eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FLOW_DIR)/11_final.odb eco/eco_picture.tcl
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(STAGE_ENV) PICTURE_DEF=$(ECO_FLOW_DIR)/11_final.def ECO_ADDED=$(ECO_FLOW_DIR)/reports/eco_2_route.added.txt \
	    PICTURE=$(ECO_FLOW_DIR)/reports/eco_cells_full.png $(VIEWER) eco/eco_picture.tcl \
	    > $(ECO_FLOW_DIR)/logs/eco_picture.log 2>&1 || (tail -n 20 $(ECO_FLOW_DIR)/logs/eco_picture.log; exit 1)
	$(SHRINK) $(ECO_FLOW_DIR)/reports/eco_cells_full.png -resize 1000x -colors 64 $@

# The committed case drops one removed cell from the table, which the check
# must find.
.PHONY: eco_frozen_check_case eco_check_cases

eco_check_cases: eco_frozen_check_case

eco_frozen_check_case: $(ECO_DIR)/frozen.toml tests/cases/eco_frozen_missing.sed
	sed -f tests/cases/eco_frozen_missing.sed $(ECO_FROZEN_TABLE) > $(ECO_DIR)/frozen_case.toml
	@! cmp -s $(ECO_FROZEN_TABLE) $(ECO_DIR)/frozen_case.toml || { echo "the edit changed nothing"; exit 1; }
	$(call expect_failure,eco_frozen_check_case,$(MAKE) --no-print-directory ECO_FROZEN_TABLE=$(ECO_DIR)/frozen_case.toml \
	    -o $(ECO_DIR)/frozen.toml eco_frozen_check,differs from the edit)
