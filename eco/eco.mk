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

# =============================================================================
# ECO stages on the routed top, a database saved after each
# =============================================================================

ECO_SCRIPTS     := $(ROOT)/eco/scripts
ECO_RESULTS     := $(ECO_LEVEL)/results
ECO_REPORTS     := $(ECO_LEVEL)/reports
ECO_STAMPS      := $(ECO_LEVEL)/stamps
ECO_START       := $(call results,meq_top)/6_final
ECO_START_DEF   := $(LEVELS_DIR)/meq_top/final/meq_top.def
ECO_LEFS         = $(VIEW_LEFS_meq_top)
ECO_FILL_CELLS  := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
                     $(cell)_ASAP7_75t_$(vt)))
# Fill is taken out this far beyond each new cell's sides.
ECO_FILL_MARGIN_UM := 1

.PHONY: eco-netlist eco-place eco-route eco-final eco
eco-netlist: $(ECO_RESULTS)/eco_1_netlist.odb
eco-place:   $(ECO_RESULTS)/eco_2_place.odb
eco-route:   $(ECO_RESULTS)/eco_3_route.odb
eco-final:   $(ECO_LEVEL)/final/meq_top.def
eco:         eco-final

# Netlist: the changed registers' cones copied in, dead gates swept. The
# routed start is stamped by its DEF, whose content is stable.
$(ECO_STAMPS)/netlist.stamp: FORCE $(ECO_LEVEL)/synth/meq_top.v $(ECO_START).odb
	@$(STAMP) $@ $(ECO_LEVEL)/synth/meq_top.v $(ECO_START_DEF) $(ECO_START).v $(ROOT)/eco/changed_registers.txt \
	    $(ECO_SCRIPTS)/cone_copy.py $(ECO_SCRIPTS)/eco_netlist.tcl

$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_STAMPS)/netlist.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(PYTHON) $(ECO_SCRIPTS)/cone_copy.py $(ECO_LEVEL)/synth/meq_top.v --lef $(ECO_LEFS) --liberty $(SYNTH_LIBERTY) \
	    --changed $(ROOT)/eco/changed_registers.txt --layout-netlist $(ECO_START).v \
	    --out $(ECO_REPORTS)/cones.tcl | tee $(ECO_REPORTS)/cones.txt
	$(call run_layout_script,$(ECO_SCRIPTS)/eco_netlist.tcl,$(ECO_REPORTS)/eco_1_netlist.log, \
	    MEQ_ODB=$(ECO_START).odb MEQ_CONES=$(ECO_REPORTS)/cones.tcl MEQ_OUT=$(ECO_REPORTS) \
	    MEQ_ODB_OUT=$@)
	grep "^eco_netlist.tcl" $(ECO_REPORTS)/eco_1_netlist.log

# Placement: new cells legalized into the space of the swept gates and of
# fill taken out around them, every other cell locked; fill put back
$(ECO_STAMPS)/place.stamp: FORCE $(ECO_STAMPS)/netlist.stamp
	@$(STAMP) $@ $(ECO_STAMPS)/netlist.stamp $(ECO_SCRIPTS)/eco_place.tcl \
	    --value "$(ECO_FILL_CELLS) $(ECO_FILL_MARGIN_UM)"

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_STAMPS)/place.stamp $(ECO_RESULTS)/eco_1_netlist.odb
	$(call run_layout_script,$(ECO_SCRIPTS)/eco_place.tcl,$(ECO_REPORTS)/eco_2_place.log, \
	    MEQ_ODB=$(ECO_RESULTS)/eco_1_netlist.odb MEQ_ADDED=$(ECO_REPORTS)/added_cells.txt MEQ_OUT=$(ECO_REPORTS) \
	    MEQ_FILL_CELLS="$(ECO_FILL_CELLS)" MEQ_FILL_MARGIN_UM=$(ECO_FILL_MARGIN_UM) MEQ_ODB_OUT=$@)
	grep "^eco_place.tcl" $(ECO_REPORTS)/eco_2_place.log
