# =============================================================================
# backend.mk -- clock trees to GDS, hand-off views and own checks
# =============================================================================

.PHONY: route gds views checks check_cases signoff

VIEWS_DIR     ?= $(FLOW_DIR)/views
CHECKS_DIR    ?= $(FLOW_DIR)/checks
ROUTE_THREADS ?= 8

CORNERS       = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES         = func shift
KIT_GDS       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
SRAM_MODEL    = tb/models/$(SRAM).v

# =============================================================================
# Stages
# =============================================================================

# The SRAM LEF states no antenna gate area. The run-time copy gives each input
# pin 0.06 um2, so that antenna repair protects the nets into the macros.
SRAM_ANTENNA_LEF = $(FLOW_DIR)/$(SRAM).antenna.lef

$(SRAM_ANTENNA_LEF): $(SRAM_LEF) | $(FLOW_DIR)
	sed '/^ *DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	@test $$(grep -c ANTENNAGATEAREA $@.tmp) -gt 0
	mv $@.tmp $@

BACKEND_LIBERTY = $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
                  $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib
BACKEND_INPUTS  = flow/settings.tcl tools/pnr.mk tools/pnr_steps.tcl constraints/common.sdc \
                  $(FLOW_SDC) $(BACKEND_LIBERTY)
BACKEND_STAGES  = $(foreach stage,8_cts 9_global_route 10_detail_route 11_final,$(FLOW_DIR)/$(stage).odb)

$(BACKEND_STAGES): STAGE_ENV += LIB_DIR=$(LIB_DIR) SRAM_ANTENNA_LEF=$(SRAM_ANTENNA_LEF)
$(FLOW_DIR)/10_detail_route.odb: THREADS = $(ROUTE_THREADS)

# The clock trim of the routing stage extracts each corner as the views are
# extracted, three corners side by side.
$(FLOW_DIR)/10_detail_route.odb: STAGE_ENV += TRIM_EXTRACTOR="openroad -exit -no_splash -threads 4" \
    EXTRACT_LEF="$(LEF_FILES)"

$(eval $(call stage,8_cts,cts,flow/cts.tcl flow/clock_pads.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/7_detail_place.odb))
$(eval $(call stage,9_global_route,global_route,flow/global_route.tcl scripts/check_route_clock_slew.tcl \
    $(BACKEND_INPUTS) $(SRAM_ANTENNA_LEF) $(FLOW_DIR)/8_cts.odb))
$(eval $(call stage,10_detail_route,detail_route,flow/detail_route.tcl flow/clock_trim.tcl flow/clock_pads.tcl \
    flow/spare_repair.tcl flow/spare_reach.tcl \
    flow/extract.tcl $(BACKEND_INPUTS) \
    $(FLOW_DIR)/9_global_route.odb))
$(eval $(call stage,11_final,fill,flow/fill.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/10_detail_route.odb))

route: fill

# Sign-off reads the final layout under a fixed name.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/11_final.odb
	cp $(FLOW_DIR)/11_final.def $@

# =============================================================================
# GDS
# =============================================================================

GDS = $(FLOW_DIR)/final.gds

gds: $(GDS)

$(GDS): $(FLOW_DIR)/11_final.odb flow/gds.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
	@mkdir -p $(FLOW_DIR)/logs
	klayout -zz -r flow/gds.py -rd def=$(FLOW_DIR)/11_final.def \
	    -rd lef="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(KIT_GDS)" \
	    -rd top=oolong_sic -rd out=$(FLOW_DIR)/final.tmp.gds > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $(FLOW_DIR)/final.tmp.gds; exit 1)
	@tail -n 1 $(FLOW_DIR)/logs/gds.log
	mv $(FLOW_DIR)/final.tmp.gds $@

# =============================================================================
# Hand-off views
# =============================================================================

# The timing models are written from a copy of the constraints without
# set_driving_cell, which would otherwise be counted into every arc.
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} skip {if (!/\\$$/) skip = 0; next} {print}' $< > $@

# views_sdc_copy MODE: copies that the timing model of MODE is written from
views_sdc_copy = $(VIEWS_DIR)/sdc/$(1).sdc $(VIEWS_DIR)/sdc/common.sdc

VIEW_FUNC_LIBS  = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/oolong_sic_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/oolong_sic_shift_$(corner).lib)
VIEW_LIBS       = $(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS)
VIEW_SPEFS      = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/oolong_sic_$(corner).spef)
VIEW_SDCS       = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/oolong_sic_$(mode)_$(corner).sdc))
VIEW_OTHER      = $(VIEWS_DIR)/oolong_sic.lef $(VIEWS_DIR)/oolong_sic.v

