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

.PHONY: all synth floorplan pdn place cts route eco final views layout check-floorplan equivalence ci-flow ci clean FORCE
.DELETE_ON_ERROR:

all: release14-views release22-views
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/stamp.done
layout: final
ci-flow: place check-floorplan equivalence

define newline


endef

# content stamps
# A stage's stamp holds the SHA-256 of its inputs and the words of its command, and is rewritten only
# when that text changes, so a stage runs again on new contents and not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)$(if $(STAMP_EXTRA), $(STAMP_EXTRA))'; } > $@.new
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

$(BUILD)/floorplan/stamp: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETUP) $(SDC_FILES) $(OUTLINE_DEF) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/stamp
	$(call logged,$(call layout,floorplan,NETLIST=$(BUILD)/synth/$(TOP).v),$(BUILD)/floorplan/floorplan.log)
	@cat $(BUILD)/floorplan/floorplan.txt

$(BUILD)/pdn/stamp: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/stamp
	$(call logged,$(call layout,pdn,INPUT_DB=$(BUILD)/floorplan/floorplan.odb),$(BUILD)/pdn/pdn.log)

$(BUILD)/place/stamp: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/place/place.odb: $(BUILD)/place/stamp
	$(call logged,$(call layout,place,INPUT_DB=$(BUILD)/pdn/pdn.odb),$(BUILD)/place/place.log)
	@cat $(BUILD)/place/reports/timing.txt $(BUILD)/place/reports/regions.txt
	@head -1 $(BUILD)/place/reports/clock_trial.txt

$(BUILD)/place/scan_chains.tsv $(BUILD)/place/$(TOP).v: $(BUILD)/place/place.odb ;

# clock tree and its repair, at the slow and fast corners
# The insertion delay and skew over every clk sink are reported in the functional and shift modes.
clock_report = env INPUT_DB=$(1) MODE=$(2) MODE_SDC=constraints/$(2).sdc REPORT=$(3) STAGE_DIR=$(dir $(3)) $(4) \
	$(PNR_RUN) flow/clock_report.tcl

$(BUILD)/cts/stamp: $(BUILD)/place/place.odb flow/cts.tcl flow/clock_report.tcl $(SETUP) $(SDC_FILES) constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,$(TOOL_VERSIONS)$(if $(MEMORY_FEED_FAR_REACH), feed $(MEMORY_FEED_FAR_REACH)))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/stamp
	$(call logged,$(call layout,cts,INPUT_DB=$(BUILD)/place/place.odb CORNERS="slow fast"),$(BUILD)/cts/cts.log)
	$(call logged,$(call clock_report,$@,func,$(BUILD)/cts/reports/clock_func.txt),$(BUILD)/cts/clock_func.log)
	$(call logged,$(call clock_report,$@,shift,$(BUILD)/cts/reports/clock_shift.txt),$(BUILD)/cts/clock_shift.log)
	@cat $(BUILD)/cts/reports/timing.txt $(BUILD)/cts/reports/clock_func.txt $(BUILD)/cts/reports/clock_shift.txt

# global and detailed routing, fill
$(BUILD)/route/stamp: $(BUILD)/cts/cts.odb flow/route.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS)$(if $(ROUTE_HOLD_MARGIN), hold $(ROUTE_HOLD_MARGIN)))

$(BUILD)/route/route.odb: $(BUILD)/route/stamp
	$(call logged,$(call layout,route,INPUT_DB=$(BUILD)/cts/cts.odb CORNERS="slow fast"$(if $(ROUTE_HOLD_MARGIN), ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN))),$(BUILD)/route/route.log)
	@grep -h . $(BUILD)/route/reports/timing_global_route.txt $(BUILD)/route/reports/timing_repaired.txt
	@grep -E 'Total wire|[Vv]iolations|overflow' $(BUILD)/route/route.log | tail -4

# engineering change on the routed layout
# Every sign-off mode is timed at both corners on extracted wires, and what misses is repaired in that
# mode. Hold is repaired to 5 ps, since sign-off read up to 3.4 ps less hold than the flow's timing on
# the shift port paths of the same layout. The stage runs on four threads whatever THREADS is, so that
# its result does not change with it.
MODES := func bist capture shift
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
REPAIR_INPUT ?= $(BUILD)/route/route.odb

$(BUILD)/eco/stamp: $(REPAIR_INPUT) flow/eco.tcl flow/final_timing.tcl flow/clock_report.tcl $(SETUP) $(SDC_FILES) \
		$(foreach mode,$(MODES),constraints/$(mode).sdc) $(if $(CLOCK_BALANCE),flow/clock_balance.tcl) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)$(if $(CLOCK_BALANCE), balance $(CLOCK_BALANCE)))

