# -----------------------------------------------------------------------------
# equivalence.mk  Routed netlists proved equal to the RTL
# -----------------------------------------------------------------------------

EQUIVALENCE_TOOL    := eqcheck
EQUIVALENCE_JOBS    := $(ROOT)/tools/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_DIR      = $(BUILD)/equivalence

# A level's target checks this netlist in place of the routed one when it is set.
EQUIVALENCE_NETLIST ?=

DESIGN_JSON_meq_cluster := $(ROOT)/designs/meq_cluster.json
DESIGN_JSON_meq_top     := $(ROOT)/design.json

# =============================================================================
# Shared definitions
# =============================================================================

equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_comma := ,
yaml_list = [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(patsubst %,'%',$(strip $(1))))]

# Include folders and files of a design description
design_sources = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(["-I $(ROOT)/" + folder for folder in design.get("inc", [])] + \
                   ["$(ROOT)/" + name for name in design["files"]]))' $(1))

# The checker refuses paths through a symbolic link, as build is.
EQUIVALENCE_LIBERTY = $(realpath $(SYNTH_LIBERTY))

# =============================================================================
# Steps of one level: level, folder
# =============================================================================

# Routed netlist, scan outputs taken off
define equivalence_netlist
	cd $(ROOT) && MEQ_ODB=$(call results,$(1))/6_final.odb MEQ_NETLIST=$(2)/$(1)_final.v \
	    $(PLACE_ROUTE_TOOL) -exit $(EQUIVALENCE_JOBS)/write_netlist.tcl > $(2)/write_netlist.log 2>&1 || \
	  { tail -20 $(2)/write_netlist.log; exit 1; }
	$(PYTHON) $(EQUIVALENCE_JOBS)/strip_ports.py $(or $(EQUIVALENCE_NETLIST),$(2)/$(1)_final.v) \
	    $(2)/inputs/netlist.v --top $(1) --port scan_out
endef

# Reference from the design description
define equivalence_reference
	cd $(ROOT) && $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	    $(addprefix --blackbox ,$(BLACKBOX_$(1))) --remove-port scan_out \
	    --findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v \
	    $(call design_sources,$(DESIGN_JSON_$(1))) > $(2)/reference.log 2>&1 || \
	  { tail -20 $(2)/reference.log; exit 1; }
endef

# Synthesis is run again for its inner stages, which guide the proof. Its
# netlist should match the flow's byte for byte; where it does not, the
# stages still hold but guide less.
define equivalence_stages
	cd $(ROOT) && PLATFORM_DIR=$(GRADE_DIR) MEQ_GRADE_SDC=$(GRADE_DIR)/grade.sdc \
	MEQ_TOP=$(1) MEQ_SYNTH_DIR=$(2)/synth MEQ_STAGES=$(2)/inputs/stages \
	MEQ_SDC=$(ROOT)/constraints/$(1)_func.sdc MEQ_RTL="$(RTL_$(1))" MEQ_BLACKBOXES="$(BLACKBOX_$(1))" \
	MEQ_LIBERTY="$(SYNTH_LIBERTY)" MEQ_LEFS="$(SYNTH_LEFS)" MEQ_DONT_USE="$(SYNTH_DONT_USE)" \
	MEQ_THREADS=$(EQUIVALENCE_THREADS) MEQ_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIS_TOOL) $(EQUIVALENCE_JOBS)/stages.tcl > $(2)/synth.log 2>&1 || \
	  { tail -20 $(2)/synth.log; exit 1; }
	cmp -s $(2)/synth/$(1).v $(L_$(1))/synth/$(1).v || \
	  echo "equivalence: $(1) synthesized again differs from the flow's netlist"
endef

# Job and proof; only an equivalent verdict passes
define equivalence_proof
	{ cat $(EQUIVALENCE_JOBS)/$(1).yaml; \
	  echo "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBERTY))"; \
	  echo "threads:       $(EQUIVALENCE_THREADS)"; } > $(2)/job.yaml
	cd "$$(cd $(2) && pwd -P)" || exit 1; start=$$SECONDS; \
	$(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -1 | cut -d' ' -f2); \
	printf '%-12s %-18s exit %d %6d s\n' $(1) "$${verdict:-none}" $$status $$((SECONDS - start)) | tee result.txt; \
	test $$status -eq 0 || { grep -h 'Verdict' eqcheck.out | tail -1; exit 1; }
endef

