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
	    $(ECO_SCRIPTS)/cone_copy.py $(ECO_SCRIPTS)/cone_check.py $(ECO_SCRIPTS)/eco_netlist.tcl

$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_STAMPS)/netlist.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(PYTHON) $(ECO_SCRIPTS)/cone_copy.py $(ECO_LEVEL)/synth/meq_top.v --lef $(ECO_LEFS) --liberty $(SYNTH_LIBERTY) \
	    --changed $(ROOT)/eco/changed_registers.txt --layout-netlist $(ECO_START).v \
	    --out $(ECO_REPORTS)/cones.tcl | tee $(ECO_REPORTS)/cones.txt
	$(call run_layout_script,$(ECO_SCRIPTS)/eco_netlist.tcl,$(ECO_REPORTS)/eco_1_netlist.log, \
	    MEQ_ODB=$(ECO_START).odb MEQ_CONES=$(ECO_REPORTS)/cones.tcl MEQ_OUT=$(ECO_REPORTS) \
	    MEQ_ODB_OUT=$@)
	grep "^eco_netlist.tcl" $(ECO_REPORTS)/eco_1_netlist.log
	$(PYTHON) $(ECO_SCRIPTS)/cone_check.py $(ECO_LEVEL)/synth/meq_top.v $(ECO_REPORTS)/eco_netlist.v \
	    --lef $(ECO_LEFS) --liberty $(SYNTH_LIBERTY) | tee $(ECO_REPORTS)/cone_check.txt

# Placement: new cells legalized into the space of the swept gates and of
# fill taken out around them, every other cell locked; fill put back
$(ECO_STAMPS)/place.stamp: FORCE $(ECO_STAMPS)/netlist.stamp
	@$(STAMP) $@ $(ECO_STAMPS)/netlist.stamp $(ECO_SCRIPTS)/eco_place.tcl $(call FLOW_SDC_FILES,meq_top) \
	    --value "$(ECO_FILL_CELLS) $(ECO_FILL_MARGIN_UM)"

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_STAMPS)/place.stamp $(ECO_RESULTS)/eco_1_netlist.odb
	$(call run_layout_script,$(ECO_SCRIPTS)/eco_place.tcl,$(ECO_REPORTS)/eco_2_place.log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_GRADE_SDC=$(GRADE_DIR)/grade.sdc \
	    MEQ_CORNER_LIBS="$(SLOW_LIBS_meq_top)" MEQ_ODB=$(ECO_RESULTS)/eco_1_netlist.odb \
	    MEQ_ADDED=$(ECO_REPORTS)/added_cells.txt MEQ_CHANGED=$(ECO_REPORTS)/changed_nets.txt MEQ_OUT=$(ECO_REPORTS) \
	    MEQ_FILL_CELLS="$(ECO_FILL_CELLS)" MEQ_FILL_MARGIN_UM=$(ECO_FILL_MARGIN_UM) MEQ_ODB_OUT=$@)
	grep "^eco_place.tcl" $(ECO_REPORTS)/eco_2_place.log

# Route: the changed nets, and the held nets whose wires cover a new cell's
# pin, are routed in a scratch session where every other net is a fixed
# special net; their wiring is spliced into the placed DEF, checked, and
# every held net compared with its start.
ECO_ROUTE       := $(ECO_LEVEL)/route
ECO_ROUTE_FILES := route_changed.tcl route_wires.tcl splice_routes.py check_routed.tcl compare_held.py pin_blockers.py
ECO_ROUTE_ENV    = MEQ_LEFS="$(ECO_LEFS)" MEQ_ECO_DEF=$(ECO_ROUTE)/placed.def MEQ_ECO_NETS=$(ECO_ROUTE)/nets.txt \
                   MEQ_ECO_REPORTS=$(ECO_ROUTE)/reports MEQ_ECO_SCRATCH_DEF=$(ECO_ROUTE)/scratch.def \
                   MEQ_ECO_SPLICED_DEF=$(ECO_ROUTE)/spliced.def MEQ_ECO_OUT_DEF=$(ECO_ROUTE)/routed.def \
                   MEQ_ECO_OUT_ODB=$(ECO_RESULTS)/eco_3_route.odb MEQ_SCRIPTS=$(ROOT)/flow/scripts \
                   FASTROUTE_TCL=$(GRADE_DIR)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
                   MIN_CLK_ROUTING_LAYER=M4

