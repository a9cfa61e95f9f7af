# -----------------------------------------------------------------------------
# tools.mk  Synthesis and place-and-route tools of the flow
# -----------------------------------------------------------------------------

# =============================================================================
# Tools
# =============================================================================

SYNTHESIS_TOOL      := gatesyn
PLACE_ROUTE_TOOL    := /usr/local/bin/laypnr
PICTURE_TOOL        := openroad

# The stock flow runs on the place-and-route tool; its own .odb files are not
# readable by openroad, so stages hand on DEF where another tool reads them.
ORFS_TOOL_SETTINGS  := OPENROAD_EXE=$(PLACE_ROUTE_TOOL) PNR_TOOL=laypnr

# =============================================================================
# Synthesis
# =============================================================================

# run_synthesis: top, output folder, SDC, sources, black boxes
define run_synthesis
	mkdir -p $(2)
	@cd $(ROOT) && \
	PLATFORM_DIR=$(GRADE_DIR) MEQ_GRADE_SDC=$(GRADE_DIR)/grade.sdc \
	MEQ_TOP=$(1) MEQ_SYNTH_DIR=$(2) MEQ_SDC=$(3) MEQ_RTL="$(4)" MEQ_BLACKBOXES="$(5)" \
	MEQ_LIBERTY="$(SYNTH_LIBERTY)" MEQ_LEFS="$(SYNTH_LEFS)" MEQ_DONT_USE="$(SYNTH_DONT_USE)" \
	MEQ_THREADS=$(THREADS) MEQ_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIS_TOOL) $(ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 || \
	  { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|ERROR" $(2)/synth.log || true
endef

# =============================================================================
# Place and route
# =============================================================================

# Placed reports add the failing paths by cause, which the router's own
# command gives.
PATH_REPORT_HOOK    := $(ROOT)/tools/report_paths.tcl

# run_layout_script: script, log, extra environment
define run_layout_script
	cd $(ROOT) && MEQ_PATH_REPORT=$(PATH_REPORT_HOOK) $(3) $(PLACE_ROUTE_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || \
	  { tail -20 $(2); exit 1; }
endef

# route_overflow: level; gcell edges left short of tracks by global routing
route_overflow = $(PYTHON) $(ROOT)/tools/route_overflow.py \
    $(LEVELS_DIR)/$(1)/logs/asap7/$(1)/base/5_1_grt.log