views: $(GDS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_OTHER) $(VIEW_SDCS)

# The router's extraction gave the worst setup path at ss 0.07 ns less than
# sign-off on release 1.1 and 0.31 ns less on its ECO, so the SPEF of each
# corner is extracted as sign-off extracts it, in OpenROAD from the final DEF.
EXTRACTOR   = openroad -exit -no_splash -threads $(THREADS)
EXTRACT_LEF = $(LEF_FILES)

$(VIEWS_DIR)/oolong_sic_%.spef: $(FLOW_DIR)/11_final.odb flow/extract.tcl flow/settings.tcl $(PNR_CELL_LEF)
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) EXTRACT_LEF="$(EXTRACT_LEF)" EXTRACT_SPEF=$@.tmp VIEWS_CORNER=$* \
	    $(EXTRACTOR) flow/extract.tcl > $(FLOW_DIR)/logs/extract_$*.log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/extract_$*.log; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

# One session per mode and corner
$(VIEWS_DIR)/oolong_sic_%.lib: $(FLOW_DIR)/11_final.odb flow/views.tcl $(call views_sdc_copy,func) \
        $(LIB_DIR)/sky130_fd_sc_hd__%.lib $(VIEWS_DIR)/oolong_sic_%.spef
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(STAGE_ENV) LIB_DIR=$(LIB_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_CORNER=$* \
	    VIEWS_SDC=$(VIEWS_DIR)/sdc/func.sdc \
	    $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/views_$*.log; exit 1)

# view_shift_lib CORNER
define view_shift_lib
$(VIEWS_DIR)/oolong_sic_shift_$(1).lib: $(FLOW_DIR)/11_final.odb flow/views.tcl $(call views_sdc_copy,shift) \
        $(LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(VIEWS_DIR)/oolong_sic_$(1).spef
	@mkdir -p $(FLOW_DIR)/logs
	$$(STAGE_ENV) LIB_DIR=$$(LIB_DIR) VIEWS_DIR=$$(VIEWS_DIR) VIEWS_MODE=shift VIEWS_CORNER=$(1) \
	    VIEWS_SDC=$(VIEWS_DIR)/sdc/shift.sdc \
	    $$(PNR) flow/views.tcl > $(FLOW_DIR)/logs/views_shift_$(1).log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/views_shift_$(1).log; exit 1)
endef

$(foreach corner,$(CORNERS),$(eval $(call view_shift_lib,$(corner))))

# The typical functional session writes the views that have no corner.
$(VIEW_OTHER): $(VIEWS_DIR)/oolong_sic_tt_025C_1v80.lib ;

# One session per mode and corner, from the full constraints
# view_sdc MODE, CORNER
define view_sdc
$(VIEWS_DIR)/oolong_sic_$(1)_$(2).sdc: $(FLOW_DIR)/11_final.odb flow/views_sdc.tcl constraints/$(1).sdc \
        constraints/common.sdc $(VIEWS_DIR)/oolong_sic_$(2).spef
	@mkdir -p $(FLOW_DIR)/logs
	$$(STAGE_ENV) LIB_DIR=$$(LIB_DIR) VIEWS_DIR=$$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	    $$(PNR) flow/views_sdc.tcl > $(FLOW_DIR)/logs/views_sdc_$(1)_$(2).log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/views_sdc_$(1)_$(2).log; exit 1)
	@if grep -E $$(PNR_UNMATCHED) $(FLOW_DIR)/logs/views_sdc_$(1)_$(2).log; then \
	    echo "views_sdc $(1) $(2): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# =============================================================================
# Own checks
# =============================================================================

CHECK_ENV = CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" FLOW_HOME=$(FLOW_HOME)

