# -----------------------------------------------------------------------------
# eco.mk  Release 1.1 partition enable as an ECO on the routed top
# -----------------------------------------------------------------------------

# The frozen sources are copied and patched under the build folder; the
# frozen design's own targets never read the copy.
ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/source
ECO_PREFIX   := build/eco/source
ECO_PATCHES  := $(ROOT)/eco/rtl.patch $(wildcard $(ROOT)/eco/bench.patch)
ECO_COPIED   := rtl tb model tests design.json
ECO_INPUTS    = $(shell cd $(ROOT) && git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

# =============================================================================
# Patched copy
# =============================================================================

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_DIR)/stamps/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(addprefix $(ROOT)/,$(ECO_INPUTS)) $(ROOT)/scripts/eco_design.py

$(ECO_SOURCE)/design.json: $(ECO_DIR)/stamps/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ROOT) && tar cf - $(ECO_INPUTS) | tar xf - -C $(ECO_SOURCE)
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SOURCE) < $(patch) &&) true
	cd $(ROOT) && $(PYTHON) $(ROOT)/scripts/eco_design.py $(ECO_SOURCE)/design.json --prefix $(ECO_PREFIX)

# =============================================================================
# Synthesis of the patched top
# =============================================================================

ECO_LEVEL    := $(BUILD)/meq_top_eco
ECO_RTL       = $(ECO_SOURCE)/rtl/common/meq_pkg.sv \
                $(filter-out %/meq_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv))) \
                $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv)) $(ECO_SOURCE)/rtl/cluster/meq_cluster.sv

.PHONY: eco-synth
eco-synth: $(ECO_LEVEL)/synth/meq_top.v

$(ECO_LEVEL)/stamps/synth.stamp: FORCE $(ECO_SOURCE)/design.json $(GRADE_DIR)/grade.sdc
	@$(STAMP) $@ $(ECO_RTL) $(call FLOW_SDC_FILES,meq_top) $(GRADE_DIR)/grade.sdc \
	    $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
	    --value "$(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(BLACKBOX_meq_top)"

$(ECO_LEVEL)/synth/meq_top.v: $(ECO_LEVEL)/stamps/synth.stamp
	$(call run_synthesis,meq_top,$(ECO_LEVEL)/synth,$(ROOT)/constraints/meq_top_func.sdc,$(ECO_RTL),$(BLACKBOX_meq_top))
	$(PYTHON) $(ROOT)/flow/cell_count.py $(ECO_LEVEL)/synth/cells.txt > $(ECO_LEVEL)/synth/summary.txt
	cat $(ECO_LEVEL)/synth/summary.txt