$(BUILD)/eco/eco.odb: private override THREADS = 4
$(BUILD)/eco/eco.odb: $(BUILD)/eco/stamp
	@rm -rf $(BUILD)/eco/reports $(BUILD)/eco/*.log $(BUILD)/eco/repair_*
	$(call logged,$(call layout,eco,INPUT_DB=$(REPAIR_INPUT) CORNERS="slow fast" \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)),$(BUILD)/eco/eco.log)
	@if grep -E '$(STEP_LOG_FAULTS)' $(BUILD)/eco/*.log; then echo "$(BUILD)/eco: a constraint names nothing or fails"; exit 1; fi
	@cat $(BUILD)/eco/reports/eco.txt

# final layout, netlist and parasitics, timing of every mode at both corners, the merged GDS and a picture
KIT_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeram7_2048x39.lef fakeram7_256x256.lef fakeram_256x128.lef)
final_timing = env INPUT_DB=$(BUILD)/final/final.odb SPEF=$(BUILD)/final/$(TOP).spef MODE=$(1) MODE_SDC=constraints/$(1).sdc \
	CORNERS=$(2) REPORT=$(BUILD)/final/reports/timing_$(1)_$(2).txt STAGE_DIR=$(BUILD)/final $(PNR_RUN) flow/final_timing.tcl

$(BUILD)/final/stamp: $(BUILD)/eco/eco.odb flow/final.tcl flow/final_timing.tcl flow/clock_report.tcl flow/merge_gds.py \
		flow/layout_image.py $(SETUP) $(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) $(IMAGE_INPUTS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/stamp
	$(call logged,$(call layout,final,INPUT_DB=$(BUILD)/eco/eco.odb),$(BUILD)/final/final.log)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call logged,$(call final_timing,$(mode),$(corner)),$(BUILD)/final/timing_$(mode)_$(corner).log)$(newline)))
	$(foreach mode,func shift,$(call logged,$(call clock_report,$(BUILD)/final/final.odb,$(mode),$(BUILD)/final/reports/clock_$(mode).txt,SPEF=$(BUILD)/final/$(TOP).spef),$(BUILD)/final/clock_$(mode).log)$(newline))
	$(call logged,klayout -zz -r flow/layout_image.py -rd design=$(abspath $(BUILD)/final/$(TOP).def) \
		-rd lefs="$(KIT_LEFS)"$(if $(IMAGE_OPTIONS), $(IMAGE_OPTIONS)) -rd out=$(abspath $(BUILD)/final/layout.png),$(BUILD)/final/layout_image.log)
	$(call logged,klayout -zz -r flow/merge_gds.py -rd design=$(abspath $(BUILD)/final/$(TOP).def) \
		-rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
		-rd top=$(TOP) -rd empty='fakeram.*' -rd out=$(abspath $@),$(BUILD)/final/merge_gds.log)
	@cat $(BUILD)/final/reports/cells.txt $(foreach mode,$(MODES),$(foreach corner,slow fast,$(BUILD)/final/reports/timing_$(mode)_$(corner).txt)) \
		$(BUILD)/final/reports/clock_func.txt $(BUILD)/final/reports/clock_shift.txt

# hand-off views: abstract, timing model and parasitics of each corner, constraints of each mode, netlist, GDS
# and the scan chain map
VIEWS_DIR := $(BUILD)/views

$(VIEWS_DIR)/stamp: $(BUILD)/final/$(TOP).gds $(BUILD)/place/scan_chains.tsv flow/views.tcl flow/views_sdc.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) $(VIEWS_SPARE_MAP) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(VIEWS_DIR)/stamp.done: $(VIEWS_DIR)/stamp
	@rm -rf $(VIEWS_DIR)/files && mkdir -p $(VIEWS_DIR)/files
	$(foreach corner,slow fast,$(call logged,env INPUT_DB=$(BUILD)/final/final.odb CORNERS=$(corner) VIEWS_DIR=$(VIEWS_DIR)/files \
		DESIGN_TOP=$(TOP) STAGE_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl,$(VIEWS_DIR)/views_$(corner).log)$(newline))
	$(foreach mode,$(MODES),$(call logged,env INPUT_DB=$(BUILD)/final/final.odb SPEF=$(BUILD)/final/$(TOP).spef MODE=$(mode) \
		MODE_SDC=constraints/$(mode).sdc VIEWS_DIR=$(VIEWS_DIR)/files DESIGN_TOP=$(TOP) STAGE_DIR=$(VIEWS_DIR) \
		$(PNR_RUN) flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$(mode).log)$(newline))
	@cp $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).gds $(VIEWS_DIR)/files/
	@cp $(BUILD)/place/scan_chains.tsv $(VIEWS_DIR)/files/$(TOP)_scan_chains.tsv
	$(if $(VIEWS_SPARE_MAP),@cp $(VIEWS_SPARE_MAP) $(VIEWS_DIR)/files/$(TOP)_spares.tsv)
	@ls $(VIEWS_DIR)/files
	@touch $@

# release 1.1: the offset limit as a functional change of the release 1.0 layout
# The patch in eco/ applies to a copy of the sources, which is synthesized with the release script.
# The cones of the registers that the change names or adds go into the final database of release 1.0,
# whose scripts and constraints stay as they are, and the repair and final stages of 1.0 follow.
ECO_BUILD := $(BUILD)/v1.1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/offset_limit.patch
ECO_DESIGN_JSON := eco/design.json
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/*.py) $(shell find tests/cases -type f)
ECO_SEEDS := offset_limit strength

.PHONY: eco-sources eco-synth eco-patch eco-repair eco-final eco-views
eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco-patch: $(ECO_BUILD)/patch/patch.odb
eco-repair: $(ECO_BUILD)/eco/eco.odb
eco-final: $(ECO_BUILD)/final/$(TOP).gds
eco-views: $(ECO_BUILD)/views/stamp.done

# patched sources, with the cases that the patched generator gives
# The applied mark holds the sources' hashes, so that synthesis follows a change of the patch.
$(ECO_SRC)/stamp: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp,$(TOP))

$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@cp -r rtl tb model tests $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@rm -rf $(ECO_SRC)/tests/cases
	@cd $(ECO_SRC) && python3 -B tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@cp $< $@

# synthesis of the patched RTL, with the release script and constraints
$(ECO_BUILD)/synth/stamp: $(ECO_SRC)/applied $(SDC_FILES) $(SYNTH_SCRIPT) $(ECO_DESIGN_JSON) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TOP))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/stamp
	@rm -rf $(ECO_BUILD)/synth/stages
	$(call logged,env DESIGN_TOP=$(TOP) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(ECO_BUILD)/synth THREADS=$(THREADS) $(SYNTH_RUN),$(ECO_BUILD)/synth/synth.log)
	@grep -E '$(SYNTH_SUMMARY)' $(ECO_BUILD)/synth/synth.log || true

# cones: the release netlist's endpoints by the logic behind them, then those of the new netlist that
# are new or named in eco/changed_registers, with their cones
cones = env NETLIST=$(1) DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) STAGE_DIR=$(ECO_BUILD)/cones $(2) $(PNR_RUN) flow/eco_cones.tcl

$(ECO_BUILD)/cones/stamp: $(BUILD)/synth/$(TOP).v $(ECO_BUILD)/synth/$(TOP).v eco/changed_registers flow/eco_cones.tcl $(SETUP) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_BUILD)/cones/cones.tcl: $(ECO_BUILD)/cones/stamp
	$(call logged,$(call cones,$(BUILD)/synth/$(TOP).v,CONES_OUT=$(ECO_BUILD)/cones/base.tcl),$(ECO_BUILD)/cones/base.log)
	$(call logged,$(call cones,$(ECO_BUILD)/synth/$(TOP).v,CONES_OUT=$@ CONES_BASE=$(ECO_BUILD)/cones/base.tcl \
		CONES_SCOPE=eco/changed_registers CONES_REPORT=$(ECO_BUILD)/cones/cones.txt),$(ECO_BUILD)/cones/cones.log)
	@tail -1 $(ECO_BUILD)/cones/cones.log

# the cones in the release database, placed, scanned and routed incrementally
# The stage runs on four threads whatever THREADS is, so that its result does not change with it.
ECO_PATCH_SETUP_MARGIN ?= 20

$(ECO_BUILD)/patch/stamp: $(BUILD)/final/final.odb $(ECO_BUILD)/cones/cones.tcl flow/eco_patch.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_SEEDS) $(ECO_PATCH_SETUP_MARGIN))

$(ECO_BUILD)/patch/patch.odb: private override THREADS = 4
$(ECO_BUILD)/patch/patch.odb: $(ECO_BUILD)/patch/stamp
	@rm -rf $(ECO_BUILD)/patch/reports
	$(call logged,env STAGE_DIR=$(ECO_BUILD)/patch DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) INPUT_DB=$(BUILD)/final/final.odb \
		ECO_CONES=$(ECO_BUILD)/cones/cones.tcl ECO_SEEDS="$(ECO_SEEDS)" ECO_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN) CORNERS="slow fast" \
		$(PNR_RUN) flow/eco_patch.tcl,$(ECO_BUILD)/patch/patch.log)
	@grep -E '^(chains|placed|repaired|routed|cells|router)' $(ECO_BUILD)/patch/reports/patch.txt

$(ECO_BUILD)/patch/scan_chains.tsv: $(ECO_BUILD)/patch/patch.odb ;

# the release repair stage on the patched layout
$(ECO_BUILD)/eco/stamp: $(ECO_BUILD)/patch/patch.odb flow/eco.tcl flow/final_timing.tcl flow/clock_report.tcl $(SETUP) $(SDC_FILES) \
		$(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_BUILD)/eco/eco.odb: private override THREADS = 4
$(ECO_BUILD)/eco/eco.odb: $(ECO_BUILD)/eco/stamp
	@rm -rf $(ECO_BUILD)/eco/reports $(ECO_BUILD)/eco/*.log $(ECO_BUILD)/eco/repair_*
	$(call logged,$(call layout,eco,INPUT_DB=$(ECO_BUILD)/patch/patch.odb CORNERS="slow fast" STAGE_DIR=$(ECO_BUILD)/eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)),$(ECO_BUILD)/eco/eco.log)
	@if grep -E '$(STEP_LOG_FAULTS)' $(ECO_BUILD)/eco/*.log; then echo "$(ECO_BUILD)/eco: a constraint names nothing or fails"; exit 1; fi
	@cat $(ECO_BUILD)/eco/reports/eco.txt

# final layout, netlist and parasitics, timing, the merged GDS and a picture, as for release 1.0
eco_final_timing = env INPUT_DB=$(ECO_BUILD)/final/final.odb SPEF=$(ECO_BUILD)/final/$(TOP).spef MODE=$(1) MODE_SDC=constraints/$(1).sdc \
	CORNERS=$(2) REPORT=$(ECO_BUILD)/final/reports/timing_$(1)_$(2).txt STAGE_DIR=$(ECO_BUILD)/final $(PNR_RUN) flow/final_timing.tcl

$(ECO_BUILD)/final/stamp: $(ECO_BUILD)/eco/eco.odb flow/final.tcl flow/final_timing.tcl flow/clock_report.tcl flow/merge_gds.py \
		flow/layout_image.py $(SETUP) $(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/stamp
	$(call logged,$(call layout,final,INPUT_DB=$(ECO_BUILD)/eco/eco.odb STAGE_DIR=$(ECO_BUILD)/final),$(ECO_BUILD)/final/final.log)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call logged,$(call eco_final_timing,$(mode),$(corner)),$(ECO_BUILD)/final/timing_$(mode)_$(corner).log)$(newline)))
	$(foreach mode,func shift,$(call logged,$(call clock_report,$(ECO_BUILD)/final/final.odb,$(mode),$(ECO_BUILD)/final/reports/clock_$(mode).txt,SPEF=$(ECO_BUILD)/final/$(TOP).spef),$(ECO_BUILD)/final/clock_$(mode).log)$(newline))
	$(call logged,klayout -zz -r flow/layout_image.py -rd design=$(abspath $(ECO_BUILD)/final/$(TOP).def) \
		-rd lefs="$(KIT_LEFS)" -rd added=$(abspath $(ECO_BUILD)/patch/reports/added_cells.txt) \
		-rd out=$(abspath $(ECO_BUILD)/final/layout.png),$(ECO_BUILD)/final/layout_image.log)
	$(call logged,klayout -zz -r flow/merge_gds.py -rd design=$(abspath $(ECO_BUILD)/final/$(TOP).def) \
		-rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
		-rd top=$(TOP) -rd empty='fakeram.*' -rd out=$(abspath $@),$(ECO_BUILD)/final/merge_gds.log)
	@cat $(ECO_BUILD)/final/reports/cells.txt $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO_BUILD)/final/reports/timing_$(mode)_$(corner).txt)) \
		$(ECO_BUILD)/final/reports/clock_func.txt $(ECO_BUILD)/final/reports/clock_shift.txt

# hand-off views of release 1.1, beside those of release 1.0
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_VIEWS)/stamp: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/patch/scan_chains.tsv flow/views.tcl flow/views_sdc.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_VIEWS)/stamp.done: $(ECO_VIEWS)/stamp
	@rm -rf $(ECO_VIEWS)/files && mkdir -p $(ECO_VIEWS)/files
	$(foreach corner,slow fast,$(call logged,env INPUT_DB=$(ECO_BUILD)/final/final.odb CORNERS=$(corner) VIEWS_DIR=$(ECO_VIEWS)/files \
		DESIGN_TOP=$(TOP) STAGE_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/views.tcl,$(ECO_VIEWS)/views_$(corner).log)$(newline))
	$(foreach mode,$(MODES),$(call logged,env INPUT_DB=$(ECO_BUILD)/final/final.odb SPEF=$(ECO_BUILD)/final/$(TOP).spef MODE=$(mode) \
		MODE_SDC=constraints/$(mode).sdc VIEWS_DIR=$(ECO_VIEWS)/files DESIGN_TOP=$(TOP) STAGE_DIR=$(ECO_VIEWS) \
		$(PNR_RUN) flow/views_sdc.tcl,$(ECO_VIEWS)/sdc_$(mode).log)$(newline))
	@cp $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).gds $(ECO_VIEWS)/files/
	@cp $(ECO_BUILD)/patch/scan_chains.tsv $(ECO_VIEWS)/files/$(TOP)_scan_chains.tsv
	@ls $(ECO_VIEWS)/files
	@touch $@

# release 1.2: spare cells in the release 1.1 layout
# The groups go into free sites of the release 1.1 final database, and only their tie nets are routed.
# The release repair and final stages follow, as for release 1.1. The stage runs on four threads
# whatever THREADS is, so that its result does not change with it.
SPARE_BUILD := $(BUILD)/v1.2
SPARE_PITCH ?= 14

.PHONY: spares spare-repair spare-final spare-views
spares: $(SPARE_BUILD)/spares/spares.odb
spare-repair: $(SPARE_BUILD)/eco/eco.odb
spare-final: $(SPARE_BUILD)/final/$(TOP).gds
spare-views: $(SPARE_BUILD)/views/stamp.done

$(SPARE_BUILD)/spares/stamp: $(ECO_BUILD)/final/final.odb $(ECO_BUILD)/patch/scan_chains.tsv flow/spares.tcl flow/spare_group.tsv \
		$(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SPARE_PITCH))

$(SPARE_BUILD)/spares/spares.odb: private override THREADS = 4
$(SPARE_BUILD)/spares/spares.odb: $(SPARE_BUILD)/spares/stamp
	@rm -rf $(SPARE_BUILD)/spares/reports
	$(call logged,env STAGE_DIR=$(SPARE_BUILD)/spares DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) INPUT_DB=$(ECO_BUILD)/final/final.odb \
		CHAIN_MAP=$(ECO_BUILD)/patch/scan_chains.tsv SPARE_GROUP=flow/spare_group.tsv SPARE_PITCH=$(SPARE_PITCH) CORNERS="slow fast" \
		$(PNR_RUN) flow/spares.tcl,$(SPARE_BUILD)/spares/spares.log)
	@grep -E '^(groups|placed|routed|cells|router)' $(SPARE_BUILD)/spares/reports/spares.txt

$(SPARE_BUILD)/spares/spare_map.tsv: $(SPARE_BUILD)/spares/spares.odb ;

# the release repair stage on the layout with spares
$(SPARE_BUILD)/eco/stamp: $(SPARE_BUILD)/spares/spares.odb flow/eco.tcl flow/final_timing.tcl flow/clock_report.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(SPARE_BUILD)/eco/eco.odb: private override THREADS = 4
$(SPARE_BUILD)/eco/eco.odb: $(SPARE_BUILD)/eco/stamp
	@rm -rf $(SPARE_BUILD)/eco/reports $(SPARE_BUILD)/eco/*.log $(SPARE_BUILD)/eco/repair_*
	$(call logged,$(call layout,eco,INPUT_DB=$(SPARE_BUILD)/spares/spares.odb CORNERS="slow fast" STAGE_DIR=$(SPARE_BUILD)/eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)),$(SPARE_BUILD)/eco/eco.log)
	@if grep -E '$(STEP_LOG_FAULTS)' $(SPARE_BUILD)/eco/*.log; then echo "$(SPARE_BUILD)/eco: a constraint names nothing or fails"; exit 1; fi
	@cat $(SPARE_BUILD)/eco/reports/eco.txt

# final layout, netlist and parasitics, timing, the merged GDS and a picture with the spares marked
spare_final_timing = env INPUT_DB=$(SPARE_BUILD)/final/final.odb SPEF=$(SPARE_BUILD)/final/$(TOP).spef MODE=$(1) \
	MODE_SDC=constraints/$(1).sdc CORNERS=$(2) REPORT=$(SPARE_BUILD)/final/reports/timing_$(1)_$(2).txt STAGE_DIR=$(SPARE_BUILD)/final \
	$(PNR_RUN) flow/final_timing.tcl

$(SPARE_BUILD)/final/stamp: $(SPARE_BUILD)/eco/eco.odb $(SPARE_BUILD)/spares/spare_map.tsv flow/final.tcl flow/final_timing.tcl \
		flow/clock_report.tcl flow/merge_gds.py flow/layout_image.py $(SETUP) $(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(SPARE_BUILD)/final/$(TOP).gds: $(SPARE_BUILD)/final/stamp
	$(call logged,$(call layout,final,INPUT_DB=$(SPARE_BUILD)/eco/eco.odb STAGE_DIR=$(SPARE_BUILD)/final),$(SPARE_BUILD)/final/final.log)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call logged,$(call spare_final_timing,$(mode),$(corner)),$(SPARE_BUILD)/final/timing_$(mode)_$(corner).log)$(newline)))
	$(foreach mode,func shift,$(call logged,$(call clock_report,$(SPARE_BUILD)/final/final.odb,$(mode),$(SPARE_BUILD)/final/reports/clock_$(mode).txt,SPEF=$(SPARE_BUILD)/final/$(TOP).spef),$(SPARE_BUILD)/final/clock_$(mode).log)$(newline))
	@awk -F'\t' '!/^#/ {print $$1}' $(SPARE_BUILD)/spares/spare_map.tsv > $(SPARE_BUILD)/final/spare_cells.txt
	$(call logged,klayout -zz -r flow/layout_image.py -rd design=$(abspath $(SPARE_BUILD)/final/$(TOP).def) \
		-rd lefs="$(KIT_LEFS)" -rd added=$(abspath $(SPARE_BUILD)/final/spare_cells.txt) -rd added_label="spare cells" \
		-rd out=$(abspath $(SPARE_BUILD)/final/layout.png),$(SPARE_BUILD)/final/layout_image.log)
	$(call logged,klayout -zz -r flow/merge_gds.py -rd design=$(abspath $(SPARE_BUILD)/final/$(TOP).def) \
		-rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
		-rd top=$(TOP) -rd empty='fakeram.*' -rd out=$(abspath $@),$(SPARE_BUILD)/final/merge_gds.log)
	@cat $(SPARE_BUILD)/final/reports/cells.txt $(foreach mode,$(MODES),$(foreach corner,slow fast,$(SPARE_BUILD)/final/reports/timing_$(mode)_$(corner).txt)) \
		$(SPARE_BUILD)/final/reports/clock_func.txt $(SPARE_BUILD)/final/reports/clock_shift.txt

# hand-off views of release 1.2, with the spare map, beside those of 1.0 and 1.1
SPARE_VIEWS := $(SPARE_BUILD)/views

$(SPARE_VIEWS)/stamp: $(SPARE_BUILD)/final/$(TOP).gds $(ECO_BUILD)/patch/scan_chains.tsv flow/views.tcl flow/views_sdc.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(SPARE_VIEWS)/stamp.done: $(SPARE_VIEWS)/stamp
	@rm -rf $(SPARE_VIEWS)/files && mkdir -p $(SPARE_VIEWS)/files
	$(foreach corner,slow fast,$(call logged,env INPUT_DB=$(SPARE_BUILD)/final/final.odb CORNERS=$(corner) VIEWS_DIR=$(SPARE_VIEWS)/files \
		DESIGN_TOP=$(TOP) STAGE_DIR=$(SPARE_VIEWS) $(PNR_RUN) flow/views.tcl,$(SPARE_VIEWS)/views_$(corner).log)$(newline))
	$(foreach mode,$(MODES),$(call logged,env INPUT_DB=$(SPARE_BUILD)/final/final.odb SPEF=$(SPARE_BUILD)/final/$(TOP).spef MODE=$(mode) \
		MODE_SDC=constraints/$(mode).sdc VIEWS_DIR=$(SPARE_VIEWS)/files DESIGN_TOP=$(TOP) STAGE_DIR=$(SPARE_VIEWS) \
		$(PNR_RUN) flow/views_sdc.tcl,$(SPARE_VIEWS)/sdc_$(mode).log)$(newline))
	@cp $(SPARE_BUILD)/final/$(TOP).v $(SPARE_BUILD)/final/$(TOP).gds $(SPARE_VIEWS)/files/
	@cp $(ECO_BUILD)/patch/scan_chains.tsv $(SPARE_VIEWS)/files/$(TOP)_scan_chains.tsv
	@cp $(SPARE_BUILD)/spares/spare_map.tsv $(SPARE_VIEWS)/files/$(TOP)_spares.tsv
	@ls $(SPARE_VIEWS)/files
	@touch $@

# release 1.3: the offset-limited flag as a metal-only change of the release 1.2 layout
# Its sources are those of release 1.1 with eco/offset_limited.patch on top, and its cases come from the
# patched generator. The release 1.1 faults are applied to these sources too, beside the flag's own.
METAL_BUILD := $(BUILD)/v1.3
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCH := eco/offset_limited.patch
METAL_DESIGN_JSON := eco/metal_design.json
METAL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN_JSON))

.PHONY: metal-sources metal-synth
metal-sources: $(METAL_SRC)/applied
metal-synth: $(METAL_BUILD)/synth/$(TOP).v

$(METAL_SRC)/stamp: $(ECO_PATCH) $(METAL_PATCH) $(ECO_SOURCES) $(wildcard eco/faults/*.patch eco/metal_faults/*.patch) FORCE
	$(call stamp,$(TOP))

$(METAL_SRC)/applied: $(METAL_SRC)/stamp
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(METAL_BUILD)/faults
	@cp -r rtl tb model tests $(METAL_SRC)/
	@patch -s -p1 -d $(METAL_SRC) < $(ECO_PATCH)
	@patch -s -p1 -d $(METAL_SRC) < $(METAL_PATCH)
	@rm -rf $(METAL_SRC)/tests/cases
	@cd $(METAL_SRC) && python3 -B tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@mkdir -p $(METAL_BUILD)/faults
	@for fault in eco/faults/*.patch; do sed 's|build/v1\.1/src/|build/v1.3/src/|g' $$fault > $(METAL_BUILD)/faults/$$(basename $$fault); done
	@cp $< $@

# synthesis of the patched RTL, with the release script and constraints: the reference for equivalence
$(METAL_BUILD)/synth/stamp: $(METAL_SRC)/applied $(SDC_FILES) $(SYNTH_SCRIPT) $(METAL_DESIGN_JSON) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TOP))

$(METAL_BUILD)/synth/$(TOP).v: $(METAL_BUILD)/synth/stamp
	@rm -rf $(METAL_BUILD)/synth/stages
	$(call logged,env DESIGN_TOP=$(TOP) RTL_FILES="$(METAL_RTL)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(METAL_BUILD)/synth THREADS=$(THREADS) $(SYNTH_RUN),$(METAL_BUILD)/synth/synth.log)
	@grep -E '$(SYNTH_SUMMARY)' $(METAL_BUILD)/synth/synth.log || true

# the change on the release 1.2 final database
# Pins move as eco/offset_limited_spares.tsv says, and the nets that gain or lose a pin are routed whole,
# on METAL_LAYERS alone, in a copy of the layout where every other net is a special net. Their routes
# are then spliced into the layout. The stage runs on four threads whatever THREADS is, so that its
# result does not change with it.
METAL_MAP := eco/offset_limited_spares.tsv
METAL_LAYERS ?= M2-M4
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: metal-edit metal-route metal metal-repair metal-final metal-views
metal-edit: $(METAL_BUILD)/edit/edit.odb
metal-route: $(METAL_BUILD)/route/routed.def
metal: $(METAL_BUILD)/metal/metal.odb
metal-repair: $(METAL_BUILD)/eco/eco.odb
metal-final: $(METAL_BUILD)/final/$(TOP).gds
metal-views: $(METAL_BUILD)/views/stamp.done

$(METAL_BUILD)/edit/stamp: $(SPARE_BUILD)/final/final.odb $(SPARE_BUILD)/spares/spare_map.tsv $(ECO_BUILD)/patch/scan_chains.tsv \
		$(METAL_MAP) flow/metal.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_BUILD)/edit/edit.odb: private override THREADS = 4
$(METAL_BUILD)/edit/edit.odb: $(METAL_BUILD)/edit/stamp
	@rm -rf $(METAL_BUILD)/edit/reports
	$(call logged,env STAGE_DIR=$(METAL_BUILD)/edit DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) INPUT_DB=$(SPARE_BUILD)/final/final.odb \
		CHANGE_MAP=$(METAL_MAP) CHAIN_MAP=$(ECO_BUILD)/patch/scan_chains.tsv SPARE_MAP=$(SPARE_BUILD)/spares/spare_map.tsv \
		$(PNR_RUN) flow/metal.tcl,$(METAL_BUILD)/edit/edit.log)
	@cat $(METAL_BUILD)/edit/reports/edit.txt

$(METAL_BUILD)/edit/scan_chains.tsv $(METAL_BUILD)/edit/spare_map.tsv $(METAL_BUILD)/edit/changed_nets.txt: $(METAL_BUILD)/edit/edit.odb ;

$(METAL_BUILD)/route/stamp: $(METAL_BUILD)/edit/edit.odb flow/metal_hold.py flow/metal_route.tcl $(SETUP) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(METAL_LAYERS))

$(METAL_BUILD)/route/routed.def: private override THREADS = 4
$(METAL_BUILD)/route/routed.def: $(METAL_BUILD)/route/stamp
	@rm -rf $(METAL_BUILD)/route/reports
	$(call logged,python3 flow/metal_hold.py hold $(METAL_BUILD)/edit/edit.def $(METAL_BUILD)/edit/changed_nets.txt $(TECH_LEF) \
		$(METAL_BUILD)/route/held.def,$(METAL_BUILD)/route/hold.log)
	$(call logged,env STAGE_DIR=$(METAL_BUILD)/route HELD_DEF=$(METAL_BUILD)/route/held.def METAL_LAYERS=$(METAL_LAYERS) \
		$(PNR_RUN) flow/metal_route.tcl,$(METAL_BUILD)/route/route.log)
	@grep -E '^\[INFO DRT-0199\]|Number of violations|Total wire length' $(METAL_BUILD)/route/route.log | tail -4

$(METAL_BUILD)/metal/stamp: $(METAL_BUILD)/route/routed.def flow/metal_hold.py flow/metal_load.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_BUILD)/metal/metal.odb: private override THREADS = 4
$(METAL_BUILD)/metal/metal.odb: $(METAL_BUILD)/metal/stamp
	@rm -rf $(METAL_BUILD)/metal/reports && mkdir -p $(METAL_BUILD)/metal/reports
	$(call logged,python3 flow/metal_hold.py splice $(METAL_BUILD)/edit/edit.def $(METAL_BUILD)/route/routed.def \
		$(METAL_BUILD)/edit/changed_nets.txt $(METAL_BUILD)/metal/metal.def,$(METAL_BUILD)/metal/splice.log)
	$(call logged,env STAGE_DIR=$(METAL_BUILD)/metal METAL_DEF=$(METAL_BUILD)/metal/metal.def CHANGE_MAP=$(METAL_MAP) \
		SDC_FILE=$(FLOW_SDC) $(PNR_RUN) flow/metal_load.tcl,$(METAL_BUILD)/metal/load.log)
	$(call logged,python3 flow/metal_hold.py compare $(SPARE_BUILD)/final/$(TOP).def $(METAL_BUILD)/metal/metal.def \
		$(METAL_BUILD)/edit/changed_nets.txt $(METAL_BUILD)/metal/reports/compare.txt,$(METAL_BUILD)/metal/compare.log)
	@cat $(METAL_BUILD)/metal/reports/metal.txt $(METAL_BUILD)/metal/compare.log

# the release repair stage reports on the change and must find nothing to fix, since it adds cells
$(METAL_BUILD)/eco/stamp: $(METAL_BUILD)/metal/metal.odb flow/eco.tcl flow/final_timing.tcl flow/clock_report.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(METAL_BUILD)/eco/eco.odb: private override THREADS = 4
$(METAL_BUILD)/eco/eco.odb: $(METAL_BUILD)/eco/stamp
	@rm -rf $(METAL_BUILD)/eco/reports $(METAL_BUILD)/eco/*.log $(METAL_BUILD)/eco/repair_*
	$(call logged,$(call layout,eco,INPUT_DB=$(METAL_BUILD)/metal/metal.odb CORNERS="slow fast" STAGE_DIR=$(METAL_BUILD)/eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)),$(METAL_BUILD)/eco/eco.log)
	@cat $(METAL_BUILD)/eco/reports/eco.txt
	@grep -q '^nothing to fix' $(METAL_BUILD)/eco/reports/eco.txt && cmp -s $@ $(METAL_BUILD)/metal/metal.odb || \
		{ rm -f $@; echo "$(METAL_BUILD)/eco: the repair stage would change the metal-only release; mend the miss with spares or wiring"; exit 1; }

# final layout, netlist and parasitics, timing, the merged GDS and a picture with the used spares marked
metal_final_timing = env INPUT_DB=$(METAL_BUILD)/final/final.odb SPEF=$(METAL_BUILD)/final/$(TOP).spef MODE=$(1) \
	MODE_SDC=constraints/$(1).sdc CORNERS=$(2) REPORT=$(METAL_BUILD)/final/reports/timing_$(1)_$(2).txt STAGE_DIR=$(METAL_BUILD)/final \
	$(PNR_RUN) flow/final_timing.tcl

$(METAL_BUILD)/final/stamp: $(METAL_BUILD)/eco/eco.odb flow/final.tcl flow/final_timing.tcl flow/clock_report.tcl flow/merge_gds.py \
		flow/layout_image.py $(SETUP) $(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_BUILD)/final/$(TOP).gds: $(METAL_BUILD)/final/stamp
	$(call logged,$(call layout,final,INPUT_DB=$(METAL_BUILD)/eco/eco.odb STAGE_DIR=$(METAL_BUILD)/final),$(METAL_BUILD)/final/final.log)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call logged,$(call metal_final_timing,$(mode),$(corner)),$(METAL_BUILD)/final/timing_$(mode)_$(corner).log)$(newline)))
	$(foreach mode,func shift,$(call logged,$(call clock_report,$(METAL_BUILD)/final/final.odb,$(mode),$(METAL_BUILD)/final/reports/clock_$(mode).txt,SPEF=$(METAL_BUILD)/final/$(TOP).spef),$(METAL_BUILD)/final/clock_$(mode).log)$(newline))
	@awk -F'\t' '!/^#/ && $$9 != "-" {print $$1}' $(METAL_BUILD)/edit/spare_map.tsv > $(METAL_BUILD)/final/used_spares.txt
	$(call logged,klayout -zz -r flow/layout_image.py -rd design=$(abspath $(METAL_BUILD)/final/$(TOP).def) \
		-rd lefs="$(KIT_LEFS)" -rd added=$(abspath $(METAL_BUILD)/final/used_spares.txt) -rd added_label="used spares" \
		-rd nets=$(abspath $(METAL_BUILD)/edit/changed_nets.txt) -rd out=$(abspath $(METAL_BUILD)/final/layout.png),$(METAL_BUILD)/final/layout_image.log)
	$(call logged,klayout -zz -r flow/merge_gds.py -rd design=$(abspath $(METAL_BUILD)/final/$(TOP).def) \
		-rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
		-rd top=$(TOP) -rd empty='fakeram.*' -rd out=$(abspath $@),$(METAL_BUILD)/final/merge_gds.log)
	@cat $(METAL_BUILD)/final/reports/cells.txt $(foreach mode,$(MODES),$(foreach corner,slow fast,$(METAL_BUILD)/final/reports/timing_$(mode)_$(corner).txt)) \
		$(METAL_BUILD)/final/reports/clock_func.txt $(METAL_BUILD)/final/reports/clock_shift.txt

# hand-off views of release 1.3, with the new chain map and the spare map with the used spares marked
METAL_VIEWS := $(METAL_BUILD)/views

$(METAL_VIEWS)/stamp: $(METAL_BUILD)/final/$(TOP).gds $(METAL_BUILD)/edit/scan_chains.tsv flow/views.tcl flow/views_sdc.tcl $(SETUP) \
		$(SDC_FILES) $(foreach mode,$(MODES),constraints/$(mode).sdc) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_VIEWS)/stamp.done: $(METAL_VIEWS)/stamp
	@rm -rf $(METAL_VIEWS)/files && mkdir -p $(METAL_VIEWS)/files
	$(foreach corner,slow fast,$(call logged,env INPUT_DB=$(METAL_BUILD)/final/final.odb CORNERS=$(corner) VIEWS_DIR=$(METAL_VIEWS)/files \
		DESIGN_TOP=$(TOP) STAGE_DIR=$(METAL_VIEWS) $(PNR_RUN) flow/views.tcl,$(METAL_VIEWS)/views_$(corner).log)$(newline))
	$(foreach mode,$(MODES),$(call logged,env INPUT_DB=$(METAL_BUILD)/final/final.odb SPEF=$(METAL_BUILD)/final/$(TOP).spef MODE=$(mode) \
		MODE_SDC=constraints/$(mode).sdc VIEWS_DIR=$(METAL_VIEWS)/files DESIGN_TOP=$(TOP) STAGE_DIR=$(METAL_VIEWS) \
		$(PNR_RUN) flow/views_sdc.tcl,$(METAL_VIEWS)/sdc_$(mode).log)$(newline))
	@cp $(METAL_BUILD)/final/$(TOP).v $(METAL_BUILD)/final/$(TOP).gds $(METAL_VIEWS)/files/
	@cp $(METAL_BUILD)/edit/scan_chains.tsv $(METAL_VIEWS)/files/$(TOP)_scan_chains.tsv
	@cp $(METAL_BUILD)/edit/spare_map.tsv $(METAL_VIEWS)/files/$(TOP)_spares.tsv
	@ls $(METAL_VIEWS)/files
	@touch $@

# release 2.0: the 1.2 GHz grade of the release 1.3 function, a new layout from synthesis
# Its sources are those of release 1.3 with eco/speed_grade.patch on top, and its cases come from the
# patched generator. The release 1.0 stages build it in a folder of its own, with the grade's period
# (FUNC_PERIOD, which the constraints read), its flow constraints, the outline and pins of the release 1.3
# final DEF, and spare groups by the release 1.2 stage between routing and the repair stage.
GRADE_BUILD := $(BUILD)/v2.0
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCH := eco/speed_grade.patch
GRADE_DESIGN_JSON := eco/grade_design.json
GRADE_PERIOD := 833
GRADE_SDC := constraints/grade_flow.sdc
GRADE_OUTLINE := flow/release13_outline.def
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1200.toml
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN_JSON) FLOW_SDC=$(GRADE_SDC) \
	FUNC_PERIOD=$(GRADE_PERIOD) SYNTH_EFFORT=high M7_PITCH=5.4 MEMORY_FEED_FAR_REACH=180 CLOCK_BALANCE=66 STAMP_EXTRA="grade $(GRADE_PERIOD) high 5.4" OUTLINE_DEF=$(GRADE_OUTLINE) \
	REPAIR_INPUT=$(GRADE_BUILD)/spares/spares.odb VIEWS_SPARE_MAP=$(GRADE_BUILD)/spares/spare_map.tsv \
	IMAGE_INPUTS=$(GRADE_BUILD)/final/spare_cells.txt \
	IMAGE_OPTIONS='-rd added=$(abspath $(GRADE_BUILD)/final/spare_cells.txt) -rd added_label="spare cells"'

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-route grade-spares grade-repair grade-final grade-views
grade-sources: $(GRADE_SRC)/applied

$(GRADE_SRC)/stamp: $(ECO_PATCH) $(METAL_PATCH) $(wildcard $(GRADE_PATCH)) $(ECO_SOURCES) \
		$(wildcard eco/faults/*.patch eco/metal_faults/*.patch) FORCE
	$(call stamp,$(TOP))

$(GRADE_SRC)/applied: $(GRADE_SRC)/stamp
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(GRADE_BUILD)/faults
	@cp -r rtl tb model tests $(GRADE_SRC)/
	@patch -s -p1 -d $(GRADE_SRC) < $(ECO_PATCH)
	@patch -s -p1 -d $(GRADE_SRC) < $(METAL_PATCH)
	$(if $(wildcard $(GRADE_PATCH)),@patch -s -p1 -d $(GRADE_SRC) < $(GRADE_PATCH))
	@rm -rf $(GRADE_SRC)/tests/cases
	@cd $(GRADE_SRC) && python3 -B tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@mkdir -p $(GRADE_BUILD)/faults
	@for fault in eco/faults/*.patch; do sed 's|build/v1\.1/src/|build/v2.0/src/|g' $$fault > $(GRADE_BUILD)/faults/$$(basename $$fault); done
	@for fault in eco/metal_faults/*.patch; do sed 's|build/v1\.3/src/|build/v2.0/src/|g' $$fault > $(GRADE_BUILD)/faults/$$(basename $$fault); done
	@cp $< $@

grade-synth grade-floorplan grade-place grade-cts grade-route grade-spares grade-repair grade-final grade-views: \
		grade-%: $(GRADE_SRC)/applied
	@$(GRADE_MAKE) $(patsubst spares,$(GRADE_BUILD)/spares/spares.odb,$(patsubst repair,eco,$*))

# the outline and signal pins of release 1.3, which the grade's floorplan takes (flow/outline_def.py writes
# them, and signoff-inputs compares them with the release 1.3 layout)
.PHONY: grade-outline
grade-outline: $(METAL_BUILD)/final/$(TOP).gds
	python3 flow/outline_def.py $(METAL_BUILD)/final/$(TOP).def --source "release 1.3" > $(GRADE_OUTLINE)

# spare groups in a routed layout, by the release 1.2 stage and group table, for the grade
$(BUILD)/spares/stamp: $(BUILD)/route/route.odb $(BUILD)/place/scan_chains.tsv flow/spares.tcl flow/spare_group.tsv \
		$(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SPARE_PITCH))

$(BUILD)/spares/spares.odb: private override THREADS = 4
$(BUILD)/spares/spares.odb: $(BUILD)/spares/stamp
	@rm -rf $(BUILD)/spares/reports
	$(call logged,env STAGE_DIR=$(BUILD)/spares DESIGN_TOP=$(TOP) SDC_FILE=$(FLOW_SDC) INPUT_DB=$(BUILD)/route/route.odb \
		CHAIN_MAP=$(BUILD)/place/scan_chains.tsv SPARE_GROUP=flow/spare_group.tsv SPARE_PITCH=$(SPARE_PITCH) CORNERS="slow fast" \
		$(PNR_RUN) flow/spares.tcl,$(BUILD)/spares/spares.log)
	@grep -E '^(groups|placed|routed|cells|router)' $(BUILD)/spares/reports/spares.txt

$(BUILD)/spares/spare_map.tsv: $(BUILD)/spares/spares.odb ;

$(BUILD)/final/spare_cells.txt: $(BUILD)/spares/spare_map.tsv
	@mkdir -p $(@D)
	@awk -F'\t' '!/^#/ {print $$1}' $< > $@


# the project's own scripts on the grade's layout: the release 1.0 checks with the grade's chain map, the
# spares by the release 1.2 plan, and the floorplan and scan check of its database
GRADE_CHECKS = CHECK_NETLIST=$(GRADE_BUILD)/final/$(TOP).v CHECK_DEF=$(GRADE_BUILD)/final/$(TOP).def \
	CHECK_DB=$(GRADE_BUILD)/final/final.odb CHAIN_MAP=$(GRADE_BUILD)/place/scan_chains.tsv DESIGN_JSON=$(GRADE_DESIGN_JSON) \
	CHECKS=$(GRADE_BUILD)/checks SPARE_DEF=$(GRADE_BUILD)/final/$(TOP).def

.PHONY: grade-checks
grade-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares $(GRADE_CHECKS) || status=1; \
	env INPUT_DB=$(GRADE_BUILD)/final/final.odb FLOORPLAN_REPORT=$(GRADE_BUILD)/floorplan/floorplan.txt STAGE_DIR=$(GRADE_BUILD)/place ROUTED=1 \
		$(PNR_RUN) flow/check_floorplan.tcl > $(GRADE_BUILD)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(GRADE_BUILD)/final/check_floorplan.log; \
	exit $$status

# release 2.1: the 1.2 GHz grade at lower power, a new layout from synthesis
# Its sources are those of release 2.0 with eco/power_recovery.patch on top, and the grade's stages and
# settings build it in a folder of its own. A power stage between the spares and the repair stage gives
# cells with setup to spare a slower threshold voltage, and the repair stage then mends what misses.
POWER_BUILD := $(BUILD)/v2.1
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCH := eco/power_recovery.patch
POWER_DESIGN_JSON := eco/power_design.json
POWER_SIGNOFF_CONFIG := signoff/$(TOP)_power.toml
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) DESIGN_JSON=$(POWER_DESIGN_JSON) FLOW_SDC=$(GRADE_SDC) \
	FUNC_PERIOD=$(GRADE_PERIOD) SYNTH_EFFORT=high M7_PITCH=5.4 MEMORY_FEED_FAR_REACH=180 CLOCK_BALANCE=66 ROUTE_HOLD_MARGIN=0 SPARE_PITCH=15 \
	STAMP_EXTRA="power $(GRADE_PERIOD) high 5.4" OUTLINE_DEF=$(GRADE_OUTLINE) \
	REPAIR_INPUT=$(POWER_BUILD)/recover/recover.odb VIEWS_SPARE_MAP=$(POWER_BUILD)/spares/spare_map.tsv \
	IMAGE_INPUTS=$(POWER_BUILD)/final/spare_cells.txt \
	IMAGE_OPTIONS='-rd added=$(abspath $(POWER_BUILD)/final/spare_cells.txt) -rd added_label="spare cells"'

.PHONY: power-sources power-synth power-floorplan power-place power-cts power-route power-spares power-recover power-repair power-final power-views power-equivalence
power-sources: $(POWER_SRC)/applied

$(POWER_SRC)/stamp: $(ECO_PATCH) $(METAL_PATCH) $(GRADE_PATCH) $(wildcard $(POWER_PATCH)) $(ECO_SOURCES) \
		$(wildcard eco/faults/*.patch eco/metal_faults/*.patch) FORCE
	$(call stamp,$(TOP))

$(POWER_SRC)/applied: $(POWER_SRC)/stamp
	@rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/model $(POWER_SRC)/tests $(POWER_BUILD)/faults
	@cp -r rtl tb model tests $(POWER_SRC)/
	@patch -s -p1 -d $(POWER_SRC) < $(ECO_PATCH)
	@patch -s -p1 -d $(POWER_SRC) < $(METAL_PATCH)
	@patch -s -p1 -d $(POWER_SRC) < $(GRADE_PATCH)
	$(if $(wildcard $(POWER_PATCH)),@patch -s -p1 -d $(POWER_SRC) < $(POWER_PATCH))
	@rm -rf $(POWER_SRC)/tests/cases
	@cd $(POWER_SRC) && python3 -B tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@mkdir -p $(POWER_BUILD)/faults
	@for fault in eco/faults/*.patch; do sed 's|build/v1\.1/src/|build/v2.1/src/|g' $$fault > $(POWER_BUILD)/faults/$$(basename $$fault); done
	@for fault in eco/metal_faults/*.patch; do sed 's|build/v1\.3/src/|build/v2.1/src/|g' $$fault > $(POWER_BUILD)/faults/$$(basename $$fault); done
	@cp $< $@

power-synth power-floorplan power-place power-cts power-route power-spares power-recover power-repair power-final power-views power-equivalence: \
		power-%: $(POWER_SRC)/applied
	@$(POWER_MAKE) $(patsubst recover,$(POWER_BUILD)/recover/recover.odb,$(patsubst spares,$(POWER_BUILD)/spares/spares.odb,$(patsubst repair,eco,$*)))

# threshold voltage by slack on the routed layout with spares, before the repair stage
# Only the threshold changes, so that no cell moves and no wire changes. The stage runs on four threads
# whatever THREADS is, so that its result does not change with it.
RECOVER_SETUP_MARGIN ?= 20
RECOVER_INSERTION_BOUND ?= 330

$(BUILD)/recover/stamp: $(BUILD)/spares/spares.odb flow/recover.tcl flow/recover_clock.tcl $(SETUP) $(SDC_FILES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(RECOVER_SETUP_MARGIN) $(RECOVER_INSERTION_BOUND))

$(BUILD)/recover/recover.odb: private override THREADS = 4
$(BUILD)/recover/recover.odb: $(BUILD)/recover/stamp
	@rm -rf $(BUILD)/recover/reports
	$(call logged,$(call layout,recover,INPUT_DB=$(BUILD)/spares/spares.odb CORNERS=slow RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) \
		RECOVER_INSERTION_BOUND=$(RECOVER_INSERTION_BOUND)),$(BUILD)/recover/recover.log)
	@cat $(BUILD)/recover/reports/recover.txt

# power of a final layout by class, unit and threshold voltage, for each workload
# The power of each cell is the sign-off's own (its power check's table), so a whole sign-off run of the
# workload must come first. The clock pin share of each flop is computed again from the run's parasitics
# and activity with the flop's other pins held still, and each gate is given the unit of its loads.
BREAKDOWN_BUILD ?= $(POWER_BUILD)
BREAKDOWN_RUN ?= build/signoff/$(TOP)-power
BREAKDOWN_POWER ?= signoff/power_recovery
BREAKDOWN_RELEASE ?= release 2.1

.PHONY: power-breakdown grade-power-breakdown
power-breakdown:
	@for workload in func shift; do \
		mkdir -p $(BREAKDOWN_BUILD)/power/$$workload; \
		env NETLIST=$(BREAKDOWN_BUILD)/final/$(TOP).v SPEF=$(BREAKDOWN_RUN)-$$workload/parasitics/SS.spef \
			ACTIVITY=$(BREAKDOWN_RUN)-$$workload/activity/activity.tcl MODE_SDC=constraints/$$workload.sdc \
			FUNC_PERIOD=$(GRADE_PERIOD) DESIGN_TOP=$(TOP) OUT_DIR=$(BREAKDOWN_BUILD)/power/$$workload \
			sta -no_splash -exit flow/power_breakdown.tcl > $(BREAKDOWN_BUILD)/power/$$workload/breakdown.log 2>&1 \
			|| { tail -5 $(BREAKDOWN_BUILD)/power/$$workload/breakdown.log; exit 1; }; \
		python3 flow/power_breakdown.py --cells $(BREAKDOWN_RUN)-$$workload/power/instances.tsv \
			--loads $(BREAKDOWN_BUILD)/power/$$workload/loads.tsv --clock-pins $(BREAKDOWN_BUILD)/power/$$workload/clock_pins.tsv \
			--activity $(BREAKDOWN_RUN)-$$workload/activity/activity.tcl --power-file $(BREAKDOWN_POWER)_$$workload.toml \
			--signoff-report $(BREAKDOWN_RUN)-$$workload/report.json \
			--title "$(BREAKDOWN_RELEASE), $$workload workload at SS ($(BREAKDOWN_BUILD)/final, $(BREAKDOWN_RUN)-$$workload)" \
			> $(BREAKDOWN_BUILD)/power/breakdown_$$workload.txt || exit 1; \
		cat $(BREAKDOWN_BUILD)/power/breakdown_$$workload.txt; \
	done

grade-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown BREAKDOWN_BUILD=$(GRADE_BUILD) BREAKDOWN_RUN=build/signoff/$(TOP)-1200 \
		BREAKDOWN_POWER=signoff/power_1200 BREAKDOWN_RELEASE="release 2.0"

# the project's own scripts on the layout of release 2.1, as on release 2.0
POWER_CHECKS = CHECK_NETLIST=$(POWER_BUILD)/final/$(TOP).v CHECK_DEF=$(POWER_BUILD)/final/$(TOP).def \
	CHECK_DB=$(POWER_BUILD)/final/final.odb CHAIN_MAP=$(POWER_BUILD)/place/scan_chains.tsv DESIGN_JSON=$(POWER_DESIGN_JSON) \
	CHECKS=$(POWER_BUILD)/checks SPARE_DEF=$(POWER_BUILD)/final/$(TOP).def

.PHONY: power-checks
power-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(POWER_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares $(POWER_CHECKS) || status=1; \
	env INPUT_DB=$(POWER_BUILD)/final/final.odb FLOORPLAN_REPORT=$(POWER_BUILD)/floorplan/floorplan.txt STAGE_DIR=$(POWER_BUILD)/place ROUTED=1 \
		$(PNR_RUN) flow/check_floorplan.tcl > $(POWER_BUILD)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(POWER_BUILD)/final/check_floorplan.log; \
	exit $$status

# releases 1.4 and 2.2: releases 1.3 and 2.1 with eco/interface_fixes.patch, each a new layout
# The patch applies on top of the patches of its release. Release 1.4 is laid out from synthesis by the
# grade's stages at 943 ps, with spare groups between routing and the repair stage, and release 2.2 by
# the stages and settings of release 2.1. Both keep the outline, pins and pin order of release 1.3.
# The repair stage of release 2.2 mends setup to 25 ps, because the sign-off, with the wires at their
# maximum resistance and capacitance, read the paths from the accumulator write enable register across
# the die to the memories 14 to 21 ps slower than the flow: -2.5 ps against +11.6 ps, and then -0.9 ps
# against +15.5 ps with a margin of 15 ps.
# Release 2.2 places its spare groups on the 14 um lattice of releases 1.2, 1.4 and 2.0, because on release
# 2.1's 15 um lattice its layout left a logic cell 20.08 um from the nearest full group, against 20 um.
# Release 1.4 repairs hold to 10 ps, because the sign-off read the shift port path from ref_tdata[3] at
# -0.3 ps at FF where the flow read +5.2 ps.
# Release 1.4 takes the grade's M7 straps every 5.4 um as well: with them every 10.8 um its functional
# drop came to 2.29% on VDD in the search column, against the limit of 2.4%.
FIXES_PATCH := eco/interface_fixes.patch
FIXES_FAULTS = $(wildcard eco/fixes_faults/*.patch)

RELEASE14_BUILD := $(BUILD)/v1.4
RELEASE14_SRC := $(RELEASE14_BUILD)/src
RELEASE14_DESIGN_JSON := eco/release14_design.json
RELEASE14_SIGNOFF_CONFIG := signoff/$(TOP)_release14.toml
RELEASE14_PERIOD := 943
RELEASE14_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE14_BUILD) DESIGN_JSON=$(RELEASE14_DESIGN_JSON) FLOW_SDC=$(GRADE_SDC) \
	FUNC_PERIOD=$(RELEASE14_PERIOD) SYNTH_EFFORT=high M7_PITCH=5.4 MEMORY_FEED_FAR_REACH=180 CLOCK_BALANCE=66 ECO_HOLD_MARGIN=10 \
	STAMP_EXTRA="release14 $(RELEASE14_PERIOD) high 5.4" OUTLINE_DEF=$(GRADE_OUTLINE) \
	REPAIR_INPUT=$(RELEASE14_BUILD)/spares/spares.odb VIEWS_SPARE_MAP=$(RELEASE14_BUILD)/spares/spare_map.tsv \
	IMAGE_INPUTS=$(RELEASE14_BUILD)/final/spare_cells.txt \
	IMAGE_OPTIONS='-rd added=$(abspath $(RELEASE14_BUILD)/final/spare_cells.txt) -rd added_label="spare cells"'

RELEASE22_BUILD := $(BUILD)/v2.2
RELEASE22_SRC := $(RELEASE22_BUILD)/src
RELEASE22_DESIGN_JSON := eco/release22_design.json
RELEASE22_SIGNOFF_CONFIG := signoff/$(TOP)_release22.toml
RELEASE22_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE22_BUILD) DESIGN_JSON=$(RELEASE22_DESIGN_JSON) FLOW_SDC=$(GRADE_SDC) \
	FUNC_PERIOD=$(GRADE_PERIOD) SYNTH_EFFORT=high M7_PITCH=5.4 MEMORY_FEED_FAR_REACH=180 CLOCK_BALANCE=66 ROUTE_HOLD_MARGIN=0 SPARE_PITCH=14 \
	ECO_SETUP_MARGIN=25 STAMP_EXTRA="release22 $(GRADE_PERIOD) high 5.4" OUTLINE_DEF=$(GRADE_OUTLINE) \
	REPAIR_INPUT=$(RELEASE22_BUILD)/recover/recover.odb VIEWS_SPARE_MAP=$(RELEASE22_BUILD)/spares/spare_map.tsv \
	IMAGE_INPUTS=$(RELEASE22_BUILD)/final/spare_cells.txt \
	IMAGE_OPTIONS='-rd added=$(abspath $(RELEASE22_BUILD)/final/spare_cells.txt) -rd added_label="spare cells"'

# patched sources of each release, with the cases of its generator and its planted faults
# $(1) build folder, $(2) the patches in order
define fixed_sources
	@rm -rf $(1)/src/rtl $(1)/src/tb $(1)/src/model $(1)/src/tests $(1)/faults
	@mkdir -p $(1)/src $(1)/faults
	@cp -r rtl tb model tests $(1)/src/
	$(foreach patch,$(2),@patch -s -p1 -d $(1)/src < $(patch)$(newline))
	@rm -rf $(1)/src/tests/cases
	@cd $(1)/src && python3 -B tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@for fault in eco/faults/*.patch; do sed 's|build/v1\.1/src/|$(1)/src/|g' $$fault > $(1)/faults/$$(basename $$fault); done
	@for fault in eco/metal_faults/*.patch; do sed 's|build/v1\.3/src/|$(1)/src/|g' $$fault > $(1)/faults/$$(basename $$fault); done
	@for fault in $(FIXES_FAULTS); do sed 's|build/v1\.4/src/|$(1)/src/|g' $$fault > $(1)/faults/$$(basename $$fault); done
endef

.PHONY: release14-sources release22-sources
release14-sources: $(RELEASE14_SRC)/applied
release22-sources: $(RELEASE22_SRC)/applied

$(RELEASE14_SRC)/stamp: $(ECO_PATCH) $(METAL_PATCH) $(FIXES_PATCH) $(ECO_SOURCES) \
		$(wildcard eco/faults/*.patch eco/metal_faults/*.patch) $(FIXES_FAULTS) FORCE
	$(call stamp,$(TOP))

$(RELEASE14_SRC)/applied: $(RELEASE14_SRC)/stamp
	$(call fixed_sources,$(RELEASE14_BUILD),$(ECO_PATCH) $(METAL_PATCH) $(FIXES_PATCH))
	@cp $< $@

$(RELEASE22_SRC)/stamp: $(ECO_PATCH) $(METAL_PATCH) $(GRADE_PATCH) $(POWER_PATCH) $(FIXES_PATCH) $(ECO_SOURCES) \
		$(wildcard eco/faults/*.patch eco/metal_faults/*.patch) $(FIXES_FAULTS) FORCE
	$(call stamp,$(TOP))

# The bench of either release reads the cases of release 1.4's sources, which both generate alike.
$(RELEASE22_SRC)/applied: $(RELEASE22_SRC)/stamp | $(RELEASE14_SRC)/applied
	$(call fixed_sources,$(RELEASE22_BUILD),$(ECO_PATCH) $(METAL_PATCH) $(GRADE_PATCH) $(POWER_PATCH) $(FIXES_PATCH))
	@cp $< $@

RELEASE_STAGES := synth floorplan place cts route spares repair final views equivalence check-floorplan

$(addprefix release14-,$(RELEASE_STAGES)): release14-%: $(RELEASE14_SRC)/applied
	@$(RELEASE14_MAKE) $(patsubst spares,$(RELEASE14_BUILD)/spares/spares.odb,$(patsubst repair,eco,$*))

$(addprefix release22-,$(RELEASE_STAGES) recover): release22-%: $(RELEASE22_SRC)/applied
	@$(RELEASE22_MAKE) $(patsubst recover,$(RELEASE22_BUILD)/recover/recover.odb,$(patsubst spares,$(RELEASE22_BUILD)/spares/spares.odb,$(patsubst repair,eco,$*)))

# the project's own scripts on each layout: the release 1.0 checks with the release's chain map, the
# spares by the release 1.2 plan, and the floorplan and scan check of its database
release_checks = CHECK_NETLIST=$(1)/final/$(TOP).v CHECK_DEF=$(1)/final/$(TOP).def CHECK_DB=$(1)/final/final.odb \
	CHAIN_MAP=$(1)/place/scan_chains.tsv DESIGN_JSON=$(2) CHECKS=$(1)/checks SPARE_DEF=$(1)/final/$(TOP).def RESET_PERIOD=$(3)

define run_release_checks
	@status=0; \
	$(MAKE) --no-print-directory checks $(call release_checks,$(1),$(2),$(3)) || status=1; \
	$(MAKE) --no-print-directory check-spares $(call release_checks,$(1),$(2),$(3)) || status=1; \
	env INPUT_DB=$(1)/final/final.odb FLOORPLAN_REPORT=$(1)/floorplan/floorplan.txt STAGE_DIR=$(1)/place ROUTED=1 \
		$(PNR_RUN) flow/check_floorplan.tcl > $(1)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(1)/final/check_floorplan.log; \
	exit $$status
endef

.PHONY: release14-checks release22-checks release14-ir-views release22-ir-views
release14-checks:
	$(call run_release_checks,$(RELEASE14_BUILD),$(RELEASE14_DESIGN_JSON),$(RELEASE14_PERIOD))

release22-checks:
	$(call run_release_checks,$(RELEASE22_BUILD),$(RELEASE22_DESIGN_JSON),$(GRADE_PERIOD))

release14-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-release14-func IR_RUN_SHIFT=build/signoff/$(TOP)-release14-shift \
		IR_VIEWS_DIR=$(RELEASE14_BUILD)/views/files/ir

release22-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-release22-func IR_RUN_SHIFT=build/signoff/$(TOP)-release22-shift \
		IR_VIEWS_DIR=$(RELEASE22_BUILD)/views/files/ir
	@mkdir -p $(RELEASE22_BUILD)/views/files/power
	@$(MAKE) --no-print-directory power-breakdown BREAKDOWN_BUILD=$(RELEASE22_BUILD) BREAKDOWN_RUN=build/signoff/$(TOP)-release22 \
		BREAKDOWN_RELEASE="release 2.2"
	@cp $(RELEASE22_BUILD)/power/breakdown_func.txt $(RELEASE22_BUILD)/power/breakdown_shift.txt $(RELEASE22_BUILD)/views/files/power/

# IR drop of both workloads from the sign-off's own output, for the hand-off views
# The whole sign-off of each workload writes its folder under build/ whatever BUILD is, so the folders
# are named from there.
IR_RUN_FUNC ?= build/signoff/$(TOP)-func
IR_RUN_SHIFT ?= build/signoff/$(TOP)-shift
IR_VIEWS_DIR = $(VIEWS_DIR)/files/ir

.PHONY: ir-views
ir-views:
	python3 flow/ir_results.py --run $(IR_RUN_FUNC) --workload func --out $(IR_VIEWS_DIR)
	python3 flow/ir_results.py --run $(IR_RUN_SHIFT) --workload shift --out $(IR_VIEWS_DIR)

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

ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

# Release 1.4 is placed from its own synthesis and proved equal to its RTL, and its sources run the
# lock, design, bench, mutant and coverage checks. Release 2.2 is placed after it for its own early
# sign-off, while its bench, mutants and coverage run beside the flow, and their output follows at the end.
# Both sources are written first, so that no two makes run their stamps at once.
.PHONY: eco-function metal-function grade-function power-function release22-function
ci:
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) --no-print-directory release14-sources || status=1; \
	$(MAKE) --no-print-directory release22-sources || status=1; \
	signoff run $(RELEASE22_SIGNOFF_CONFIG) --only design,bench,mutants,coverage > $(BUILD)/release22_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory release14-place || status=1; \
	$(MAKE) --no-print-directory release14-check-floorplan || status=1; \
	$(MAKE) --no-print-directory release14-equivalence || status=1; \
	signoff run $(RELEASE14_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage || status=1; \
	signoff run $(RELEASE14_SIGNOFF_CONFIG) --early $(RELEASE14_BUILD)/place/place.def || status=1; \
	$(MAKE) --no-print-directory release22-place || status=1; \
	signoff run $(RELEASE22_SIGNOFF_CONFIG) --early $(RELEASE22_BUILD)/place/place.def || status=1; \
	wait $$function || status=1; \
	cat $(BUILD)/release22_function.log; \
	exit $$status

release22-function: release14-sources release22-sources
	signoff run $(RELEASE22_SIGNOFF_CONFIG) --only design,bench,mutants,coverage

eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,mutants,coverage

metal-function: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) --only design,bench,mutants,coverage

grade-function: grade-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) --only design,bench,mutants,coverage

power-function: power-sources
	signoff run $(POWER_SIGNOFF_CONFIG) --only design,bench,mutants,coverage

# sign-off outside CI
# make signoff builds the layouts of releases 1.4 and 2.2 with their views, and runs the whole sign-off
# of both workloads of each, the project's own scripts on their layouts and their IR views, and release
# 2.2's power breakdown. The two releases go side by side, each with its runs one after another. Every
# part runs, and the target fails after the last one if any failed. SIGNOFF_FLAGS=--record renews the
# releases' rows of runs/signoff.csv. SIGNOFF_JOBS bounds the cores of each run, since the planted
# faults each build the bench at once and 17 of them overran 47 GB on 15 cores at 8 jobs. make
# signoff-release14 and make signoff-release22 run one release's part alone, and make signoff-all
# signs off the older releases, whose rules stay in this file.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
SPARE_SIGNOFF_CONFIG := signoff/$(TOP)_spares.toml
ECO_CHECKS = CHECK_NETLIST=$(ECO_BUILD)/final/$(TOP).v CHECK_DEF=$(ECO_BUILD)/final/$(TOP).def CHECK_DB=$(ECO_BUILD)/final/final.odb \
	CHAIN_MAP=$(ECO_BUILD)/patch/scan_chains.tsv DESIGN_JSON=$(ECO_DESIGN_JSON) CHECKS=$(ECO_BUILD)/checks
SPARE_CHECKS = CHECK_NETLIST=$(SPARE_BUILD)/final/$(TOP).v CHECK_DEF=$(SPARE_BUILD)/final/$(TOP).def \
	CHECK_DB=$(SPARE_BUILD)/final/final.odb CHAIN_MAP=$(ECO_BUILD)/patch/scan_chains.tsv DESIGN_JSON=$(ECO_DESIGN_JSON) \
	CHECKS=$(SPARE_BUILD)/checks SPARE_DEF=$(SPARE_BUILD)/final/$(TOP).def
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_CHECKS = CHECK_NETLIST=$(METAL_BUILD)/final/$(TOP).v CHECK_DEF=$(METAL_BUILD)/final/$(TOP).def \
	CHECK_DB=$(METAL_BUILD)/final/final.odb CHAIN_MAP=$(METAL_BUILD)/edit/scan_chains.tsv DESIGN_JSON=$(METAL_DESIGN_JSON) \
	CHECKS=$(METAL_BUILD)/checks SPARE_DEF=$(METAL_BUILD)/final/$(TOP).def SPARE_USED=$(METAL_BUILD)/edit/spare_map.tsv \
	MASK_BEFORE=$(SPARE_BUILD)/final/$(TOP).gds MASK_AFTER=$(METAL_BUILD)/final/$(TOP).gds
.PHONY: grade-ir-views power-ir-views signoff signoff-all signoff-inputs eco-checks eco-ir-views spare-checks spare-ir-views metal-checks metal-ir-views
# The sign-off of both releases holds their outline and pins to release 2.1's final DEF.
signoff-inputs: release14-views release22-views power-final
	@for build in $(RELEASE14_BUILD) $(RELEASE22_BUILD); do \
		python3 signoff/scripts/bump_sources.py $$build/pdn/bumps.txt > $$build/pdn/bumps.toml; \
		cmp -s $$build/pdn/bumps.toml signoff/bumps.toml || { echo "signoff/bumps.toml does not match the grid of \
			$$build/pdn; regenerate it with signoff/scripts/bump_sources.py"; exit 1; }; \
	done

signoff: signoff-inputs
	@status=0; \
	$(MAKE) --no-print-directory signoff-release22 SIGNOFF_BUILT=1 > $(BUILD)/signoff_release22.log 2>&1 & release22=$$!; \
	$(MAKE) --no-print-directory signoff-release14 SIGNOFF_BUILT=1 || status=1; \
	wait $$release22 || status=1; \
	cat $(BUILD)/signoff_release22.log; \
	exit $$status

# one release's part of make signoff, for a change that only that release's layout reads
# Under make signoff, which has built both layouts, the two do not look at their sources again, so that
# no two makes run the stamps of release 1.4's sources at once.
.PHONY: signoff-release14 signoff-release22
signoff-release14: $(if $(SIGNOFF_BUILT),,release14-views power-final)
	@status=0; \
	signoff run $(RELEASE14_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(RELEASE14_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory release14-checks || status=1; \
	$(MAKE) --no-print-directory release14-ir-views || status=1; \
	exit $$status

signoff-release22: $(if $(SIGNOFF_BUILT),,release22-views power-final)
	@status=0; \
	signoff run $(RELEASE22_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(RELEASE22_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory release22-checks || status=1; \
	$(MAKE) --no-print-directory release22-ir-views || status=1; \
	exit $$status

signoff-all: views eco-views spare-views metal-synth metal-views grade-views power-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory ir-views || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-ir-views || status=1; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-ir-views || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory metal-ir-views || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-ir-views || status=1; \
	signoff run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(POWER_SIGNOFF_CONFIG) -D workload=shift -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-checks || status=1; \
	$(MAKE) --no-print-directory power-ir-views || status=1; \
	exit $$status

# the project's own scripts on the layout of release 1.1, with the floorplan and scan check of its
# database and chain map
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	env INPUT_DB=$(ECO_BUILD)/final/final.odb FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.txt STAGE_DIR=$(ECO_BUILD)/patch \
		$(PNR_RUN) flow/check_floorplan.tcl > $(ECO_BUILD)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(ECO_BUILD)/final/check_floorplan.log; \
	exit $$status

# the project's own scripts on the layout of release 1.2, with the spare check and the floorplan and scan
# check of its database
spare-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(SPARE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares $(SPARE_CHECKS) || status=1; \
	env INPUT_DB=$(SPARE_BUILD)/final/final.odb FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.txt STAGE_DIR=$(ECO_BUILD)/patch ROUTED=1 \
		$(PNR_RUN) flow/check_floorplan.tcl > $(SPARE_BUILD)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(SPARE_BUILD)/final/check_floorplan.log; \
	exit $$status

# the project's own scripts on the layout of release 1.3: the release 1.2 checks with the new chain map,
# the spares with the used ones counted, the masks and V1 vias against release 1.2, and the floorplan and
# scan check
metal-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares $(METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-masks $(METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-vias $(METAL_CHECKS) || status=1; \
	env INPUT_DB=$(METAL_BUILD)/final/final.odb FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.txt STAGE_DIR=$(METAL_BUILD)/edit ROUTED=1 \
		$(PNR_RUN) flow/check_floorplan.tcl > $(METAL_BUILD)/final/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(met |MISS)|^floorplan check' $(METAL_BUILD)/final/check_floorplan.log; \
	exit $$status

# writes the frozen exceptions of release 1.3 from its layout (signoff/scripts/metal_vias.py); check-vias
# compares them with the committed file
.PHONY: metal-frozen
metal-frozen: metal-views
	@mkdir -p $(METAL_BUILD)/checks/vias
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/metal_vias.py --start $(VIA_START) --final $(VIA_FINAL) --pins $(VIA_PINS) \
		--changed $(VIA_CHANGED) --lef $(LAYOUT_LEFS) --toml signoff/metal_frozen.toml \
		--report $(METAL_BUILD)/checks/vias/vias.txt

grade-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-1200-func IR_RUN_SHIFT=build/signoff/$(TOP)-1200-shift \
		IR_VIEWS_DIR=$(GRADE_BUILD)/views/files/ir

power-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-power-func IR_RUN_SHIFT=build/signoff/$(TOP)-power-shift \
		IR_VIEWS_DIR=$(POWER_BUILD)/views/files/ir
	@mkdir -p $(POWER_BUILD)/views/files/power
	@$(MAKE) --no-print-directory power-breakdown
	@cp $(POWER_BUILD)/power/breakdown_func.txt $(POWER_BUILD)/power/breakdown_shift.txt $(POWER_BUILD)/views/files/power/

metal-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-metal-func IR_RUN_SHIFT=build/signoff/$(TOP)-metal-shift \
		IR_VIEWS_DIR=$(METAL_VIEWS)/files/ir

spare-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-spares-func IR_RUN_SHIFT=build/signoff/$(TOP)-spares-shift \
		IR_VIEWS_DIR=$(SPARE_VIEWS)/files/ir

eco-ir-views:
	@$(MAKE) --no-print-directory ir-views IR_RUN_FUNC=build/signoff/$(TOP)-eco-func IR_RUN_SHIFT=build/signoff/$(TOP)-eco-shift \
		IR_VIEWS_DIR=$(ECO_VIEWS)/files/ir

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn place cts route eco final views equivalence)
include signoff/checks.mk