# check_corner_lib CORNER: Liberty files of one corner
check_corner_lib = $(LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib

# expect_failure NAME, COMMAND, MESSAGE: the command must fail and say MESSAGE
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	    cat $(CHECKS_DIR)/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@grep -q "$(3)" $(CHECKS_DIR)/$(1).log || \
	    { cat $(CHECKS_DIR)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@grep "$(3)" $(CHECKS_DIR)/$(1).log | head -n 3
	@echo "$(1): the bad case fails, as it must"
endef

# Utilization and aspect of the final layout
.PHONY: check_utilization check_utilization_case

check_utilization: $(FLOW_DIR)/11_final.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def $(PNR) scripts/check_utilization.tcl

check_utilization_case:
	$(call expect_failure,check_utilization_case,$(CHECK_ENV) \
	    CHECK_DEF=tests/cases/utilization_overfull.def $(PNR) scripts/check_utilization.tcl,FAIL utilization)

# Spare clusters of the final layout: count, content, ties, open outputs,
# flops off the chains and the clock trees, fixed places, used spares and
# the reach from the logic
.PHONY: check_spare_cells check_spare_cells_case check_spare_eco_case

# The block's layout takes no spare. An ECO names the spares that it takes.
SPARE_USED ?= /dev/null

check_spare_cells: $(FLOW_DIR)/11_final.odb
	$(CHECK_ENV) CHECK_USED=$(SPARE_USED) CHECK_DEF=$(FLOW_DIR)/11_final.def $(PNR) scripts/check_spare_cells.tcl

# The committed case holds two clusters. The first has an input on a logic
# net, an output that drives a gate, and its flop clocked and on a chain.
# The second lacks its mux and has a buffer that is not fixed. The reach
# case moves the cluster nearest to the middle of a read strip 600 um west
# on a copy of the final layout.
check_spare_cells_case: $(FLOW_DIR)/11_final.odb
	$(call expect_failure,check_spare_cells_case,$(CHECK_ENV) CHECK_DEF=tests/cases/spare_cells_bad.def \
	    $(PNR) scripts/check_spare_cells.tcl,FAIL count: 19 spare cells in 2 clusters)
	@for message in "lacks sky130_fd_sc_hd__mux2_2" "spare_00_nand2_2_0/B is on logic_y" \
	        "spare_00_inv_2_1/Y is connected" "spare_00_sdfrtp_1_0/CLK takes a clock" \
	        "spare_00_sdfrtp_1_0/SCD is on a scan chain" "spare_01_buf_4_0 is PLACED, not fixed"; do \
	    grep -q "$$message" $(CHECKS_DIR)/check_spare_cells_case.log || \
	        { echo "check_spare_cells_case: failed without '$$message'"; exit 1; }; \
	done
	python3 tests/cases/spare_cluster_moved.py --def $(FLOW_DIR)/11_final.def \
	    --out $(CHECKS_DIR)/spare_cluster_moved.def
	$(call expect_failure,check_spare_reach_case,$(CHECK_ENV) CHECK_DEF=$(CHECKS_DIR)/spare_cluster_moved.def \
	    $(PNR) scripts/check_spare_cells.tcl,FAIL reach: u_banks.port1_data_q)

# A spare flop taken by a fix, on copies of the final DEF and netlist. Listed
# as used and stitched into a chain, it must pass the spare-cell, floorplan
# chain and scan-shift checks. Clocked but left off the chain, it must fail
# all three.
SPARE_ECO_DIR  = $(CHECKS_DIR)/spare_eco
SPARE_ECO_USED = CHECK_USED=tests/cases/spare_flop_used.txt

check_spare_eco_case: $(FLOW_DIR)/11_final.odb $(VIEWS_DIR)/oolong_sic.v $(SRAM_MODEL)
	@mkdir -p $(SPARE_ECO_DIR)
	python3 tests/cases/spare_flop_used.py --stitched --def $(FLOW_DIR)/11_final.def \
	    --netlist $(VIEWS_DIR)/oolong_sic.v --out-def $(SPARE_ECO_DIR)/stitched.def \
	    --out-netlist $(SPARE_ECO_DIR)/stitched.v
	python3 tests/cases/spare_flop_used.py --def $(FLOW_DIR)/11_final.def \
	    --netlist $(VIEWS_DIR)/oolong_sic.v --out-def $(SPARE_ECO_DIR)/off_chain.def \
	    --out-netlist $(SPARE_ECO_DIR)/off_chain.v
	$(CHECK_ENV) $(SPARE_ECO_USED) CHECK_DEF=$(SPARE_ECO_DIR)/stitched.def $(PNR) scripts/check_spare_cells.tcl \
	    > $(SPARE_ECO_DIR)/spare_cells.log 2>&1 || { cat $(SPARE_ECO_DIR)/spare_cells.log; exit 1; }
	@grep "used flop\|^check_spare_cells" $(SPARE_ECO_DIR)/spare_cells.log
	$(CHECK_FLOORPLAN) --routed --only chains --def $(SPARE_ECO_DIR)/stitched.def \
	    > $(SPARE_ECO_DIR)/floorplan.log 2>&1 || { cat $(SPARE_ECO_DIR)/floorplan.log; exit 1; }
	@grep "chain_0 \|chain_spares\|^check_floorplan" $(SPARE_ECO_DIR)/floorplan.log
	$(SCAN_SHIFT) --netlist $(SPARE_ECO_DIR)/stitched.v --work $(SPARE_ECO_DIR)/scan_shift
	$(call expect_failure,check_spare_eco_spare_cells,$(CHECK_ENV) $(SPARE_ECO_USED) \
	    CHECK_DEF=$(SPARE_ECO_DIR)/off_chain.def $(PNR) scripts/check_spare_cells.tcl,FAIL chain: used flop)
	$(call expect_failure,check_spare_eco_floorplan,$(CHECK_FLOORPLAN) --routed --only chains \
	    --def $(SPARE_ECO_DIR)/off_chain.def,FAIL chains *spare_00_sdfrtp_1_0 is in no chain)
	$(call expect_failure,check_spare_eco_scan_shift,$(SCAN_SHIFT) --netlist $(SPARE_ECO_DIR)/off_chain.v \
	    --work $(SPARE_ECO_DIR)/scan_shift_off,FAIL 1 scan flops on no chain)

# Spare cells by cluster and position, for the integration notes. The table
# names this command and the final DEF's hash.
.PHONY: spare_table

SPARE_TABLE = doc/spare_cells.rst

spare_table: $(FLOW_DIR)/11_final.odb scripts/spare_table.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def TABLE_OUT=$(SPARE_TABLE) \
	    TABLE_SOURCE="\`\`make spare_table\`\` from the final layout whose DEF has the SHA-256 beginning \`\`$$(sha256sum $(FLOW_DIR)/11_final.def | cut -c1-8)\`\`" \
	    $(PNR) scripts/spare_table.tcl

# Sign-off power of the cells outside the clock by kind and by the stage
# that put them in. POWER_DIR is the power folder of a sign-off run.
.PHONY: power_breakdown hold_offsets

POWER_DIR ?= build/signoff/oolong_sic/power

power_breakdown: $(FLOW_DIR)/10_detail_route.odb scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(POWER_DIR) $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Hold repair cells on the global routes by the clock offset at their ends
hold_offsets: $(FLOW_DIR)/9_global_route.odb scripts/hold_offsets.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/9_global_route.def CHECK_SDC=$(FLOW_SDC) \
	    CHECK_LIB="$(call check_corner_lib,ff_n40C_1v95)" HOLD_REPORT=$(FLOW_DIR)/reports/hold_offsets.rpt \
	    $(PNR) scripts/hold_offsets.tcl > $(FLOW_DIR)/logs/hold_offsets.log 2>&1 \
	    || (tail -n 20 $(FLOW_DIR)/logs/hold_offsets.log; exit 1)
	cat $(FLOW_DIR)/reports/hold_offsets.rpt

# Skew, insertion delay and SRAM clock offset of each clock at each corner
.PHONY: check_clock_tree check_clock_tree_case

check_clock_tree: $(FLOW_DIR)/11_final.odb $(VIEW_SPEFS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	    log=$(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; \
	    echo "mode $$mode"; \
	    $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def CHECK_SDC=constraints/$$mode.sdc CHECK_CORNER=$$corner \
	    CHECK_LIB="$(call check_corner_lib,$$corner)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$$corner.spef \
	    $(PNR) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -v '^\[\|^read \|^generated' $$log; \
	done; done; \
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/11_final.odb check_edge_registers || status=1; \
	exit $$status

# The second case is balanced but passes 14 delay cells, so only its
# insertion delay fails. The third has one rib behind a pad and one without,
# so only the spread of the rib means fails. The fourth has one rib with
# half of its registers behind two buffers, so only its skew fails.
check_clock_tree_case:
	$(call expect_failure,check_clock_tree_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_bad.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_tree.tcl,FAIL clk)
	$(call expect_failure,check_clock_tree_late_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_late.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_tree.tcl,mean insertion delay)
	$(call expect_failure,check_clock_tree_rib_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_rib_early.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_tree.tcl,rib means spread)
	$(call expect_failure,check_clock_tree_skew_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_skew.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_tree.tcl,skew 0)
	@$(MAKE) --no-print-directory check_edge_registers_case

# Clocks of the input edge registers against the mean of their clock, in the
# functional mode: early at ss, where it costs setup, and late at ff, where
# hold repair pays for it with delay cells.
.PHONY: check_edge_registers check_edge_registers_case

EDGE_CORNERS = ss_100C_1v60 ff_n40C_1v95

check_edge_registers: $(FLOW_DIR)/11_final.odb $(VIEW_SPEFS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(EDGE_CORNERS); do \
	    log=$(CHECKS_DIR)/edge_registers_$$corner.log; \
	    $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def CHECK_SDC=constraints/func.sdc CHECK_CORNER=$$corner \
	    CHECK_LIB="$(call check_corner_lib,$$corner)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$$corner.spef \
	    $(PNR) scripts/check_edge_registers.tcl > $$log 2>&1 || status=1; \
	    grep -v '^\[\|^read \|^generated' $$log; \
	done; exit $$status

# The committed case clocks the reference edge registers through a delay
# cell behind the rib, 0.25 ns after the mean at ff.
check_edge_registers_case:
	$(call expect_failure,check_edge_registers_case,$(CHECK_ENV) CHECK_DEF=tests/cases/edge_register_late.def \
	    CHECK_SDC=tests/cases/edge_register_late.sdc CHECK_CORNER=ff_n40C_1v95 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ff_n40C_1v95)" $(PNR) scripts/check_edge_registers.tcl,after the clk mean)

# Read-path slack, pin slack and pin slew of every SRAM at each corner
.PHONY: check_sram_margins check_sram_margins_case

check_sram_margins: $(FLOW_DIR)/11_final.odb $(VIEW_SPEFS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(CORNERS); do \
	    log=$(CHECKS_DIR)/sram_margins_$$corner.log; \
	    $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def CHECK_SDC=$(FLOW_SDC) CHECK_CORNER=$$corner \
	    CHECK_LIB="$(call check_corner_lib,$$corner)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$$corner.spef \
	    $(PNR) scripts/check_sram_margins.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(worst|FAIL|hold margin|check_sram_margins)' $$log || tail -n 20 $$log; \
	done; exit $$status

# The committed case drives an address pin from a register 1.2 mm away,
# reads dout1 into a register 1.3 mm away, clocks both ports through three
# delay cells and sets no hold margin, so the slew, hold, read and constraint
# bounds must all fail.
check_sram_margins_case:
	$(call expect_failure,check_sram_margins_case,$(CHECK_ENV) CHECK_DEF=tests/cases/sram_margins_bad.def \
	    CHECK_SDC=tests/cases/sram_margins_bad.sdc CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_sram_margins.tcl,is over 0.140 ns)
	@for message in "hold slack" "read slack" "the constraints carry"; do \
	    grep -q "$$message" $(CHECKS_DIR)/check_sram_margins_case.log || \
	        { echo "check_sram_margins_case: failed without '$$message'"; exit 1; }; \
	done

# Slew at every clock pin in each mode and corner, held to the clock-path
# limit of the constraints. It runs where the constraints set one.
.PHONY: check_clock_slew check_clock_slew_case

CLOCK_SLEW_LIMITED = $(shell grep -l -e '-clock_path' constraints/*.sdc 2>/dev/null)

check_clock_slew: $(FLOW_DIR)/11_final.odb $(VIEW_SPEFS)
ifeq ($(CLOCK_SLEW_LIMITED),)
	@echo "check_clock_slew: the constraints set no clock-path max transition"
else
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	    log=$(CHECKS_DIR)/clock_slew_$${mode}_$$corner.log; \
	    $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/11_final.def CHECK_SDC=constraints/$$mode.sdc \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIB="$(call check_corner_lib,$$corner)" \
	    CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$$corner.spef \
	    $(PNR) scripts/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -v '^\[\|^read \|^generated' $$log; \
	done; done; exit $$status
endif

# The second case gives the weak tree a clock-path limit of 2.0 ns, so that
# only the layout limit of 0.200 ns fails it.
check_clock_slew_case:
	$(call expect_failure,check_clock_slew_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_bad.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_slew.tcl,over 0.300 ns)
	$(call expect_failure,check_clock_slew_layout_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_bad.def \
	    CHECK_SDC=tests/cases/clock_slew_loose.sdc CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 CHECK_SPEF= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_clock_slew.tcl,over the layout limit of 0.200 ns)

# The global-route stage holds every clock pin to its limit on the routes.
# The committed case is the weak tree above, routed by the check itself.
.PHONY: check_route_clock_slew_case

check_route_clock_slew_case:
	$(call expect_failure,check_route_clock_slew_case,$(CHECK_ENV) CHECK_DEF=tests/cases/clock_tree_bad.def \
	    CHECK_SDC=tests/cases/clock_tree_bad.sdc CHECK_REPORT= \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" $(PNR) scripts/check_route_clock_slew.tcl,FAIL)

# Scan shift of every chain on the final netlist
.PHONY: check_scan_shift check_scan_shift_case

SCAN_SHIFT = python3 scripts/check_scan_shift.py --top oolong_sic --chains 8 --model $(SRAM_MODEL) \
             --jobs $(THREADS)

check_scan_shift: $(VIEWS_DIR)/oolong_sic.v $(SRAM_MODEL)
	$(SCAN_SHIFT) --netlist $(VIEWS_DIR)/oolong_sic.v --work $(CHECKS_DIR)/scan_shift

# The committed edit takes the scan enable from one scan cell of the final
# netlist.
$(CHECKS_DIR)/scan_shift_case.v: $(VIEWS_DIR)/oolong_sic.v tests/cases/scan_shift_dead_enable.sed
	@mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/scan_shift_dead_enable.sed $< > $@
	@! cmp -s $< $@ || { echo "the edit changed nothing"; exit 1; }

check_scan_shift_case: $(CHECKS_DIR)/scan_shift_case.v $(SRAM_MODEL)
	$(call expect_failure,check_scan_shift_case,$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/scan_shift_case.v \
	    --work $(CHECKS_DIR)/scan_shift_case,bits wrong)

# Hand-off views read back in the timer at each corner. The Liberty view of
# each mode, with the LEF view, stands as the only cell of a wrapper, and its
# port slack is compared with that of the final netlist and its SPEF under
# the constraints of the same mode. Each mode's SDC view is compared with the
# constraints that it was written from, on the final netlist.
.PHONY: check_views check_views_case check_views_sdc_case

VIEWS_CHECK_DIR = $(CHECKS_DIR)/views

# A Liberty arc may differ from the layout by the hold uncertainty at most,
# so that a fault of the view stays below the smallest margin that the
# constraints keep at a port. An SDC view must give the slack of its source
# to within 1 ps, the step in which the timer reports.
VIEWS_LIBERTY_BOUND = 0.050
VIEWS_SDC_BOUND     = 0.001

VIEWS_LAYOUT_ENV = CHECK_SIDE=layout CHECK_NETLIST=$(VIEWS_DIR)/oolong_sic.v
VIEWS_MODEL_ENV  = CHECK_SIDE=model CHECK_LEF="$(TECH_LEF) $(VIEWS_DIR)/oolong_sic.lef" \
                   CHECK_DEF=$(FLOW_DIR)/11_final.def CHECK_TREE=0

# views_session NAME, SETTINGS: one timing session, its log kept under NAME
define views_session
$(CHECK_ENV) CHECK_WORK=$(VIEWS_CHECK_DIR) CHECK_NAME=$(1) $(2) $(PNR) scripts/check_views_timing.tcl \
    > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 || { tail -n 5 $(VIEWS_CHECK_DIR)/$(1).log; status=1; }; \
grep '^FAIL\|^parasitics\|^lef' $(VIEWS_CHECK_DIR)/$(1).log
endef

# compare_slack LABEL, BOUND, REFERENCE, OTHER: port slack of two sessions
compare_slack = tclsh scripts/compare_port_slack.tcl "$(1)" $(2) $(VIEWS_CHECK_DIR)/ports_$(3).tsv \
                $(VIEWS_CHECK_DIR)/ports_$(4).tsv || status=1

check_views: check_lef_pins $(addprefix check_views-,$(CORNERS))

# The functional Liberty view of a corner has no mode in its name.
check_views-%: $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_OTHER) $(VIEW_SDCS) FORCE
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do \
	    view=$(VIEWS_DIR)/oolong_sic_$${mode}_$*.lib; \
	    if [ $$mode = func ]; then view=$(VIEWS_DIR)/oolong_sic_$*.lib; fi; \
	    $(call views_session,layout_$${mode}_$*,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=$* \
	        CHECK_LIB="$(call check_corner_lib,$*)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$*.spef \
	        CHECK_SDC=constraints/$$mode.sdc CHECK_TREE=0); \
	    $(call views_session,model_$${mode}_$*,$(VIEWS_MODEL_ENV) CHECK_CORNER=$* \
	        CHECK_LIB="$(call check_corner_lib,$*) $$view" CHECK_SDC=constraints/$$mode.sdc); \
	    $(call compare_slack,liberty $$mode $*,$(VIEWS_LIBERTY_BOUND),layout_$${mode}_$*,model_$${mode}_$*); \
	    $(call views_session,source_$${mode}_$*,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=$* \
	        CHECK_LIB="$(call check_corner_lib,$*)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$*.spef \
	        CHECK_SDC=constraints/$$mode.sdc CHECK_TREE=1); \
	    $(call views_session,sdc_$${mode}_$*,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=$* \
	        CHECK_LIB="$(call check_corner_lib,$*)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_$*.spef \
	        CHECK_SDC=$(VIEWS_DIR)/oolong_sic_$${mode}_$*.sdc CHECK_TREE=1); \
	    $(call compare_slack,sdc $$mode $*,$(VIEWS_SDC_BOUND),source_$${mode}_$*,sdc_$${mode}_$*); \
	done; \
	exit $$status

# The committed edit makes the clock-to-output arcs of m_axis_out_tvalid
# 0.1 ns slower, twice the bound, in the slow corner's Liberty view.
$(VIEWS_CHECK_DIR)/case_ss_100C_1v60.lib: $(VIEWS_DIR)/oolong_sic_ss_100C_1v60.lib tests/cases/views_slow_tvalid.awk
	@mkdir -p $(VIEWS_CHECK_DIR)
	awk -f tests/cases/views_slow_tvalid.awk $< > $@
	@! cmp -s $< $@ || { echo "the edit changed nothing"; exit 1; }

check_views_case: $(VIEWS_CHECK_DIR)/case_ss_100C_1v60.lib $(VIEW_SPEFS) $(VIEW_OTHER)
	@status=0; \
	$(call views_session,case_layout,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=ss_100C_1v60 \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_ss_100C_1v60.spef \
	    CHECK_SDC=constraints/func.sdc CHECK_TREE=0); \
	$(call views_session,case_model,$(VIEWS_MODEL_ENV) CHECK_CORNER=ss_100C_1v60 \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60) $<" CHECK_SDC=constraints/func.sdc); \
	exit $$status
	$(call expect_failure,check_views_case,tclsh scripts/compare_port_slack.tcl "liberty case" \
	    $(VIEWS_LIBERTY_BOUND) $(VIEWS_CHECK_DIR)/ports_case_layout.tsv \
	    $(VIEWS_CHECK_DIR)/ports_case_model.tsv,FAIL liberty case: m_axis_out_tvalid (setup))

# The committed edit counts the output budget of m_axis_out_tvalid from an
# early register of clk (the earliest on run 26) in the slow corner's
# functional SDC view, so the view must fail against its source constraints.
$(VIEWS_CHECK_DIR)/case_func_ss_100C_1v60.sdc: $(VIEWS_DIR)/oolong_sic_func_ss_100C_1v60.sdc \
        tests/cases/views_sdc_early_reference.awk
	@mkdir -p $(VIEWS_CHECK_DIR)
	awk -f tests/cases/views_sdc_early_reference.awk $< > $@
	@! cmp -s $< $@ || { echo "the edit changed nothing"; exit 1; }

check_views_sdc_case: $(VIEWS_CHECK_DIR)/case_func_ss_100C_1v60.sdc $(VIEW_SPEFS) $(VIEW_OTHER)
	@status=0; \
	$(call views_session,case_source,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=ss_100C_1v60 \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_ss_100C_1v60.spef \
	    CHECK_SDC=constraints/func.sdc CHECK_TREE=1); \
	$(call views_session,case_sdc,$(VIEWS_LAYOUT_ENV) CHECK_CORNER=ss_100C_1v60 \
	    CHECK_LIB="$(call check_corner_lib,ss_100C_1v60)" CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_ss_100C_1v60.spef \
	    CHECK_SDC=$< CHECK_TREE=1); \
	exit $$status
	$(call expect_failure,check_views_sdc_case,tclsh scripts/compare_port_slack.tcl "sdc case" \
	    $(VIEWS_SDC_BOUND) $(VIEWS_CHECK_DIR)/ports_case_source.tsv \
	    $(VIEWS_CHECK_DIR)/ports_case_sdc.tsv,FAIL sdc case: m_axis_out_tvalid (setup))

# Every pin shape of the LEF view once, and one supply pin shape at each end
# of a supply strap of the final layout on the die edge
.PHONY: check_lef_pins check_lef_pins_case

CHECK_LEF_PINS = tclsh scripts/check_lef_pins.tcl

check_lef_pins: $(VIEWS_DIR)/oolong_sic.lef $(FLOW_DIR)/11_final.odb
	$(CHECK_LEF_PINS) $(VIEWS_DIR)/oolong_sic.lef $(FLOW_DIR)/11_final.def

# The committed edit writes one shape of vccd1 twice and leaves one shape of
# vssd1 out.
$(VIEWS_CHECK_DIR)/case_supply_pins.lef: $(VIEWS_DIR)/oolong_sic.lef tests/cases/lef_supply_pin_twice.awk
	@mkdir -p $(VIEWS_CHECK_DIR)
	awk -f tests/cases/lef_supply_pin_twice.awk $< > $@
	@! cmp -s $< $@ || { echo "the edit changed nothing"; exit 1; }

check_lef_pins_case: $(VIEWS_CHECK_DIR)/case_supply_pins.lef $(FLOW_DIR)/11_final.odb
	$(call expect_failure,check_lef_pins_case,$(CHECK_LEF_PINS) $< $(FLOW_DIR)/11_final.def,vccd1 shape .* stands 2 times)
	@grep -q "vssd1 strap end .* has no pin shape" $(CHECKS_DIR)/check_lef_pins_case.log || \
	    { echo "check_lef_pins_case: failed without the missing vssd1 shape"; exit 1; }

# Outline and pin shapes of the LEF view against those of release 1.1, so
# that chip integration sees the same die, pins and pin order
.PHONY: check_pin_table check_pin_table_case

PIN_TABLE       = tests/cases/lef_pins_release_1_1.txt
CHECK_PIN_TABLE = tclsh scripts/lef_pin_table.tcl

# compare_pin_table LEF, NAME: the LEF's table against the committed one
compare_pin_table = ( mkdir -p $(CHECKS_DIR) && $(CHECK_PIN_TABLE) $(1) > $(CHECKS_DIR)/$(2).txt && \
    if grep -v '^\#' $(PIN_TABLE) | diff - $(CHECKS_DIR)/$(2).txt > $(CHECKS_DIR)/$(2).diff; then \
        echo "$(2): outline and $$(grep -c '^pin' $(CHECKS_DIR)/$(2).txt) pin shapes as in release 1.1"; \
    else \
        head -n 6 $(CHECKS_DIR)/$(2).diff; echo "FAIL $(2): the view differs from release 1.1"; exit 1; \
    fi )

check_pin_table: $(VIEWS_DIR)/oolong_sic.lef
	@$(call compare_pin_table,$<,pin_table)

$(CHECKS_DIR)/pin_table_case.lef: $(VIEWS_DIR)/oolong_sic.lef tests/cases/lef_pin_moved.awk
	@mkdir -p $(CHECKS_DIR)
	awk -f tests/cases/lef_pin_moved.awk $< > $@
	@! cmp -s $< $@ || { echo "the edit changed nothing"; exit 1; }

check_pin_table_case: $(CHECKS_DIR)/pin_table_case.lef
	$(call expect_failure,check_pin_table_case,$(call compare_pin_table,$<,pin_table_case),the view differs)

# Power of the shift mode at the typical corner, without a workload
.PHONY: shift_power

shift_power: $(VIEWS_DIR)/oolong_sic.v $(VIEWS_DIR)/oolong_sic_tt_025C_1v80.spef \
        $(VIEWS_DIR)/oolong_sic_shift_tt_025C_1v80.sdc
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_LIB="$(call check_corner_lib,tt_025C_1v80)" CHECK_NETLIST=$(VIEWS_DIR)/oolong_sic.v \
	    CHECK_SPEF=$(VIEWS_DIR)/oolong_sic_tt_025C_1v80.spef CHECK_SDC=$(VIEWS_DIR)/oolong_sic_shift_tt_025C_1v80.sdc \
	    $(PNR) scripts/estimate_shift_power.tcl > $(CHECKS_DIR)/shift_power.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/shift_power.log; exit 1; }
	@sed -n '/^Group/,$$p' $(CHECKS_DIR)/shift_power.log

# Floorplan of the final layout. Repair at the clock tree stage and on the
# routes lengthens the buffer chains between the SRAM pins and their
# registers, so the bank group takes the bound of a routed layout.
.PHONY: check_floorplan_final

check_floorplan_final: $(FLOW_DIR)/11_final.odb
	$(CHECK_FLOORPLAN) --routed --def $(FLOW_DIR)/11_final.def

# Four-state simulation of the RTL after reset: see tools/backend.mk.

checks: check_utilization check_clock_tree check_clock_slew check_sram_margins check_scan_shift \
        check_reset_known check_views check_pin_table check_floorplan_final check_spare_cells

check_cases: check_utilization_case check_clock_tree_case check_clock_slew_case check_route_clock_slew_case \
             check_sram_margins_case check_spare_cells_case check_spare_eco_case \
             check_scan_shift_case check_reset_known_case check_views_case check_views_sdc_case \
             check_lef_pins_case \
             check_pin_table_case

# =============================================================================
# Sign-off
# =============================================================================

# Runs every check, then fails if any did. RELEASE=1 adds the release bars,
# under which nothing may be open.
SIGNOFF_ARGS = $(if $(filter 1,$(RELEASE)),--release)

SIGNOFF_THREADS ?= 14

signoff: $(GDS) $(FLOW_DIR)/final.def views
	@status=0; \
	signoff run signoff/oolong_sic.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) > build/signoff_block.log 2>&1 || status=1; \
	tail -n 1 build/signoff_block.log; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
