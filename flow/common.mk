# -----------------------------------------------------------------------------
# common.mk  Flow settings shared by both levels
# -----------------------------------------------------------------------------

ifeq ($(MEQ_ROOT),)
  MEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export MEQ_ROOT
MEQ_BUILD     ?= $(MEQ_ROOT)/build
MEQ_GRADE_DIR ?= $(MEQ_BUILD)/flow/grade/asap7
MEQ_LEVELS    ?= $(MEQ_BUILD)
export MEQ_BUILD MEQ_GRADE_DIR MEQ_LEVELS
export MEQ_SCRIPTS  = $(MEQ_ROOT)/flow/scripts

# =============================================================================
# Kit: the graded copy, three thresholds with LVT first
# =============================================================================

export PLATFORM      = asap7
export PLATFORM_DIR  = $(MEQ_GRADE_DIR)
include $(PLATFORM_DIR)/grade.mk
export MEQ_GRADE_SDC = $(PLATFORM_DIR)/grade.sdc

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export MEQ_MACRO_LIBS = $(foreach macro,$(GRADE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MEQ_MACRO_LEFS = $(foreach macro,$(GRADE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# =============================================================================
# Synthesis: the netlist comes from the project's own step
# =============================================================================

export SYNTH_NETLIST_FILES = $(MEQ_LEVELS)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export MEQ_SDC             = $(MEQ_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export SDC_FILE            = $(MEQ_SDC)

# The flow leaves scan_en free, so that it gets a buffer tree and shift paths
# get hold repair; sign-off holds it by case analysis.
export MEQ_FLOW = 1

# =============================================================================
# Floorplan
# =============================================================================

export MEQ_GEOMETRY        = $(MEQ_LEVELS)/$(DESIGN_NAME)/floorplan/geometry.tcl
-include $(MEQ_LEVELS)/$(DESIGN_NAME)/floorplan/floorplan.mk

export FOOTPRINT_TCL       = $(MEQ_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(MEQ_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(MEQ_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(MEQ_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(MEQ_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl
export MACRO_PLACE_HALO    = 4 4
export MACRO_ROWS_HALO_X   = 4
export MACRO_ROWS_HALO_Y   = 4

# =============================================================================
# Placement
# =============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MEQ_SCRIPTS)/place_stitch.tcl
export POST_RESIZE_TCL        = $(MEQ_SCRIPTS)/resize_post.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4

# =============================================================================
# Clock tree
# =============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of LVT buffers like the flops it clocks; the RVT family
# that the tree builder picks on its own doubles the insertion delay at SS.
export MEQ_CLOCK_BUFFERS      = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL            = $(MEQ_SCRIPTS)/cts_pre.tcl
export MEQ_CLOCK_SLEW_AIM     = 34
export POST_CTS_TCL           = $(MEQ_SCRIPTS)/cts_post.tcl
export MEQ_TRUNK_LAYERS       = $(GRADE_TRUNK_LAYERS_$(DESIGN_NAME))
export HOLD_SLACK_MARGIN      = 10
export SKIP_REPORT_METRICS    = 1

# =============================================================================
# Routing and final report
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(MEQ_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(MEQ_SCRIPTS)/grt_post.tcl
# Slew at which a long wire gets a repeater at global route: the 70 ps limit
# less a fifth, for what detailed routing adds
export MEQ_ROUTE_SLEW_AIM     = 56
# Hold left after detailed routing is repaired on the routed layout, to this
# margin in ps. Setup keeps a margin while new nets have no extracted wires,
# and a smaller one once they are routed and extracted.
export POST_DETAIL_ROUTE_TCL  = $(MEQ_SCRIPTS)/route_eco.tcl
export MEQ_ECO_HOLD_MARGIN        = 2
export MEQ_ECO_SETUP_MARGIN       = 6
export MEQ_ECO_FINAL_SETUP_MARGIN = 3
# Clock slew at which a routed tree net's driver is resized: the grade's
# 40 ps less 3 ps, since the resized nets are routed again after the judgement
export MEQ_ECO_CLOCK_SLEW         = 37
export PRE_FINAL_REPORT_TCL   = $(MEQ_SCRIPTS)/final_pre.tcl
