# -----------------------------------------------------------------------------
# Makefile  Mayhaw-MEQ build from RTL to placed layouts
# -----------------------------------------------------------------------------

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equivalence.mk
include $(ROOT)/tools/simulation.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := flow

FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8
PYTHON     ?= python3
BUILD      ?= $(ROOT)/build
GRADE_DIR  ?= $(BUILD)/flow/grade/asap7
LEVELS_DIR ?= $(BUILD)
STAMP      := $(PYTHON) $(ROOT)/flow/stamp.py
LEVELS     := meq_cluster meq_top
MODES      := func shift capture

# =============================================================================
# Sources
# =============================================================================

RTL_COMMON        := $(ROOT)/rtl/common/meq_pkg.sv \
                     $(filter-out %/meq_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv)))
RTL_meq_cluster   ?= $(RTL_COMMON) $(sort $(wildcard $(ROOT)/rtl/cluster/*.sv))
RTL_meq_top       ?= $(RTL_COMMON) $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) $(ROOT)/rtl/cluster/meq_cluster.sv
BLACKBOX_meq_top  := meq_cluster
SDC_FILES          = $(wildcard $(ROOT)/constraints/$(1)_*.sdc) $(ROOT)/constraints/meq_environment.sdc
# Synthesis and the layout stages read the functional constraints alone; the
# test modes count only for reports and views.
FLOW_SDC_FILES     = $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/constraints/meq_environment.sdc

# =============================================================================
# Kit views for synthesis: slow corner, LVT first, macros last
# =============================================================================

KIT_LIBS        = $(GRADE_DIR)/lib/NLDM
KIT_LEFS        = $(GRADE_DIR)/lef
VT_TAG_LVT     := L
VT_TAG_RVT     := R
VT_TAG_SLVT    := SL
SYNTH_LIBERTY   = $(foreach vt,LVT RVT SLVT, \
                    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                  $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib
SYNTH_LEFS      = $(KIT_LEFS)/asap7_tech_1x_201209.lef \
                  $(foreach vt,LVT RVT SLVT,$(KIT_LEFS)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
                  $(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram7_64x256.lef

# Flops and latches in LVT alone; DFFHQx4 has no scan twin.
SEQUENTIAL      := DFF* SDF* DHL* DLL* ICG*
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                   $(foreach cell,$(SEQUENTIAL),$(cell)_ASAP7_75t_R $(cell)_ASAP7_75t_SL)
SYNTH_LEAK_PRICE ?= 0.1
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =============================================================================
# Stock flow
# =============================================================================

results = $(LEVELS_DIR)/$(1)/results/asap7/$(1)/base
orfs    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(LEVELS_DIR)/$(1) \
            NUM_CORES=$(THREADS) MEQ_ROOT=$(ROOT) MEQ_LEVELS=$(LEVELS_DIR) MEQ_GRADE_DIR=$(GRADE_DIR) \
            $(ORFS_TOOL_SETTINGS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

SLOW_LIBS_meq_cluster = $(SYNTH_LIBERTY)
SLOW_LIBS_meq_top     = $(SYNTH_LIBERTY) $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster_slow.lib
FAST_LIBS             = $(subst _SS_,_FF_,$(SYNTH_LIBERTY))
TYPICAL_LIBS          = $(subst _SS_,_TT_,$(SYNTH_LIBERTY))
FAST_LIBS_meq_cluster = $(FAST_LIBS)
FAST_LIBS_meq_top     = $(FAST_LIBS) $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster_fast.lib
VIEW_LEFS_meq_cluster = $(SYNTH_LEFS)
VIEW_LEFS_meq_top     = $(SYNTH_LEFS) $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef

.PHONY: FORCE
FORCE:

# =============================================================================
# Grade
# =============================================================================

.PHONY: grade
grade: $(GRADE_DIR)/grade.sdc

$(BUILD)/flow/stamps/grade.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/flow/grade.py --value "$(FLOW_HOME)"

$(GRADE_DIR)/grade.sdc: $(BUILD)/flow/stamps/grade.stamp
	$(PYTHON) $(ROOT)/flow/grade.py --out $(GRADE_DIR)

# =============================================================================
# Levels
# =============================================================================

define level_rules
L_$(1)       := $(LEVELS_DIR)/$(1)
STAMPS_$(1)  := $(LEVELS_DIR)/$(1)/stamps
RESULTS_$(1) := $(call results,$(1))
SETTINGS_$(1) := $(ROOT)/flow/common.mk $(ROOT)/flow/$(1)/config.mk $(ROOT)/tools/tools.mk
FLOORPLAN_HOOKS_$(1) := $$(SETTINGS_$(1)) $(ROOT)/flow/size.py $(ROOT)/flow/$(1)/pdn.tcl \
                $(addprefix $(ROOT)/flow/scripts/,pins.tcl macros.tcl tapcell.tcl floorplan_post.tcl scan.tcl write_def.tcl)
PLACE_HOOKS_$(1) := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,place_stitch.tcl scan.tcl resize_post.tcl)
CTS_HOOKS_$(1)   := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,cts_pre.tcl cts_post.tcl clock.tcl)
GRT_HOOKS_$(1)   := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,grt_pre.tcl grt_post.tcl clock.tcl)
FINAL_HOOKS_$(1) := $$(SETTINGS_$(1)) $(ROOT)/flow/scripts/final_pre.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
synth-$(1):     $$(L_$(1))/synth/$(1).v
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
place-$(1):     $$(L_$(1))/reports/place.done
cts-$(1):       $$(L_$(1))/reports/cts.done
grt-$(1):       $$(RESULTS_$(1))/5_1_grt.odb
route-$(1):     $$(RESULTS_$(1))/5_route.odb
final-$(1):     $$(L_$(1))/reports/final.done

# Synthesis
$$(STAMPS_$(1))/synth.stamp: FORCE $(GRADE_DIR)/grade.sdc
	@$(STAMP) $$@ $$(RTL_$(1)) $$(call FLOW_SDC_FILES,$(1)) $(GRADE_DIR)/grade.sdc \
	    $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
	    --value "$$(SYNTH_DONT_USE) $$(SYNTH_LEAK_PRICE) $$(BLACKBOX_$(1))"

$$(L_$(1))/synth/$(1).v: $$(STAMPS_$(1))/synth.stamp
	$$(call run_synthesis,$(1),$$(L_$(1))/synth,$(ROOT)/constraints/$(1)_func.sdc,$$(RTL_$(1)),$$(BLACKBOX_$(1)))
	$(PYTHON) $(ROOT)/flow/cell_count.py $$(L_$(1))/synth/cells.txt > $$(L_$(1))/synth/summary.txt
	cat $$(L_$(1))/synth/summary.txt

# Floorplan: size, netlist into the stock flow, floorplan stages, DEF
$$(STAMPS_$(1))/floorplan.stamp: FORCE $$(L_$(1))/synth/$(1).v $(FLOORPLAN_EXTRA_$(1))
	@$(STAMP) $$@ $$(L_$(1))/synth/$(1).v $$(call FLOW_SDC_FILES,$(1)) $$(FLOORPLAN_HOOKS_$(1)) $(FLOORPLAN_EXTRA_$(1)) \
	    --value "$$(FLOW_DONT_USE) $(THREADS)"

$$(RESULTS_$(1))/2_floorplan.odb: $$(STAMPS_$(1))/floorplan.stamp
	$(PYTHON) $(ROOT)/flow/size.py $(1) --cells $$(L_$(1))/synth/cells.txt \
	    $(SIZE_ARGS_$(1)) --out $$(L_$(1))/floorplan
	mkdir -p $$(RESULTS_$(1))
	cp $$(L_$(1))/synth/$(1).v $$(RESULTS_$(1))/1_2_yosys.v
	echo "source $(ROOT)/constraints/$(1)_func.sdc" > $$(RESULTS_$(1))/1_2_yosys.sdc
	cd $(ROOT) && $$(call orfs,$(1)) do-1_synth do-floorplan
	$$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl,$$(L_$(1))/floorplan/write_def.log, \
	    MEQ_ODB=$$(RESULTS_$(1))/2_floorplan.odb MEQ_DEF=$$(L_$(1))/floorplan/$(1).def)
	touch $$@

# Placement, then DEF and slow-corner timing in each mode
$$(STAMPS_$(1))/place.stamp: FORCE $$(STAMPS_$(1))/floorplan.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/floorplan.stamp $$(PLACE_HOOKS_$(1))

$$(RESULTS_$(1))/3_place.odb: $$(STAMPS_$(1))/place.stamp $$(RESULTS_$(1))/2_floorplan.odb
	cd $(ROOT) && $$(call orfs,$(1)) do-place
	touch $$@

$$(STAMPS_$(1))/report.stamp: FORCE
	@$(STAMP) $$@ $(addprefix $(ROOT)/flow/scripts/,report_place.tcl report_timing.tcl write_def.tcl picture.tcl) \
	    $(ROOT)/scripts/trunk_layers.py $$(call SDC_FILES,$(1))

$$(L_$(1))/reports/place.done: $$(RESULTS_$(1))/3_place.odb $$(STAMPS_$(1))/report.stamp
	mkdir -p $$(L_$(1))/reports $$(L_$(1))/place
	$$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl,$$(L_$(1))/place/write_def.log, \
	    MEQ_ODB=$$(RESULTS_$(1))/3_place.odb MEQ_DEF=$$(L_$(1))/place/$(1).def)
	$$(foreach mode,$(MODES),$$(call run_layout_script,$(ROOT)/flow/scripts/report_place.tcl, \
	    $$(L_$(1))/reports/place_$$(mode).log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=$(1) MEQ_MODE=$$(mode) \
	    MEQ_ODB=$$(RESULTS_$(1))/3_place.odb MEQ_REPORT=$$(L_$(1))/reports/place_$$(mode).txt \
	    MEQ_SLOW_LIBS="$$(SLOW_LIBS_$(1))") && head -1 $$(L_$(1))/reports/place_$$(mode).txt;)
	touch $$@

# Clock tree, then DEF, picture and timing of each mode at both corners
$$(STAMPS_$(1))/cts.stamp: FORCE $$(STAMPS_$(1))/place.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/place.stamp $$(CTS_HOOKS_$(1)) $$(call FLOW_SDC_FILES,$(1))

$$(RESULTS_$(1))/4_cts.odb: $$(STAMPS_$(1))/cts.stamp $$(RESULTS_$(1))/3_place.odb
	cd $(ROOT) && $$(call orfs,$(1)) do-cts
	touch $$@

$$(L_$(1))/reports/cts.done: $$(RESULTS_$(1))/4_cts.odb $$(STAMPS_$(1))/report.stamp
	$$(call stage_views,$(1),cts,4_cts.odb,)
	touch $$@

# Global route
$$(STAMPS_$(1))/grt.stamp: FORCE $$(STAMPS_$(1))/cts.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/cts.stamp $$(GRT_HOOKS_$(1))

$$(RESULTS_$(1))/5_1_grt.odb: $$(STAMPS_$(1))/grt.stamp $$(RESULTS_$(1))/4_cts.odb
	cd $(ROOT) && $$(call orfs,$(1)) do-5_1_grt
	touch $$@

# Gate: detailed routing starts only from a global route that nearly meets
# timing and has no gcell edge short of tracks
$$(STAMPS_$(1))/gate.stamp: FORCE
	@$(STAMP) $$@ $(ROOT)/flow/route_gate.py $(ROOT)/tools/route_overflow.py \
	    --value "$(ROUTE_GATE) $(ROUTE_GATE_WNS_PCT)"

$$(L_$(1))/reports/route_gate.txt: $$(RESULTS_$(1))/5_1_grt.odb $$(STAMPS_$(1))/gate.stamp
	mkdir -p $$(L_$(1))/reports
	overflow=$$$$($$(call route_overflow,$(1))) && \
	$(PYTHON) $(ROOT)/flow/route_gate.py $(1) --overflow $$$$overflow \
	    --figures $$(L_$(1))/reports/asap7/$(1)/base/grt_timing.txt \
	    --limit-pct $(ROUTE_GATE_WNS_PCT) $(if $(filter 0,$(ROUTE_GATE)),--advisory) \
	    --out $$@

# Detailed route, hold repair on the routed layout, and fill
$$(STAMPS_$(1))/route.stamp: FORCE $$(STAMPS_$(1))/grt.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/grt.stamp $(ROOT)/flow/scripts/route_eco.tcl

$$(RESULTS_$(1))/5_route.odb: $$(STAMPS_$(1))/route.stamp $$(RESULTS_$(1))/5_1_grt.odb $$(L_$(1))/reports/route_gate.txt
	cd $(ROOT) && $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Final database, DEF, netlist and parasitics, then the GDS
$$(STAMPS_$(1))/final.stamp: FORCE $$(STAMPS_$(1))/route.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/route.stamp $$(FINAL_HOOKS_$(1))

$$(RESULTS_$(1))/6_final.odb: $$(STAMPS_$(1))/final.stamp $$(RESULTS_$(1))/5_route.odb
	cd $(ROOT) && $$(call orfs,$(1)) do-finish
	touch $$@

$$(RESULTS_$(1))/6_final.gds: $$(RESULTS_$(1))/6_final.odb $(GDS_EXTRA_$(1))
	cd $(ROOT) && $$(call orfs,$(1)) do-gds
	touch $$@

$$(L_$(1))/reports/final.done: $$(RESULTS_$(1))/6_final.gds $$(STAMPS_$(1))/report.stamp
	$$(call stage_views,$(1),final,6_final.odb,$$(RESULTS_$(1))/6_final.spef)
	$(PYTHON) $(ROOT)/scripts/trunk_layers.py $$(L_$(1))/final/$(1).def --layers $(TRUNK_LAYERS_$(1)) \
	    | tee $$(L_$(1))/reports/trunk_layers.txt
	touch $$@
endef

# stage_views: level, stage, database, SPEF (empty: placement estimate)
define stage_views
	mkdir -p $(LEVELS_DIR)/$(1)/reports $(LEVELS_DIR)/$(1)/$(2)
	$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl,$(LEVELS_DIR)/$(1)/$(2)/write_def.log, \
	    MEQ_ODB=$(call results,$(1))/$(3) MEQ_DEF=$(LEVELS_DIR)/$(1)/$(2)/$(1).def)
	QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_$(1))" MEQ_DEF=$(LEVELS_DIR)/$(1)/$(2)/$(1).def \
	    MEQ_IMAGE=$(LEVELS_DIR)/$(1)/$(2)/$(1).png \
	    $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/picture.tcl > $(LEVELS_DIR)/$(1)/$(2)/picture.log 2>&1
	$(foreach corner,slow fast,$(foreach mode,$(MODES), \
	    $(call run_layout_script,$(ROOT)/flow/scripts/report_timing.tcl, \
	    $(LEVELS_DIR)/$(1)/reports/$(2)_$(mode)_$(corner).log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=$(1) MEQ_MODE=$(mode) MEQ_CORNER=$(corner) \
	    MEQ_STAGE=$(2) MEQ_ODB=$(call results,$(1))/$(3) MEQ_SPEF=$(4) \
	    MEQ_REPORT=$(LEVELS_DIR)/$(1)/reports/$(2)_$(mode)_$(corner).txt \
	    MEQ_CORNER_LIBS="$(if $(filter slow,$(corner)),$(SLOW_LIBS_$(1)),$(FAST_LIBS_$(1)))") \
	    && head -1 $(LEVELS_DIR)/$(1)/reports/$(2)_$(mode)_$(corner).txt;))
endef

# Detailed routing waits for global-route slack within this share of the
# period; ROUTE_GATE=0 reports the gate and routes all the same.
ROUTE_GATE         ?= 1
ROUTE_GATE_WNS_PCT ?= 5

TRUNK_LAYERS_meq_cluster := M5 M6
TRUNK_LAYERS_meq_top     := M6 M7

# The top is sized around the partition's abstract and streamed with its GDS.
# Every stage from the floorplan on also reads the partition's timing views,
# and placement is timing-driven. The floorplan's stamp covers the views with
# the LEF, because a new timing view alone must place the top again.
FLOORPLAN_EXTRA_meq_top := $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef \
                           $(addprefix $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster_,slow.lib fast.lib)
SIZE_ARGS_meq_top       := --cluster-lef $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef
GDS_EXTRA_meq_top       := $(call results,meq_cluster)/6_final.gds

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# =============================================================================
# Partition abstract of the routed layout: LEF and one timing view per corner,
# each in its own session; the typical view serves sign-off alone
# =============================================================================

ABSTRACT_DIR    := $(LEVELS_DIR)/meq_cluster/abstract
ABSTRACT_SOURCE := $(call results,meq_cluster)/6_final
ABSTRACT_VIEWS  := $(ABSTRACT_DIR)/meq_cluster.lef \
                   $(addprefix $(ABSTRACT_DIR)/meq_cluster_,slow.lib fast.lib typical.lib)

.PHONY: abstract
abstract: $(ABSTRACT_DIR)/meq_cluster.lef

$(LEVELS_DIR)/meq_cluster/stamps/abstract.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/flow/scripts/abstract.tcl $(call SDC_FILES,meq_cluster) $(GRADE_DIR)/grade.sdc

# abstract_view: corner, Liberty files
define abstract_view
	$(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(ABSTRACT_DIR)/$(1).log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(ABSTRACT_DIR) MEQ_CORNER=$(1) \
	    MEQ_ODB=$(ABSTRACT_SOURCE).odb MEQ_SPEF=$(ABSTRACT_SOURCE).spef MEQ_CORNER_LIBS="$(2)")
endef

# One recipe writes every view. The top's floorplan stamp lists the timing
# views too, so all of them are targets of this rule.
$(ABSTRACT_VIEWS) &: $(call results,meq_cluster)/6_final.odb $(LEVELS_DIR)/meq_cluster/stamps/abstract.stamp
	mkdir -p $(ABSTRACT_DIR)
	$(call abstract_view,slow,$(SYNTH_LIBERTY))
	$(call abstract_view,fast,$(FAST_LIBS))
	$(call abstract_view,typical,$(TYPICAL_LIBS))

# =============================================================================
# DEF of each stage's database with its hash, to compare two builds
# =============================================================================

HASH_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final

.PHONY: def-hashes $(addprefix def-hashes-,$(LEVELS))
def-hashes: $(addprefix def-hashes-,$(LEVELS))

$(addprefix def-hashes-,$(LEVELS)): def-hashes-%:
	rm -rf $(LEVELS_DIR)/$*/hashes
	mkdir -p $(LEVELS_DIR)/$*/hashes
	$(foreach stage,$(HASH_STAGES),$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl, \
	    $(LEVELS_DIR)/$*/hashes/$(stage).log, \
	    MEQ_ODB=$(call results,$*)/$(stage).odb MEQ_DEF=$(LEVELS_DIR)/$*/hashes/$(stage).def);)
	cd $(LEVELS_DIR)/$*/hashes && sha256sum $(addsuffix .def,$(HASH_STAGES)) | tee hashes.txt

# =============================================================================
# Whole flow and views
# =============================================================================

.PHONY: flow views clean-flow
flow: place-meq_cluster cts-meq_cluster final-meq_cluster abstract place-meq_top cts-meq_top final-meq_top

views: flow
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_$(level))" \
	    MEQ_DEF=$(LEVELS_DIR)/$(level)/place/$(level).def MEQ_IMAGE=$(LEVELS_DIR)/$(level)/place/$(level).png \
	    $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/picture.tcl > $(LEVELS_DIR)/$(level)/place/picture.log 2>&1;)
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level))

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level)) $(BUILD)/flow/stamps

