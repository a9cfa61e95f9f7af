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
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
BUILD      ?= $(ROOT)/build
GRADE_DIR  ?= $(BUILD)/flow/grade/asap7
LEVELS_DIR ?= $(BUILD)
STAMP      := $(PYTHON) $(ROOT)/flow/stamp.py
LEVELS     := meq_cluster meq_top
MODES      := func shift capture

# =============================================================================
# Sources
# =============================================================================

# rtl/ and tb/ stand as frozen for release 1.0, and patches/ holds the
# release's changes to them. Every build and check reads the patched copy.
SOURCE_DIR        := $(BUILD)/source
SOURCE_PATCHES    := $(ROOT)/patches/rtl.patch $(ROOT)/patches/bench.patch
SOURCE_INPUTS      = $(shell cd $(ROOT) && git ls-files rtl tb 2>/dev/null || find rtl tb -type f)
source_files       = $(patsubst $(ROOT)/%,$(SOURCE_DIR)/%,$(sort $(wildcard $(ROOT)/$(1))))

RTL_COMMON        := $(SOURCE_DIR)/rtl/common/meq_pkg.sv \
                     $(filter-out %/meq_pkg.sv,$(call source_files,rtl/common/*.sv))
RTL_meq_cluster   ?= $(RTL_COMMON) $(call source_files,rtl/cluster/*.sv)
RTL_meq_top       ?= $(RTL_COMMON) $(call source_files,rtl/top/*.sv) $(SOURCE_DIR)/rtl/cluster/meq_cluster.sv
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
# Release sources
# =============================================================================

.PHONY: source
source: $(SOURCE_DIR)/source.done

$(BUILD)/stamps/source.stamp: FORCE
	@$(STAMP) $@ $(SOURCE_PATCHES) $(addprefix $(ROOT)/,$(SOURCE_INPUTS)) $(ROOT)/scripts/source.sh

$(SOURCE_DIR)/source.done: $(BUILD)/stamps/source.stamp
	$(ROOT)/scripts/source.sh $(SOURCE_DIR)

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
PLACE_HOOKS_$(1) := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,place_stitch.tcl scan.tcl resize_post.tcl) \
                    $$(PLACE_HOOKS_EXTRA_$(1))
CTS_HOOKS_$(1)   := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,cts_pre.tcl cts_post.tcl clock.tcl) \
                    $$(CTS_HOOKS_EXTRA_$(1))
GRT_HOOKS_$(1)   := $$(SETTINGS_$(1)) $(addprefix $(ROOT)/flow/scripts/,grt_pre.tcl grt_post.tcl clock.tcl)
FINAL_HOOKS_$(1) := $$(SETTINGS_$(1)) $(ROOT)/flow/scripts/final_pre.tcl $(ROOT)/flow/scripts/extract_def.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
synth-$(1):     $$(L_$(1))/synth/$(1).v
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
place-$(1):     $$(L_$(1))/reports/place.done
cts-$(1):       $$(L_$(1))/reports/cts.done
grt-$(1):       $$(RESULTS_$(1))/5_1_grt.odb
route-$(1):     $$(RESULTS_$(1))/5_route.odb
final-$(1):     $$(L_$(1))/reports/final.done

# Synthesis
$$(STAMPS_$(1))/synth.stamp: FORCE $(GRADE_DIR)/grade.sdc $(SOURCE_DIR)/source.done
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
	@$(STAMP) $$@ $$(STAMPS_$(1))/grt.stamp $(ROOT)/flow/scripts/route_eco.tcl $(ROOT)/flow/scripts/route_budgets.tcl \
	    $(ROOT)/flow/scripts/extract_def.tcl $$(ROUTE_HOOKS_EXTRA_$(1))

$$(RESULTS_$(1))/5_route.odb: $$(STAMPS_$(1))/route.stamp $$(RESULTS_$(1))/5_1_grt.odb $$(L_$(1))/reports/route_gate.txt
	cd $(ROOT) && $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Final database, DEF, netlist and parasitics, then the GDS
$$(STAMPS_$(1))/final.stamp: FORCE $$(STAMPS_$(1))/route.stamp
	@$(STAMP) $$@ $$(STAMPS_$(1))/route.stamp $$(FINAL_HOOKS_$(1)) --value "$(SUPPLY_PIN_LENGTH_$(1))"

$$(RESULTS_$(1))/6_final.odb: $$(STAMPS_$(1))/final.stamp $$(RESULTS_$(1))/5_route.odb
	cd $(ROOT) && $$(call orfs,$(1)) do-finish $(if $(SUPPLY_PIN_LENGTH_$(1)),MEQ_SUPPLY_PIN_LENGTH=$(SUPPLY_PIN_LENGTH_$(1)))
	$$(call final_parasitics,$(1))
	touch $$@

$$(RESULTS_$(1))/6_final.gds: $$(RESULTS_$(1))/6_final.odb $(GDS_EXTRA_$(1)) $(ROOT)/flow/scripts/merge_gds.py
	cd $(ROOT) && $$(call orfs,$(1)) do-gds
	$(if $(GDS_EXTRA_$(1)),$(KLAYOUT_PYTHON) $(ROOT)/flow/scripts/merge_gds.py $$(RESULTS_$(1))/6_1_merged.gds \
	    $(GDS_EXTRA_$(1)) --block $(BLACKBOX_$(1)) --output $$(RESULTS_$(1))/6_1_merged.gds && \
	    cp $$(RESULTS_$(1))/6_1_merged.gds $$@)
	touch $$@

# The stream-out writes the merged GDS first and copies it to 6_final.gds.
$$(RESULTS_$(1))/6_1_merged.gds: $$(RESULTS_$(1))/6_final.gds ;

$$(L_$(1))/reports/final.done: $$(RESULTS_$(1))/6_final.gds $$(STAMPS_$(1))/report.stamp
	$$(call stage_views,$(1),final,6_final.odb,$$(RESULTS_$(1))/6_final.spef)
	$(PYTHON) $(ROOT)/scripts/trunk_layers.py $$(L_$(1))/final/$(1).def --layers $(TRUNK_LAYERS_$(1)) \
	    | tee $$(L_$(1))/reports/trunk_layers.txt
	touch $$@
endef

# final_parasitics: level
# The final parasitics, which the views, the hand-off, flat timing and the
# reports read, come from OpenROAD's extraction of the final DEF, as sign-off
# extracts it, in place of the router's own: that one reads long straight
# wires faster (a top path +2.3 ps against -3.2 ps in sign-off).
define final_parasitics
	$(call run_layout_script,$(ROOT)/flow/scripts/write_def.tcl,$(call results,$(1))/6_final_def.log, \
	    MEQ_ODB=$(call results,$(1))/6_final.odb MEQ_DEF=$(call results,$(1))/6_final.def)
	rm -f $(call results,$(1))/6_final.spef
	cd $(ROOT) && MEQ_LEFS="$(VIEW_LEFS_$(1))" MEQ_DEF=$(call results,$(1))/6_final.def \
	    MEQ_RC=$(GRADE_DIR)/setRC.tcl MEQ_RULES=$(GRADE_DIR)/rcx_patterns.rules \
	    MEQ_SPEF=$(call results,$(1))/6_final.spef \
	    openroad -threads $(THREADS) -exit $(ROOT)/flow/scripts/extract_def.tcl \
	    > $(call results,$(1))/6_final_extract.log 2>&1 || { tail -5 $(call results,$(1))/6_final_extract.log; exit 1; }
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

# The partition's supply pins are cut into pieces of its M6 strap pitch in
# the final stage (flow/scripts/final_pre.tcl).
SUPPLY_PIN_LENGTH_meq_cluster := 5.4

TRUNK_LAYERS_meq_cluster := M5 M6
TRUNK_LAYERS_meq_top     := M6 M7

# The top is sized around the partition's abstract and streamed with its GDS.
# Every stage from the floorplan on also reads the partition's timing views,
# and placement is timing-driven. The floorplan's stamp covers the views with
# the LEF, because a new timing view alone must place the top again.
FLOORPLAN_EXTRA_meq_top := $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef \
                           $(addprefix $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster_,slow.lib fast.lib)
SIZE_ARGS_meq_top       := --cluster-lef $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef
GDS_EXTRA_meq_top       := $(call results,meq_cluster)/6_1_merged.gds

# The top's own hook after the placed resize, with its reset-gated output line
PLACE_HOOKS_EXTRA_meq_top := $(ROOT)/flow/meq_top/resize_post.tcl
# The top's own hook after the tree, with its partition feed and register delay
CTS_HOOKS_EXTRA_meq_top := $(addprefix $(ROOT)/flow/meq_top/,cts_post.tcl clock_feed.tcl)
# and its own hook after detailed routing
ROUTE_HOOKS_EXTRA_meq_top := $(ROOT)/flow/meq_top/route_eco.tcl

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

# The README's opening picture, small, from the routed top's full picture
.PHONY: readme-picture
readme-picture:
	cp $(LEVELS_DIR)/meq_top/final/meq_top.png $(ROOT)/doc/images/meq_top.png
	cp $(LEVELS_DIR)/meq_cluster/final/meq_cluster.png $(ROOT)/doc/images/meq_cluster.png
	convert $(ROOT)/doc/images/meq_top.png -resize 400x -colors 128 \
	    -set comment "Generated by make readme-picture from doc/images/meq_top.png" \
	    $(ROOT)/doc/images/meq_top_small.png

# Unit pictures of both routed levels, supply nets hidden. The top is drawn at
# twice the size and reduced, because at the final size its rows are thinner
# than a pixel and the GUI leaves out every cell that is not highlighted.
PICTURES_DIR       ?= $(BUILD)/pictures
UNIT_PICTURE_SIZE  := 1500
UNIT_DRAWN_meq_cluster := 1500
UNIT_DRAWN_meq_top     := 3000

# Reads the routed layouts and never builds them; four threads unless THREADS
# is given on the command line.
.PHONY: unit-pictures
unit-pictures: THREADS = 4
unit-pictures:
	mkdir -p $(PICTURES_DIR)
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_$(level))" \
	    MEQ_DEF=$(LEVELS_DIR)/$(level)/final/$(level).def MEQ_IMAGE=$(PICTURES_DIR)/$(level).png \
	    MEQ_LABELS=$(PICTURES_DIR)/$(level)_labels.txt MEQ_IMAGE_SIZE=$(UNIT_DRAWN_$(level)) \
	    $(PICTURE_TOOL) -gui -threads $(THREADS) -exit $(ROOT)/flow/scripts/picture_units.tcl \
	    > $(PICTURES_DIR)/$(level).log 2>&1 < /dev/null || { tail -20 $(PICTURES_DIR)/$(level).log; exit 1; }; \
	    $(PYTHON) $(ROOT)/scripts/label_picture.py $(PICTURES_DIR)/$(level).png $(PICTURES_DIR)/$(level)_labels.txt \
	    --level $(level) --size $(UNIT_PICTURE_SIZE) --out $(ROOT)/doc/images/$(level)_units.png \
	    --comment "Generated by make unit-pictures from build/$(level)/final/$(level).def" || exit 1;)

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level)) $(BUILD)/flow/stamps

# =============================================================================
# Routed levels as the checks and hand-off below read them: database,
# netlist and parasitics by one prefix, the GDS, and the level's folder.
# =============================================================================

FINAL_meq_cluster     := $(call results,meq_cluster)/6_final
FINAL_meq_top         ?= $(call results,meq_top)/6_final
GDS_meq_cluster       := $(call results,meq_cluster)/6_1_merged.gds
GDS_meq_top           ?= $(call results,meq_top)/6_1_merged.gds
LEVEL_DIR_meq_cluster := $(LEVELS_DIR)/meq_cluster
LEVEL_DIR_meq_top     ?= $(LEVELS_DIR)/meq_top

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
	    MEQ_TOP_NETLIST=$(FINAL_$(FLAT_TOP)).v MEQ_TOP_SPEF=$(FINAL_$(FLAT_TOP)).spef \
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
# Slew of the routed levels against the constraints' limits
# =============================================================================

# Each level's final DEF is extracted once more by OpenROAD with the kit's
# rules and cut resistances, whose long straight wires read slower than the
# router's own extraction, and timed in every mode at each corner. The
# target fails at the end if any of them fails.
SLEW_DIR               = $(BUILD)/slew
SLEW_CORNERS          := slow typical fast
SLEW_LEFS_meq_cluster  = $(SYNTH_LEFS)
SLEW_LEFS_meq_top      = $(VIEW_LEFS_meq_top)
SLEW_LIBS_meq_cluster_slow    = $(SLOW_LIBS_meq_cluster)
SLEW_LIBS_meq_cluster_typical = $(TYPICAL_LIBS)
SLEW_LIBS_meq_cluster_fast    = $(FAST_LIBS_meq_cluster)
SLEW_LIBS_meq_top_slow        = $(SLOW_LIBS_meq_top)
SLEW_LIBS_meq_top_typical     = $(TYPICAL_LIBS) $(ABSTRACT_DIR)/meq_cluster_typical.lib
SLEW_LIBS_meq_top_fast        = $(FAST_LIBS_meq_top)

# slew_extract: level
slew_extract = cd $(ROOT) && MEQ_LEFS="$(SLEW_LEFS_$(1))" MEQ_DEF=$(LEVEL_DIR_$(1))/final/$(1).def \
    MEQ_RC=$(GRADE_DIR)/setRC.tcl MEQ_RULES=$(GRADE_DIR)/rcx_patterns.rules MEQ_SPEF=$(SLEW_DIR)/$(1).spef \
    openroad -threads $(THREADS) -exit $(ROOT)/flow/scripts/extract_def.tcl > $(SLEW_DIR)/$(1)_extract.log 2>&1 \
    || tail -5 $(SLEW_DIR)/$(1)_extract.log

# slew_time: level, mode, corner
slew_time = cd $(ROOT) && $(HANDOFF_GRADE) MEQ_ROOT=$(ROOT) MEQ_LEVEL=$(1) MEQ_MODE=$(2) MEQ_CORNER=$(3) \
    MEQ_ODB=$(FINAL_$(1)).odb MEQ_SPEF=$(SLEW_DIR)/$(1).spef \
    MEQ_OUT=$(SLEW_DIR)/$(1)_$(2)_$(3).txt MEQ_CORNER_LIBS="$(SLEW_LIBS_$(1)_$(3))" \
    $(PLACE_ROUTE_TOOL) -threads 4 -exit $(ROOT)/flow/scripts/slew_check.tcl > $(SLEW_DIR)/$(1)_$(2)_$(3).log 2>&1

# slew_level: level; extraction, then the corners side by side
define slew_level
	@echo "slew-check: $(1)"
	@$(call slew_extract,$(1))
	@$(foreach corner,$(SLEW_CORNERS),($(foreach mode,$(MODES),$(call slew_time,$(1),$(mode),$(corner));)) & ) wait

endef

# A run that writes no verdict fails.
.PHONY: slew-check
slew-check:
	rm -rf $(SLEW_DIR)
	mkdir -p $(SLEW_DIR)
	$(foreach level,$(LEVELS),$(call slew_level,$(level)))
	@status=0; for result in $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(SLEW_CORNERS), \
	    $(SLEW_DIR)/$(level)_$(mode)_$(corner)))); do \
	    if [ -f $$result.txt ]; then head -1 $$result.txt; else echo "FAIL $$result: no verdict"; tail -3 $$result.log; fi; \
	    head -1 $$result.txt 2>/dev/null | grep -q "^PASS" || status=1; \
	done; exit $$status

# =============================================================================
# Hand-off views of the routed levels, in an emptied folder: GDS, LEF,
# Liberty for each corner, netlist, SPEF and the SDC of each mode, with a
# manifest; the top's abstract is written like the partition's
# =============================================================================

HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_LOGS   = $(HANDOFF_DIR)/logs
RELEASE_RUN   ?=
# The constraints find the grade here rather than in the checkout's own build.
HANDOFF_GRADE  = MEQ_GRADE_SDC=$(GRADE_DIR)/grade.sdc

HANDOFF_LIBS_slow    = $(SLOW_LIBS_meq_top)
HANDOFF_LIBS_fast    = $(FAST_LIBS_meq_top)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS) $(ABSTRACT_DIR)/meq_cluster_typical.lib

# handoff_manifest: every file of the hand-off with its hash, run and commit;
# the reports' targets leave it as it was when no release is named.
define handoff_manifest
	$(if $(RELEASE_RUN),$(PYTHON) $(ROOT)/scripts/handoff_manifest.py $(HANDOFF_DIR) --run "$(RELEASE_RUN)", \
	    @echo "manifest not written again: no RELEASE_RUN")
endef

# fresh: file, sources; fails when the file is missing or older than a source
define fresh
	$(foreach source,$(2),test $(1) -nt $(source) || { echo "$(1) is missing or older than $(source)"; exit 2; };)
endef

.PHONY: handoff
handoff:
	@test -n "$(RELEASE_RUN)" || { echo "name the release with RELEASE_RUN=NAME"; exit 2; }
	$(call fresh,$(ABSTRACT_DIR)/meq_cluster.lef,$(call results,meq_cluster)/6_final.odb)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,$(LEVELS))
	$(foreach level,$(LEVELS), \
	    cp $(GDS_$(level)) $(HANDOFF_DIR)/$(level)/$(level).gds && \
	    cp $(FINAL_$(level)).v $(HANDOFF_DIR)/$(level)/$(level).v && \
	    cp $(FINAL_$(level)).spef $(HANDOFF_DIR)/$(level)/$(level).spef;)
	cp $(ABSTRACT_DIR)/meq_cluster.lef $(addprefix $(ABSTRACT_DIR)/meq_cluster_,slow.lib fast.lib typical.lib) \
	    $(HANDOFF_DIR)/meq_cluster/
	$(foreach corner,slow fast typical, \
	    $(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(HANDOFF_LOGS)/meq_top_$(corner)_view.log, \
	    $(HANDOFF_GRADE) MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(HANDOFF_DIR)/meq_top \
	    MEQ_CORNER=$(corner) MEQ_LEVEL=meq_top MEQ_ODB=$(FINAL_meq_top).odb \
	    MEQ_SPEF=$(FINAL_meq_top).spef MEQ_CORNER_LIBS="$(HANDOFF_LIBS_$(corner))");)
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES), \
	    $(call run_layout_script,$(ROOT)/flow/scripts/write_mode_sdc.tcl,$(HANDOFF_LOGS)/$(level)_$(mode)_sdc.log, \
	    $(HANDOFF_GRADE) MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=$(level) MEQ_MODE=$(mode) \
	    MEQ_ODB=$(FINAL_$(level)).odb MEQ_SPEF=$(FINAL_$(level)).spef \
	    MEQ_OUT=$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc MEQ_CORNER_LIBS="$(SLOW_LIBS_$(level))");))
	$(PYTHON) $(ROOT)/scripts/check_handoff_gds.py $(HANDOFF_DIR)/meq_top/meq_top.gds --block $(BLACKBOX_meq_top)
	$(handoff_manifest)

# =============================================================================
# Release reports: derated setup and hold of each level, mode and corner,
# flat timing across the levels, and the clock trunk by layer
# =============================================================================

RELEASE_DIR = $(HANDOFF_DIR)/reports
RELEASE_LIBS_slow     = $(SLOW_LIBS_$(1))
RELEASE_LIBS_fast     = $(FAST_LIBS_$(1))
RELEASE_LIBERTY_slow  = SS cells, SRAM macros from their single view
RELEASE_LIBERTY_fast  = FF cells, SRAM macros from their single view
RELEASE_PARTITION_VIEW_meq_top = , partition view meq_cluster_$(1).lib

# release_timing: level, mode, corner
define release_timing
	$(call run_layout_script,$(ROOT)/flow/scripts/release_timing.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_timing.log, \
	    $(HANDOFF_GRADE) MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=$(1) MEQ_MODE=$(2) MEQ_CORNER=$(3) \
	    MEQ_ODB=$(FINAL_$(1)).odb MEQ_SPEF=$(FINAL_$(1)).spef \
	    MEQ_OUT=$(HANDOFF_LOGS) MEQ_CORNER_LIBS="$(call RELEASE_LIBS_$(3),$(1))")
	$(foreach check,setup hold,$(PYTHON) $(ROOT)/scripts/release_report.py $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_$(check).body \
	    --title "$(1) $(2) $(3): $(check), derated" --grade $(GRADE_DIR)/grade.sdc \
	    --constraints $(ROOT)/constraints/$(1)_$(2).sdc --parasitics $(FINAL_$(1)).spef \
	    --liberty "$(RELEASE_LIBERTY_$(3))$(call RELEASE_PARTITION_VIEW_$(1),$(3))" \
	    --out $(RELEASE_DIR)/$(1)_$(2)_$(3)_$(check).txt;)
endef

# release_flat: mode, corner; the report of make flat-timing with its header
define release_flat
	$(call fresh,$(HIERARCHY_DIR)/flat_$(1)_$(2).txt,$(foreach level,$(LEVELS),$(FINAL_$(level)).spef))
	$(PYTHON) $(ROOT)/scripts/release_report.py $(HIERARCHY_DIR)/flat_$(1)_$(2).txt \
	    --title "meq_top with four partition netlists, $(1) $(2): setup and hold, derated" --grade $(GRADE_DIR)/grade.sdc \
	    --constraints $(ROOT)/constraints/meq_top_$(1).sdc $(ROOT)/constraints/meq_top_flat.sdc \
	    --parasitics meq_top=$(FINAL_meq_top).spef \
	    "u_cluster_0 to 3=$(call results,meq_cluster)/6_final.spef" \
	    --liberty "$(RELEASE_LIBERTY_$(2)), partitions from their netlists" \
	    --out $(RELEASE_DIR)/flat_$(1)_$(2).txt;
endef

.PHONY: release-reports
release-reports:
	mkdir -p $(RELEASE_DIR) $(HANDOFF_LOGS)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(foreach mode,$(MODES), \
	    $(call release_timing,$(level),$(mode),$(corner)))))
	$(foreach corner,slow fast,$(foreach mode,$(MODES),$(call release_flat,$(mode),$(corner))))
	$(foreach level,$(LEVELS), \
	    $(call fresh,$(LEVEL_DIR_$(level))/reports/trunk_layers.txt,$(LEVEL_DIR_$(level))/final/$(level).def) \
	    cp $(LEVEL_DIR_$(level))/reports/trunk_layers.txt $(RELEASE_DIR)/$(level)_trunk_layers.txt && \
	    grep "^PASS trunk on $(firstword $(TRUNK_LAYERS_$(level)))-$(lastword $(TRUNK_LAYERS_$(level))): " \
	        $(RELEASE_DIR)/$(level)_trunk_layers.txt;)
	$(handoff_manifest)

# =============================================================================
# Each level's timing view at its ports against its routed layout, at SS and
# FF; the view is judged with the grade's cell derates, as the chip times it
# =============================================================================

PORT_LIBS_meq_cluster_slow = $(SYNTH_LIBERTY)
PORT_LIBS_meq_cluster_fast = $(FAST_LIBS)
PORT_LIBS_meq_top_slow     = $(HANDOFF_LIBS_slow)
PORT_LIBS_meq_top_fast     = $(HANDOFF_LIBS_fast)

# port_figures: level, corner; the layout, the view with the grade's derates,
# and the view alone
define port_figures
	$(call run_layout_script,$(ROOT)/flow/scripts/port_timing.tcl,$(HANDOFF_LOGS)/$(1)_ports_layout_$(2).log, \
	    $(HANDOFF_GRADE) MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_LEVEL=$(1) MEQ_PORT_SOURCE=layout \
	    MEQ_CORNER=$(2) MEQ_ODB=$(FINAL_$(1)).odb MEQ_SPEF=$(FINAL_$(1)).spef \
	    MEQ_OUT=$(HANDOFF_LOGS)/$(1)_ports_layout_$(2).txt MEQ_CORNER_LIBS="$(PORT_LIBS_$(1)_$(2))");
	$(call run_layout_script,$(ROOT)/flow/scripts/port_timing.tcl,$(HANDOFF_LOGS)/$(1)_ports_view_$(2).log, \
	    MEQ_ROOT=$(ROOT) MEQ_LEVEL=$(1) MEQ_PORT_SOURCE=view MEQ_CORNER=$(2) MEQ_VIEW_GRADE=$(GRADE_DIR)/grade.sdc \
	    MEQ_VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib MEQ_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	    MEQ_OUT=$(HANDOFF_LOGS)/$(1)_ports_view_$(2).txt);
	$(call run_layout_script,$(ROOT)/flow/scripts/port_timing.tcl,$(HANDOFF_LOGS)/$(1)_ports_view_alone_$(2).log, \
	    MEQ_ROOT=$(ROOT) MEQ_LEVEL=$(1) MEQ_PORT_SOURCE=view MEQ_CORNER=$(2) \
	    MEQ_VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib MEQ_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	    MEQ_OUT=$(HANDOFF_LOGS)/$(1)_ports_view_alone_$(2).txt);
endef

# port_compare: level; appends its status to the shell's status
define port_compare
	$(PYTHON) $(ROOT)/scripts/port_comparison.py --level $(1) --pending $(ROOT)/signoff/pending \
	    $(foreach corner,slow fast,--pair $(corner) $(HANDOFF_LOGS)/$(1)_ports_view_$(corner).txt \
	        $(HANDOFF_LOGS)/$(1)_ports_layout_$(corner).txt) \
	    $(foreach corner,slow fast,--shown "$(corner), view alone" $(HANDOFF_LOGS)/$(1)_ports_view_alone_$(corner).txt \
	        $(HANDOFF_LOGS)/$(1)_ports_layout_$(corner).txt) \
	    --out $(RELEASE_DIR)/$(1)_port_comparison.txt || status=$$?;
endef

.PHONY: port-comparison
port-comparison:
	mkdir -p $(RELEASE_DIR) $(HANDOFF_LOGS)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(call port_figures,$(level),$(corner))))
	status=0; $(foreach level,$(LEVELS),$(call port_compare,$(level))) \
	$(if $(RELEASE_RUN),$(PYTHON) $(ROOT)/scripts/handoff_manifest.py $(HANDOFF_DIR) --run "$(RELEASE_RUN)" \
	    || status=2;) exit $$status

# =============================================================================
# Landing checks and sign-off
# =============================================================================

.PHONY: check signoff
check:
	THREADS=$(THREADS) bash $(ROOT)/scripts/check.sh

# Every step runs, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS=--release runs the levels under the release bars, where
# nothing may stand open. With RELEASE_RUN=NAME the hand-off, its reports and
# the port comparison of both views follow.
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS ?= meq_cluster meq_top
signoff: flow grade
	cd $(ROOT) && status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run signoff/$(config).toml --out $(BUILD)/signoff/$(config) \
	    $(SIGNOFF_FLAGS) || status=1;) \
	$(MAKE) --no-print-directory -k def-hashes flat-timing hierarchy-check targets-check slew-check reset-sim scan-sim \
	    equivalence THREADS=$(THREADS) ROUTE_GATE=$(ROUTE_GATE) || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_slack.py --pending $(ROOT)/signoff/pending \
	    $(LEVELS_DIR)/meq_cluster $(LEVELS_DIR)/meq_top || status=1; \
	$(if $(RELEASE_RUN),$(MAKE) --no-print-directory -k handoff release-reports port-comparison \
	    THREADS=$(THREADS) ROUTE_GATE=$(ROUTE_GATE) RELEASE_RUN="$(RELEASE_RUN)" || status=1;) \
	exit $$status
