include tools/tools.mk

BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 8

# top and RTL files from the design description
design = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1)))
TOP := $(call design,top)
RTL := $(call design,files)
FLOW_SDC := constraints/flow.sdc
SDC_FILES := constraints/clocks.sdc constraints/ports.sdc $(FLOW_SDC)
SETUP := flow/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: all synth floorplan pdn place check-floorplan equivalence ci-flow ci clean FORCE
.DELETE_ON_ERROR:

all: place
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
ci-flow: place check-floorplan equivalence

# content stamps
# A stage's stamp holds the SHA-256 of its inputs and the words of its command, and is rewritten only
# when that text changes, so a stage runs again on new contents and not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# a stage's log, with its tail on a failure and a failure on a constraint that names nothing
define logged
	@echo "$(notdir $(2))"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@if grep -E '$(STEP_LOG_FAULTS)' $(2); then echo "$(2): a constraint names nothing or fails"; exit 1; fi
endef

# synthesis
$(BUILD)/synth/stamp: $(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(DESIGN_JSON) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TOP))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/stamp
	@rm -rf $(BUILD)/synth/stages
	$(call logged,env DESIGN_TOP=$(TOP) RTL_FILES="$(RTL)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(BUILD)/synth THREADS=$(THREADS) $(SYNTH_RUN),$(BUILD)/synth/synth.log)
	@grep -E '$(SYNTH_SUMMARY)' $(BUILD)/synth/synth.log || true

# floorplan, grid and placement, each from the database of the step before
layout = env STAGE_DIR=$(BUILD)/$(1) DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) $(2) $(PNR_RUN) flow/$(1).tcl

$(BUILD)/floorplan/stamp: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/stamp
	$(call logged,$(call layout,floorplan,NETLIST=$(BUILD)/synth/$(TOP).v),$(BUILD)/floorplan/floorplan.log)
	@cat $(BUILD)/floorplan/floorplan.txt

$(BUILD)/pdn/stamp: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/stamp
	$(call logged,$(call layout,pdn,INPUT_DB=$(BUILD)/floorplan/floorplan.odb),$(BUILD)/pdn/pdn.log)

$(BUILD)/place/stamp: $(BUILD)/pdn/pdn.odb flow/place.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/place/place.odb: $(BUILD)/place/stamp
	$(call logged,$(call layout,place,INPUT_DB=$(BUILD)/pdn/pdn.odb),$(BUILD)/place/place.log)
	@cat $(BUILD)/place/reports/timing.txt $(BUILD)/place/reports/regions.txt
	@head -1 $(BUILD)/place/reports/clock_trial.txt

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/place.odb
	@env INPUT_DB=$(BUILD)/place/place.odb FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.txt STAGE_DIR=$(BUILD)/place \
		$(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(met |MISS)|^floorplan check' $(BUILD)/place/check_floorplan.log; exit $$status

# equivalence of the placed netlist with the RTL
# The checker wants real paths and its inputs one folder below its own, and the scan outputs are left
# out on both sides.
EQUIV_DIR := $(BUILD)/equivalence

$(EQUIV_DIR)/stamp: $(BUILD)/place/place.odb $(RTL) $(EQUIV_JOB) flow/export_netlist.tcl $(SETUP) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TOP))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/stamp
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(call logged,env INPUT_DB=$(BUILD)/place/place.odb NETLIST_OUT=$(EQUIV_DIR)/in/netlist.v STAGE_DIR=$(EQUIV_DIR) $(PNR_RUN) flow/export_netlist.tcl,$(EQUIV_DIR)/export.log)
	$(call logged,$(EQUIV_REF) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.found $(RTL),$(EQUIV_DIR)/reference.log)
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBS@|$(shell echo $(KIT_LIBS) $(MEMORY_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_DIR)/run.log"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log
	@touch $@

equivalence: $(EQUIV_DIR)/passed

# continuous integration: the sources and bench, the flow through placement, and the early sign-off
# of the placed constraints and taps
SIGNOFF_CONFIG := signoff/$(TOP).toml

ci: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn place equivalence)