# =============================================================================
# Flat timing across the hierarchy: the top's routed netlist with the
# partition's in every instance, one mode and corner a session; and the
# targets sign-off does not judge
# =============================================================================

HIERARCHY_DIR  ?= $(BUILD)/hierarchy
FLAT_TOP       := meq_top
FLAT_PARTITION := $(BLACKBOX_meq_top)
FLAT_MODES     ?= $(MODES)
FLAT_CORNERS   ?= slow fast
# Cells and SRAM macros of each corner; never the partition's abstract view
FLAT_LIBS_slow  = $(SYNTH_LIBERTY)
FLAT_LIBS_fast  = $(FAST_LIBS)

.PHONY: flat-timing hierarchy-check targets-check

# Reads the routed layouts and never builds them; four threads unless THREADS
# is given on the command line.
flat-timing: THREADS = 4
flat-timing:
	mkdir -p $(HIERARCHY_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	    $(call run_layout_script,$(ROOT)/flow/scripts/flat_timing.tcl,$(HIERARCHY_DIR)/flat_$(mode)_$(corner).log, \
	    MEQ_ROOT=$(ROOT) MEQ_TOP=$(FLAT_TOP) MEQ_PARTITION=$(FLAT_PARTITION) \
	    MEQ_MODE=$(mode) MEQ_CORNER=$(corner) MEQ_CORNER_LIBS="$(FLAT_LIBS_$(corner))" \
	    MEQ_TOP_NETLIST=$(call results,$(FLAT_TOP))/6_final.v MEQ_TOP_SPEF=$(call results,$(FLAT_TOP))/6_final.spef \
	    MEQ_PARTITION_NETLIST=$(call results,$(FLAT_PARTITION))/6_final.v \
	    MEQ_PARTITION_SPEF=$(call results,$(FLAT_PARTITION))/6_final.spef \
	    MEQ_REPORT=$(HIERARCHY_DIR)/flat_$(mode)_$(corner).txt \
	    MEQ_ARRIVALS=$(HIERARCHY_DIR)/flat_$(mode)_$(corner).arrivals.txt) \
	    && head -1 $(HIERARCHY_DIR)/flat_$(mode)_$(corner).txt;))