$(ECO_STAMPS)/route.stamp: FORCE $(ECO_STAMPS)/place.stamp
	@$(STAMP) $@ $(ECO_STAMPS)/place.stamp $(addprefix $(ECO_SCRIPTS)/,$(ECO_ROUTE_FILES))

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_STAMPS)/route.stamp $(ECO_RESULTS)/eco_2_place.odb
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)/reports
	$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl,$(ECO_ROUTE)/write_def.log, \
	    MEQ_ODB=$(ECO_RESULTS)/eco_2_place.odb MEQ_DEF=$(ECO_ROUTE)/placed.def)
	$(PYTHON) $(ECO_SCRIPTS)/pin_blockers.py $(ECO_ROUTE)/placed.def --added $(ECO_REPORTS)/placed_cells.txt \
	    --changed $(ECO_REPORTS)/placed_nets.txt --lef $(ECO_LEFS) --leaves "clknet_leaf_*" \
	    --out $(ECO_REPORTS)/blocking_nets.txt > $(ECO_ROUTE)/pin_blockers.log
	tail -1 $(ECO_ROUTE)/pin_blockers.log
	cat $(ECO_REPORTS)/placed_nets.txt $(ECO_REPORTS)/blocking_nets.txt > $(ECO_ROUTE)/nets.txt
	$(call run_layout_script,$(ECO_SCRIPTS)/route_changed.tcl,$(ECO_ROUTE)/route_changed.log,$(ECO_ROUTE_ENV))
	grep "^route_changed.tcl" $(ECO_ROUTE)/route_changed.log
	cd $(ROOT) && $(ECO_ROUTE_ENV) $(PYTHON) $(ECO_SCRIPTS)/splice_routes.py > $(ECO_ROUTE)/splice.log 2>&1 || \
	  { tail -20 $(ECO_ROUTE)/splice.log; exit 1; }
	$(call run_layout_script,$(ECO_SCRIPTS)/check_routed.tcl,$(ECO_ROUTE)/check_routed.log,$(ECO_ROUTE_ENV))
	grep "^check_routed.tcl" $(ECO_ROUTE)/check_routed.log
	cd $(ROOT) && $(ECO_ROUTE_ENV) $(PYTHON) $(ECO_SCRIPTS)/compare_held.py > $(ECO_ROUTE)/compare.log 2>&1 || \
	  { tail -20 $(ECO_ROUTE)/compare.log; exit 1; }
	cat $(ECO_ROUTE)/compare.log

# Final: supplies joined, database, DEF, netlist and parasitics, then the
# GDS streamed by the stock flow's step with the partition's GDS placed in it
ECO_ORFS_RESULTS := $(ECO_LEVEL)/results/asap7/meq_top/base

$(ECO_STAMPS)/final.stamp: FORCE $(ECO_STAMPS)/route.stamp
	@$(STAMP) $@ $(ECO_STAMPS)/route.stamp $(ECO_SCRIPTS)/eco_final.tcl

$(ECO_LEVEL)/final/meq_top.def: $(ECO_STAMPS)/final.stamp $(ECO_RESULTS)/eco_3_route.odb $(GDS_EXTRA_meq_top) \
        $(ROOT)/flow/scripts/merge_gds.py
	mkdir -p $(ECO_LEVEL)/final $(ECO_ORFS_RESULTS) $(ECO_LEVEL)/logs/asap7/meq_top/base
	$(call run_layout_script,$(ECO_SCRIPTS)/eco_final.tcl,$(ECO_REPORTS)/eco_final.log, \
	    PLATFORM_DIR=$(GRADE_DIR) MEQ_ODB=$(ECO_RESULTS)/eco_3_route.odb MEQ_ODB_OUT=$(ECO_RESULTS)/eco_final.odb \
	    MEQ_DEF=$(ECO_ORFS_RESULTS)/6_final.def MEQ_NETLIST=$(ECO_RESULTS)/eco_final.v \
	    MEQ_SPEF=$(ECO_RESULTS)/eco_final.spef)
	cd $(ROOT) && $(call orfs,meq_top) WORK_HOME=$(ECO_LEVEL) do-gds
	$(KLAYOUT_PYTHON) $(ROOT)/flow/scripts/merge_gds.py $(ECO_ORFS_RESULTS)/6_1_merged.gds \
	    $(GDS_EXTRA_meq_top) --block $(BLACKBOX_meq_top) --output $(ECO_LEVEL)/final/meq_top.gds
	QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_meq_top)" MEQ_DEF=$(ECO_ORFS_RESULTS)/6_final.def \
	    MEQ_IMAGE=$(ECO_LEVEL)/final/meq_top.png \
	    $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/picture.tcl > $(ECO_LEVEL)/final/picture.log 2>&1
	cp $(ECO_ORFS_RESULTS)/6_final.def $@

# =============================================================================
# Reports and own checks of the ECO top
# =============================================================================

# The checks and hand-off of the main Makefile read the release 1.1 top from
# the ECO's folder with these settings.
ECO_TOP_SETTINGS = FINAL_meq_top=$(ECO_RESULTS)/eco_final GDS_meq_top=$(ECO_LEVEL)/final/meq_top.gds \
                   LEVEL_DIR_meq_top=$(ECO_LEVEL)
