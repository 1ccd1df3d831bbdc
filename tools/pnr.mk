# =============================================================================
# pnr.mk -- place-and-route and picture tool calls
# =============================================================================

PNR_TOOL    = laypnr
PNR         = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
VIEWER      = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
SHRINK      = convert

# laypnr checks a cell library named sky130_fd_sc_hd against the whole kit
# when it writes a checkpoint (ODB-9100), and the restricted library lacks
# the removed cells. The restricted LEF is therefore read through a link of
# another name.
PNR_CELL_LEF = $(FLOW_DIR)/approved_cells.lef

$(PNR_CELL_LEF): $(CELL_LEF) | $(FLOW_DIR)
	ln -sf $(abspath $(CELL_LEF)) $@

# A constraint whose object list matches nothing is only a warning of the
# timer, so the stage log is searched for one and the stage fails on it.
PNR_UNMATCHED = '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)'

# run_stage SCRIPT, CHECKPOINT: runs one stage and keeps its log and time.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "stage $(2)"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$(2).time; \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_DIR)/logs/$(2).log; exit $$status; fi; \
	if grep -E $(PNR_UNMATCHED) $(FLOW_DIR)/logs/$(2).log; then \
	    echo "$(2): a constraint matches nothing"; rm -f $(FLOW_DIR)/$(2).odb; exit 1; fi
	@cat $(FLOW_DIR)/logs/$(2).time
endef

# run_picture SCRIPT: the viewer draws no cell under a pixel or so, so the
# picture is taken at 1.5 um a pixel and then shrunk to a page's width.
define run_picture
	@mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) PICTURE=$(FLOW_DIR)/reports/layout_full.png $(VIEWER) flow/$(1).tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1)
	$(SHRINK) $(FLOW_DIR)/reports/layout_full.png -resize 1000x -colors 64 $(PICTURE)
endef
