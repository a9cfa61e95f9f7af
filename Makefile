# -----------------------------------------------------------------------------
# Makefile  Mayhaw-MEQ build from RTL to placed layouts
# -----------------------------------------------------------------------------

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equivalence.mk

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

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1):     $$(L_$(1))/synth/$(1).v
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb
place-$(1):     $$(L_$(1))/reports/place.done

# Synthesis
$$(STAMPS_$(1))/synth.stamp: FORCE $(GRADE_DIR)/grade.sdc
	@$(STAMP) $$@ $$(RTL_$(1)) $$(call SDC_FILES,$(1)) $(GRADE_DIR)/grade.sdc \
	    $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
	    --value "$$(SYNTH_DONT_USE) $$(SYNTH_LEAK_PRICE) $$(BLACKBOX_$(1))"

$$(L_$(1))/synth/$(1).v: $$(STAMPS_$(1))/synth.stamp
	$$(call run_synthesis,$(1),$$(L_$(1))/synth,$(ROOT)/constraints/$(1)_func.sdc,$$(RTL_$(1)),$$(BLACKBOX_$(1)))
	$(PYTHON) $(ROOT)/flow/cell_count.py $$(L_$(1))/synth/cells.txt > $$(L_$(1))/synth/summary.txt
	cat $$(L_$(1))/synth/summary.txt

# Floorplan: size, netlist into the stock flow, floorplan stages, DEF
$$(STAMPS_$(1))/floorplan.stamp: FORCE $$(L_$(1))/synth/$(1).v $(FLOORPLAN_EXTRA_$(1))
	@$(STAMP) $$@ $$(L_$(1))/synth/$(1).v $$(call SDC_FILES,$(1)) $$(FLOORPLAN_HOOKS_$(1)) $(FLOORPLAN_EXTRA_$(1)) \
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
	@$(STAMP) $$@ $(ROOT)/flow/scripts/report_place.tcl $(ROOT)/flow/scripts/write_def.tcl $$(call SDC_FILES,$(1))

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
endef

# The top is sized and placed around the partition's abstract.
FLOORPLAN_EXTRA_meq_top := $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef
SIZE_ARGS_meq_top       := --cluster-lef $(LEVELS_DIR)/meq_cluster/abstract/meq_cluster.lef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# =============================================================================
# Partition abstract: LEF and one timing view per corner, each in its own session;
# the typical view serves sign-off alone
# =============================================================================

ABSTRACT_DIR := $(LEVELS_DIR)/meq_cluster/abstract

.PHONY: abstract
abstract: $(ABSTRACT_DIR)/meq_cluster.lef

$(LEVELS_DIR)/meq_cluster/stamps/abstract.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/flow/scripts/abstract.tcl $(call SDC_FILES,meq_cluster) $(GRADE_DIR)/grade.sdc

$(ABSTRACT_DIR)/meq_cluster.lef: $(call results,meq_cluster)/3_place.odb $(LEVELS_DIR)/meq_cluster/stamps/abstract.stamp
	mkdir -p $(ABSTRACT_DIR)
	$(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(ABSTRACT_DIR)/slow.log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(ABSTRACT_DIR) MEQ_CORNER=slow \
	    MEQ_ODB=$(call results,meq_cluster)/3_place.odb MEQ_CORNER_LIBS="$(SYNTH_LIBERTY)")
	$(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(ABSTRACT_DIR)/fast.log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(ABSTRACT_DIR) MEQ_CORNER=fast \
	    MEQ_ODB=$(call results,meq_cluster)/3_place.odb MEQ_CORNER_LIBS="$(FAST_LIBS)")
	$(call run_layout_script,$(ROOT)/flow/scripts/abstract.tcl,$(ABSTRACT_DIR)/typical.log, \
	    MEQ_ROOT=$(ROOT) PLATFORM_DIR=$(GRADE_DIR) MEQ_VIEWS=$(ABSTRACT_DIR) MEQ_CORNER=typical \
	    MEQ_ODB=$(call results,meq_cluster)/3_place.odb MEQ_CORNER_LIBS="$(TYPICAL_LIBS)")

# =============================================================================
# Whole flow and views
# =============================================================================

.PHONY: flow views clean-flow
flow: place-meq_cluster abstract place-meq_top

views: flow
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen MEQ_LEFS="$(VIEW_LEFS_$(level))" \
	    MEQ_DEF=$(LEVELS_DIR)/$(level)/place/$(level).def MEQ_IMAGE=$(LEVELS_DIR)/$(level)/place/$(level).png \
	    $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/picture.tcl > $(LEVELS_DIR)/$(level)/place/picture.log 2>&1;)
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level))

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(LEVELS_DIR)/$(level)) $(BUILD)/flow/stamps