define run_equivalence
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/inputs
	$(call equivalence_netlist,$(1),$(EQUIVALENCE_DIR)/$(1))
	$(call equivalence_reference,$(1),$(EQUIVALENCE_DIR)/$(1))
	$(call equivalence_stages,$(1),$(EQUIVALENCE_DIR)/$(1))
	$(call equivalence_proof,$(1),$(EQUIVALENCE_DIR)/$(1))
endef

# =============================================================================
# Targets
# =============================================================================

.PHONY: equivalence equivalence-meq_cluster equivalence-meq_top

# One proof at a time, to stay within the thread count.
.NOTPARALLEL: equivalence

equivalence: equivalence-meq_cluster equivalence-meq_top
	@cat $(EQUIVALENCE_DIR)/meq_cluster/result.txt $(EQUIVALENCE_DIR)/meq_top/result.txt

equivalence-meq_cluster: final-meq_cluster
	$(call run_equivalence,meq_cluster)

equivalence-meq_top: final-meq_top
	$(call run_equivalence,meq_top)

# =============================================================================
# ECO top against the patched RTL
# =============================================================================

# The ECO's layout is proved against the patched copy of the sources, and the
# stages come from the patched RTL's synthesis.
.PHONY: equivalence-meq_top_eco
equivalence-meq_top_eco: eco-final
	rm -rf $(EQUIVALENCE_DIR)/meq_top_eco
	mkdir -p $(EQUIVALENCE_DIR)/meq_top_eco/inputs
	cd $(ROOT) && MEQ_ODB=$(ECO_RESULTS)/eco_final.odb MEQ_NETLIST=$(EQUIVALENCE_DIR)/meq_top_eco/meq_top_final.v \
	    $(PLACE_ROUTE_TOOL) -exit $(EQUIVALENCE_JOBS)/write_netlist.tcl > $(EQUIVALENCE_DIR)/meq_top_eco/write_netlist.log 2>&1 || \
	  { tail -20 $(EQUIVALENCE_DIR)/meq_top_eco/write_netlist.log; exit 1; }
	$(PYTHON) $(EQUIVALENCE_JOBS)/strip_ports.py $(EQUIVALENCE_DIR)/meq_top_eco/meq_top_final.v \
	    $(EQUIVALENCE_DIR)/meq_top_eco/inputs/netlist.v --top meq_top --port scan_out
	cd $(ROOT) && $(SYNTHESIS_TOOL) ref --top meq_top $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	    $(addprefix --blackbox ,$(BLACKBOX_meq_top)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/meq_top_eco/inputs/reference.findings \
	    -o $(EQUIVALENCE_DIR)/meq_top_eco/inputs/reference.v \
	    $(call design_sources,$(ECO_SOURCE)/design.json) > $(EQUIVALENCE_DIR)/meq_top_eco/reference.log 2>&1 || \
	  { tail -20 $(EQUIVALENCE_DIR)/meq_top_eco/reference.log; exit 1; }
	cd $(ROOT) && PLATFORM_DIR=$(GRADE_DIR) MEQ_GRADE_SDC=$(GRADE_DIR)/grade.sdc \
	MEQ_TOP=meq_top MEQ_SYNTH_DIR=$(EQUIVALENCE_DIR)/meq_top_eco/synth \
	MEQ_STAGES=$(EQUIVALENCE_DIR)/meq_top_eco/inputs/stages \
	MEQ_SDC=$(ROOT)/constraints/meq_top_func.sdc MEQ_RTL="$(ECO_RTL)" MEQ_BLACKBOXES="$(BLACKBOX_meq_top)" \
	MEQ_LIBERTY="$(SYNTH_LIBERTY)" MEQ_LEFS="$(SYNTH_LEFS)" MEQ_DONT_USE="$(SYNTH_DONT_USE)" \
	MEQ_THREADS=$(EQUIVALENCE_THREADS) MEQ_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTHESIS_TOOL) $(EQUIVALENCE_JOBS)/stages.tcl > $(EQUIVALENCE_DIR)/meq_top_eco/synth.log 2>&1 || \
	  { tail -20 $(EQUIVALENCE_DIR)/meq_top_eco/synth.log; exit 1; }
	cmp -s $(EQUIVALENCE_DIR)/meq_top_eco/synth/meq_top.v $(ECO_LEVEL)/synth/meq_top.v || \
	  echo "equivalence: the patched top synthesized again differs from the ECO's netlist"
	$(call equivalence_proof,meq_top,$(EQUIVALENCE_DIR)/meq_top_eco)
