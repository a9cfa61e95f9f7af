# -----------------------------------------------------------------------------
# simulation.mk  Reset and scan shift simulations
# -----------------------------------------------------------------------------

SIMULATOR          := poppy
SIMULATION_JOBS    := $(ROOT)/tools/simulation
SIMULATION_DIR      = $(BUILD)/simcheck

# The simulator keeps one thread of its own beside these, so two stay within
# three cores.
SIMULATION_THREADS ?= 2
SIMULATION_OPTIONS  = --seed 1 --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# =============================================================================
# Reset
# =============================================================================

# Design description of the RTL under test; file names in it are taken from
# the project root unless they are absolute.
RESET_SIM_DESIGN ?= $(ROOT)/design.json
RESET_SIM_TB     ?= $(ROOT)/tb
RESET_SIM_DIR     = $(SIMULATION_DIR)/reset

reset_sim_sources = $(shell $(PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); \
    print(" ".join(os.path.join(sys.argv[2], name) for name in design["files"]))' $(1) $(ROOT))

.PHONY: reset-sim
reset-sim: source
	rm -rf $(RESET_SIM_DIR)
	mkdir -p $(RESET_SIM_DIR)
	cd $(ROOT) && start=$$SECONDS; \
	$(SIMULATOR) sim $(SIMULATION_OPTIONS) --top meq_reset_tb \
	    $(call reset_sim_sources,$(RESET_SIM_DESIGN)) $(sort $(wildcard $(ROOT)/rtl/models/*.sv)) \
	    $(RESET_SIM_TB)/meq_clock_gate_cell.sv $(RESET_SIM_TB)/meq_reset_tb.sv \
	    > $(RESET_SIM_DIR)/sim.log 2>&1; status=$$?; \
	grep -v 'warning:' $(RESET_SIM_DIR)/sim.log; \
	echo "reset-sim: exit $$status, $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -q '^RESET PASS' $(RESET_SIM_DIR)/sim.log

# =============================================================================
# Scan shift
# =============================================================================

# Each level's netlist is written from a copy of its saved stage, since the
# flow may rewrite the database meanwhile. SCAN_SIM_STAGE=6_final takes the
# routed one, and SCAN_NETLIST_<level> names another netlist to check. The
# top runs with the partition's netlist in all four places, so that its 70
# chains are shifted end to end.
SCAN_SIM_STAGE ?= 3_place
SCAN_SIM_DIR    = $(SIMULATION_DIR)/scan/$(SCAN_SIM_STAGE)
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST_meq_cluster ?= $(SCAN_SIM_DIR)/meq_cluster/meq_cluster.v
SCAN_NETLIST_meq_top     ?= $(SCAN_SIM_DIR)/meq_top/meq_top.v
SCAN_SOURCES_meq_cluster  = $(SCAN_NETLIST_meq_cluster)
SCAN_SOURCES_meq_top      = $(SCAN_NETLIST_meq_cluster) $(SCAN_NETLIST_meq_top)
SCAN_DEFINES_meq_top     := -D MEQ_SCAN_TOP
SCAN_PARTITION_meq_top    = --partition $(SCAN_SIM_DIR)/meq_cluster/chains.json

# Saved stage of each level; SCAN_ODB_meq_top names another database, such
# as the ECO's final one.
SCAN_ODB_meq_cluster = $(call results,meq_cluster)/$(SCAN_SIM_STAGE).odb
SCAN_ODB_meq_top    ?= $(call results,meq_top)/$(SCAN_SIM_STAGE).odb

# scan_netlist: level, folder; the netlist and the kit's cell models
define scan_netlist
	rm -rf $(2)
	mkdir -p $(2)
	test -f $(SCAN_ODB_$(1)) || \
	  { echo "scan-sim: no $(SCAN_ODB_$(1)) for $(1)"; exit 1; }
	cp $(SCAN_ODB_$(1)) $(2)/stage.odb
	cd $(ROOT) && MEQ_ODB=$(2)/stage.odb MEQ_NETLIST=$(2)/$(1).v \
	    $(PLACE_ROUTE_TOOL) -threads $(SIMULATION_THREADS) -exit $(ROOT)/tools/equivalence/write_netlist.tcl \
	    > $(2)/write_netlist.log 2>&1 || { tail -20 $(2)/write_netlist.log; exit 1; }
	rm $(2)/stage.odb
	$(PYTHON) $(SIMULATION_JOBS)/cell_models.py $(CELL_MODELS) $(2)/cells.v
endef

# The chains are traced in the netlist and their lengths expected from the
# stitching settings; the simulation then holds each chain to that length.
# A failed trace still lets the simulation run, so that both verdicts show.
define run_scan_sim
	$(call scan_netlist,$(1),$(SCAN_SIM_DIR)/$(1))
	cd $(SCAN_SIM_DIR)/$(1) && start=$$SECONDS; \
	$(PYTHON) $(SIMULATION_JOBS)/scan_chains.py $(SCAN_NETLIST_$(1)) --top $(1) \
	    --config $(ROOT)/flow/$(1)/config.mk $(SCAN_PARTITION_$(1)) \
	    --json chains.json --include meq_scan_chains.svh | tee trace.txt; traced=$${PIPESTATUS[0]}; \
	$(SIMULATOR) sim $(SIMULATION_OPTIONS) --top meq_scan_tb -nospecify -I . $(SCAN_DEFINES_$(1)) \
	    cells.v $(sort $(wildcard $(ROOT)/rtl/models/*.sv)) $(SCAN_SOURCES_$(1)) \
	    $(ROOT)/tb/meq_scan_tb.sv > sim.log 2>&1; status=$$?; \
	grep -v 'warning:' sim.log; \
	echo "scan-sim $(1): trace exit $$traced, simulation exit $$status, $$((SECONDS - start)) s" | tee result.txt; \
	test $$traced -eq 0 && test $$status -eq 0 && grep -q '^SCAN PASS' sim.log
endef

.PHONY: scan-sim scan-sim-meq_cluster scan-sim-meq_top

scan-sim: scan-sim-meq_cluster scan-sim-meq_top
	@cat $(SCAN_SIM_DIR)/meq_cluster/result.txt $(SCAN_SIM_DIR)/meq_top/result.txt

scan-sim-meq_cluster:
	$(call run_scan_sim,meq_cluster)

scan-sim-meq_top: scan-sim-meq_cluster
	$(call run_scan_sim,meq_top)