hierarchy-check:
	$(PYTHON) $(ROOT)/scripts/check_hierarchy.py --pending $(ROOT)/signoff/pending $(HIERARCHY_DIR)

targets-check:
	$(PYTHON) $(ROOT)/scripts/check_targets.py --grade $(GRADE_DIR) $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level))

# =============================================================================
# Hand-off views of the routed levels: GDS, LEF, Liberty for each corner,
# netlist, SPEF and SDC; the top's abstract is written like the partition's
# =============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff
handoff:
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF_DIR)/$(level) && \
	    cp $(call results,$(level))/6_1_merged.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
	    cp $(call results,$(level))/6_final.v $(HANDOFF_DIR)/$(level)/$(level).v && \
	    cp $(call results,$(level))/6_final.spef $(HANDOFF_DIR)/$(level)/$(level).spef && \
	    cp $(call results,$(level))/6_final.sdc $(HANDOFF_DIR)/$(level)/$(level).sdc;)
	cp $(ABSTRACT_DIR)/meq_cluster.lef $(addprefix $(ABSTRACT_DIR)/meq_cluster_,slow.lib fast.lib typical.lib) \
	    $(HANDOFF_DIR)/meq_cluster/
	$(foreach corner,slow fast typical, \
	    $(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(HANDOFF_DIR)/meq_top/$(corner).log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(HANDOFF_DIR)/meq_top MEQ_CORNER=$(corner) \
	    MEQ_LEVEL=meq_top MEQ_ODB=$(call results,meq_top)/6_final.odb MEQ_SPEF=$(call results,meq_top)/6_final.spef \
	    MEQ_CORNER_LIBS="$(HANDOFF_LIBS_$(corner))");)
	ls -l $(HANDOFF_DIR)/meq_cluster $(HANDOFF_DIR)/meq_top

HANDOFF_LIBS_slow    = $(SLOW_LIBS_meq_top)
HANDOFF_LIBS_fast    = $(FAST_LIBS_meq_top)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS) $(ABSTRACT_DIR)/meq_cluster_typical.lib

# =============================================================================
# Landing checks and sign-off
# =============================================================================

.PHONY: check signoff
check:
	THREADS=$(THREADS) bash $(ROOT)/scripts/check.sh

# Every step runs, and the target fails at the end if any of them failed.
signoff: flow grade
	cd $(ROOT) && status=0; \
	signoff run signoff/meq_cluster.toml --out $(BUILD)/signoff/meq_cluster || status=1; \
	signoff run signoff/meq_top.toml --out $(BUILD)/signoff/meq_top || status=1; \
	$(MAKE) --no-print-directory -k flat-timing hierarchy-check targets-check reset-sim scan-sim \
	    THREADS=$(THREADS) ROUTE_GATE=$(ROUTE_GATE) || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_slack.py --pending $(ROOT)/signoff/pending \
	    $(LEVELS_DIR)/meq_cluster $(LEVELS_DIR)/meq_top || status=1; \
	exit $$status
