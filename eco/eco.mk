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
$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk FORCE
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