ECO_HIERARCHY_DIR := $(BUILD)/hierarchy_eco

# Timing of each mode at both corners with the extracted parasitics, named
# as the flow's routed reports, and the trunk by layer
.PHONY: eco-reports eco-checks eco-flat-timing eco-hierarchy-check eco-targets-check eco-reset-sim eco-scan-sim

$(ECO_LEVEL)/reports/final.done: $(ECO_LEVEL)/final/meq_top.def $(LEVELS_DIR)/meq_top/stamps/report.stamp
	$(foreach corner,slow fast,$(foreach mode,$(MODES), \
	    $(call run_layout_script,$(ROOT)/flow/scripts/report_timing.tcl, \
	    $(ECO_REPORTS)/final_$(mode)_$(corner).log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=meq_top MEQ_MODE=$(mode) MEQ_CORNER=$(corner) \
	    MEQ_STAGE=eco MEQ_ODB=$(ECO_RESULTS)/eco_final.odb MEQ_SPEF=$(ECO_RESULTS)/eco_final.spef \
	    MEQ_REPORT=$(ECO_REPORTS)/final_$(mode)_$(corner).txt \
	    MEQ_CORNER_LIBS="$(if $(filter slow,$(corner)),$(SLOW_LIBS_meq_top),$(FAST_LIBS_meq_top))") \
	    && head -1 $(ECO_REPORTS)/final_$(mode)_$(corner).txt;))
	$(PYTHON) $(ROOT)/scripts/trunk_layers.py $(ECO_LEVEL)/final/meq_top.def --layers $(TRUNK_LAYERS_meq_top) \
	    | tee $(ECO_REPORTS)/trunk_layers.txt
	touch $@

eco-reports: $(ECO_LEVEL)/reports/final.done

eco-flat-timing: eco-reports
	$(MAKE) --no-print-directory flat-timing $(ECO_TOP_SETTINGS) HIERARCHY_DIR=$(ECO_HIERARCHY_DIR) \
	    THREADS=$(THREADS) ROUTE_GATE=$(ROUTE_GATE)

eco-hierarchy-check:
	$(PYTHON) $(ROOT)/scripts/check_hierarchy.py --pending $(ROOT)/signoff/pending $(ECO_HIERARCHY_DIR)

eco-targets-check: eco-reports
	$(PYTHON) $(ROOT)/scripts/check_targets.py --grade $(GRADE_DIR) $(LEVELS_DIR)/meq_cluster $(ECO_LEVEL):meq_top

# The patched RTL with the patched reset testbench, and the ECO's routed
# netlist through every chain
eco-reset-sim: eco-source
	$(MAKE) --no-print-directory reset-sim RESET_SIM_DESIGN=$(ECO_SOURCE)/design.json \
	    RESET_SIM_TB=$(ECO_SOURCE)/tb SIMULATION_DIR=$(BUILD)/simcheck_eco

eco-scan-sim: eco-final
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_STAGE=6_final SCAN_ODB_meq_top=$(ECO_RESULTS)/eco_final.odb \
	    SIMULATION_DIR=$(BUILD)/simcheck_eco

# Every own check of the ECO top; each runs and the target fails at the end
# if any failed.
eco-checks:
	status=0; \
	for target in eco-flat-timing eco-hierarchy-check eco-targets-check eco-reset-sim eco-scan-sim; do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) ROUTE_GATE=$(ROUTE_GATE) || status=1; \
	done; exit $$status

# Pictures of the ECO top, its new cells in red and rerouted nets in yellow:
# the whole die and the area of the new cells
.PHONY: eco-pictures
eco-pictures: eco-final
	mkdir -p $(PICTURES_DIR)
	QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_meq_top)" MEQ_DEF=$(ECO_LEVEL)/final/meq_top.def \
	    MEQ_CELLS=$(ECO_REPORTS)/placed_cells.txt MEQ_NETS=$(ECO_ROUTE)/nets.txt MEQ_IMAGE_SIZE=1000 \
	    MEQ_IMAGE=$(PICTURES_DIR)/meq_top_eco.png MEQ_ZOOM_IMAGE=$(PICTURES_DIR)/meq_top_eco_cells.png \
	    $(PICTURE_TOOL) -gui -threads 4 -exit $(ECO_SCRIPTS)/eco_picture.tcl \
	    > $(PICTURES_DIR)/meq_top_eco.log 2>&1 < /dev/null || { tail -20 $(PICTURES_DIR)/meq_top_eco.log; exit 1; }
	$(foreach image,meq_top_eco meq_top_eco_cells,convert $(PICTURES_DIR)/$(image).png -colors 128 \
	    -set comment "Generated by make eco-pictures from build/meq_top_eco/final/meq_top.def" \
	    $(ROOT)/doc/images/$(image).png;)
