# sign-off checks that the sign-off command does not make, on the final netlist and layout by default

CHECKS := $(BUILD)/checks
CHECK_SCRIPTS := signoff/scripts
CHECK_PYTHON := python3 -B
CHECK_NETLIST ?= $(BUILD)/final/$(TOP).v
CHECK_DEF ?= $(BUILD)/final/$(TOP).def
CHECK_DB ?= $(BUILD)/final/final.odb
CHAIN_MAP ?= $(BUILD)/place/scan_chains.tsv
CLOCK_SPEF ?=
BIST_FAULT ?= u_band_1,77,200

# targets of the requirements
INSERTION_MAX_PS := 350
SKEW_MAX_PS := 80
SLVT_MAX_PERCENT := 28
HOLD_MAX_PERCENT := 8
UTILIZATION_PERCENT := 53
UTILIZATION_TOLERANCE := 1.5

# kit views and memory models
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
MEMORY_MACROS := fakeram7_2048x39 fakeram7_256x256 fakeram_256x128
MEMORY_MODELS := $(foreach memory,$(MEMORY_MACROS),tb/models/$(memory).sv)
RVT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v
VT_MODELS := $(CHECKS)/models/vt_variants.v
NETLIST_MODELS = $(MEMORY_MODELS) $(RVT_MODELS) $(VT_MODELS)
LAYOUT_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,$(MEMORY_MACROS),$(CHECK_PLATFORM)/lef/$(memory).lef)

# sub-makes read the makefile that this one was started with
check_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

CHECK_TARGETS := check-flush check-reset check-reset-paths check-clocks check-slvt check-hold check-utilization check-bist
.PHONY: checks checks-bad $(CHECK_TARGETS)

# every check, on past a failure
checks:
	@failed=; for check in $(CHECK_TARGETS); do \
		$(check_make) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: PASS"

# The kit has behavioral models for its RVT cells only, so the LVT and SLVT cells are wrappers of them.
$(VT_MODELS): $(CHECK_SCRIPTS)/cell_models.py
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/cell_models.py --output $@ $(RVT_MODELS)

# scan chain flush through the stagger
check-flush: $(VT_MODELS)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/chain_flush.py --netlist $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) \
		--models $(NETLIST_MODELS) --bench $(CHECK_SCRIPTS)/chain_flush_tb.sv --simulator "$(SIM_RUN)" \
		--options="$(SIM_NETLIST_OPTIONS)" --work $(CHECKS)/flush

# control outputs after reset, four-state, on the RTL and the netlist
check-reset: $(VT_MODELS)
	@status=0; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_known.py --design $(DESIGN_JSON) --models $(MEMORY_MODELS) $(RVT_MODELS) \
		--bench $(CHECK_SCRIPTS)/reset_known_tb.sv --simulator "$(SIM_RUN)" --options="$(SIM_CHECK_OPTIONS)" \
		--work $(CHECKS)/reset || status=1; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_known.py --netlist $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) \
		--models $(NETLIST_MODELS) --bench $(CHECK_SCRIPTS)/reset_known_tb.sv --simulator "$(SIM_RUN)" \
		--options="$(SIM_NETLIST_OPTIONS)" --work $(CHECKS)/reset || status=1; \
	exit $$status

# each reset pin into the handshake outputs that it gates, timed and met in func and bist on the
# final layout's parasitics
RESET_PERIOD ?= 943
RESET_MODES ?= func bist
RESET_SPEF ?= $(dir $(CHECK_DB))$(TOP).spef

check-reset-paths: THREADS = 4
check-reset-paths:
	@mkdir -p $(CHECKS)/reset_paths
	@status=0; for mode in $(RESET_MODES); do \
		env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(RESET_SPEF) MODE=$$mode FUNC_PERIOD=$(RESET_PERIOD) STAGE_DIR=$(CHECKS)/reset_paths \
			$(if $(RESET_SDC),RESET_SDC=$(RESET_SDC)) $(PNR_RUN) $(CHECK_SCRIPTS)/reset_paths.tcl \
			> $(CHECKS)/reset_paths/$$mode.log 2>&1 || status=1; \
		grep -E '^(met |MISS)' $(CHECKS)/reset_paths/$$mode.log; \
		grep -q "^reset paths $$mode: PASS" $(CHECKS)/reset_paths/$$mode.log || { \
			echo "reset paths $$mode: FAIL"; tail -3 $(CHECKS)/reset_paths/$$mode.log; status=1; }; \
	done; exit $$status

# clk insertion delay and skew in func and shift
# The first mode extracts the parasitics into the SPEF that the second reads, unless CLOCK_SPEF names one.
clock_spef = $(or $(CLOCK_SPEF),$(CHECKS)/clocks/slow.spef)
clock_tree = env MODE=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules SPARE_PATTERN='$(SPARE_PATTERN)' \
	LIBERTY_FILES="$(KIT_LIBS) $(MEMORY_LIBS)" MEMORY_COUNT=12 INSERTION_MAX_PS=$(INSERTION_MAX_PS) SKEW_MAX_PS=$(SKEW_MAX_PS) \
	$(PNR_RUN) $(CHECK_SCRIPTS)/clock_tree.tcl

check-clocks: THREADS = 4
check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@$(if $(CLOCK_SPEF),,rm -f $(clock_spef))
	@status=0; for mode in func shift; do \
		$(call clock_tree,$$mode,$(CHECK_DB),$(clock_spef)) > $(CHECKS)/clocks/$$mode.log 2>&1; \
		exit_status=$$?; grep '^clock tree' $(CHECKS)/clocks/$$mode.log; \
		if [ $$exit_status -ne 0 ] || ! grep -q "^clock tree $$mode: PASS" $(CHECKS)/clocks/$$mode.log; then \
			grep -q "^clock tree $$mode: FAIL" $(CHECKS)/clocks/$$mode.log || \
				{ tail -5 $(CHECKS)/clocks/$$mode.log; echo "clock tree $$mode: FAIL no verdict"; }; \
			status=1; fi; \
	done; exit $$status

# cell shares and utilization
check-slvt:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --netlist $(CHECK_NETLIST) --macros $(MEMORY_MACROS) \
		--max-percent $(SLVT_MAX_PERCENT)

check-hold:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_share.py --def $(CHECK_DEF) --lef $(LAYOUT_LEFS) --hold-instances 'hold*' \
		--hold-masters 'HB*' --max-percent $(HOLD_MAX_PERCENT)

check-utilization:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/utilization.py --def $(CHECK_DEF) --lef $(LAYOUT_LEFS) --fill 'FILLER*' 'DECAP*' \
		--percent $(UTILIZATION_PERCENT) --tolerance $(UTILIZATION_TOLERANCE)

# spare cells against their plan, on the release 1.2 layout by default
# Their dont_touch is read from CHECK_DB, which must be given as the database of SPARE_DEF, because its
# default is the release 1.0 layout. The bad inputs start from SPARE_DEF_DB.
SPARE_DEF ?= $(BUILD)/v1.2/final/$(TOP).def
SPARE_DEF_DB ?= $(BUILD)/v1.2/final/final.odb
SPARE_GROUP := flow/spare_group.tsv
SPARE_PATTERN := spare_g*
SPARE_REACH_UM := 20
SPARE_MAX_PERCENT := 2
MACRO_HALO_UM := 2 1.08

METAL_SPARE_DEF ?= $(BUILD)/v1.3/final/$(TOP).def
METAL_NETLIST ?= $(BUILD)/v1.3/final/$(TOP).v
METAL_CHAIN_MAP ?= $(BUILD)/v1.3/edit/scan_chains.tsv
METAL_SPARE_USED ?= $(BUILD)/v1.3/edit/spare_map.tsv

spare_flags = $(CHECKS)/spares/dont_touch.tsv
spare_dump = env SPARE_DB=$(CHECK_DB) SPARE_FLAGS=$(spare_flags) SPARE_PATTERN='$(SPARE_PATTERN)' \
	$(PNR_RUN) $(CHECK_SCRIPTS)/spare_protection.tcl

.PHONY: check-spares
check-spares: THREADS = 1
check-spares:
	@mkdir -p $(CHECKS)/spares
	@rm -f $(spare_flags)
	@status=0; \
	if [ "$(origin CHECK_DB)" = file ]; then echo "spares: FAIL CHECK_DB must name the database of $(SPARE_DEF)"; status=1; \
	elif ! $(spare_dump) > $(CHECKS)/spares/dont_touch.log 2>&1; then tail -5 $(CHECKS)/spares/dont_touch.log; \
		echo "spares: FAIL the dont_touch of $(CHECK_DB) was not read"; status=1; fi; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/spare_plan.py --def $(SPARE_DEF) --lef $(LAYOUT_LEFS) --group $(SPARE_GROUP) \
		--reach $(SPARE_REACH_UM) --max-percent $(SPARE_MAX_PERCENT) --halo $(MACRO_HALO_UM) $(if $(SPARE_USED),--used $(SPARE_USED)) \
		--dont-touch $(spare_flags) || status=1; \
	exit $$status

# masks of a metal-only change against its start, flat and layer by layer, in the kit's layer names
MASK_BEFORE ?= $(BUILD)/v1.2/final/$(TOP).gds
MASK_AFTER ?= $(BUILD)/v1.3/final/$(TOP).gds
MASK_MAY_CHANGE := M2 M3 M4 V1 V2 V3
MASK_LYT = $(CHECK_PLATFORM)/KLayout/asap7.lyt

.PHONY: check-masks
check-masks:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/mask_compare.py --before $(MASK_BEFORE) --after $(MASK_AFTER) --lyt $(MASK_LYT) \
		--may-change $(MASK_MAY_CHANGE) --jobs 4

# memory BIST through the TAP, clean and with a planted fault
check-bist: $(VT_MODELS)
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/memory_bist.py --netlist $(CHECK_NETLIST) --fault $(BIST_FAULT) \
		--models $(NETLIST_MODELS) --bench $(CHECK_SCRIPTS)/memory_bist_tb.sv --simulator "$(SIM_RUN)" \
		--options="$(SIM_NETLIST_OPTIONS)" --work $(CHECKS)/bist

# V1 vias of a metal-only change against its start: each new or removed VIA12 on a cell pin of its net with
# its M1 enclosure inside the pin, on a net that the change rerouted; M1 wires unchanged; every pin of the pin
# map on its net and accounted for. Writes the change's frozen exceptions, which must equal the committed ones.
VIA_START ?= $(BUILD)/v1.2/final/$(TOP).def
VIA_FINAL ?= $(BUILD)/v1.3/final/$(TOP).def
VIA_PINS ?= eco/offset_limited_spares.tsv
VIA_CHANGED ?= $(BUILD)/v1.3/edit/changed_nets.txt
VIA_FROZEN := signoff/metal_frozen.toml

.PHONY: check-vias
check-vias:
	@mkdir -p $(CHECKS)/vias
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/metal_vias.py --start $(VIA_START) --final $(VIA_FINAL) --pins $(VIA_PINS) \
		--changed $(VIA_CHANGED) --lef $(LAYOUT_LEFS) --toml $(CHECKS)/vias/metal_frozen.toml --report $(CHECKS)/vias/vias.txt
	@cmp -s $(CHECKS)/vias/metal_frozen.toml $(VIA_FROZEN) || { echo "vias: FAIL $(VIA_FROZEN) does not match the change; \
		regenerate it with make metal-frozen"; exit 1; }

# bad inputs
# Each check runs on a copy of its input with a fault planted, and must fail with the message given.
# A check that passes there, or fails for another reason, fails this target.
BAD := $(CHECKS)/bad
BAD_MEMORY_FAULT := u_accumulator_2,200,100
plant = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/plant.py

define expect_failure
	@echo "bad input, $(1):"
	@if $(2) > $(BAD)/$(1).log 2>&1; then tail -3 $(BAD)/$(1).log; echo "bad input, $(1): FAIL the check passed"; \
		exit 1; fi
	@grep -E '$(3)' $(BAD)/$(1).log || { tail -5 $(BAD)/$(1).log; \
		echo "bad input, $(1): FAIL the check failed without the expected message"; exit 1; }
endef

# the functional constraints with rst_n cut from every output, as before the handshakes were timed
.PHONY: check-reset-paths-bad
check-reset-paths-bad:
	@mkdir -p $(BAD)
	@{ echo 'set mode func'; echo 'source constraints/clocks.sdc'; echo 'set_case_analysis 0 [get_ports {test_mode scan_en}]'; \
		echo 'source constraints/ports.sdc'; echo 'set_false_path -from [get_ports rst_n] -to [all_outputs]'; } > $(BAD)/reset_cut.sdc
	$(call expect_failure,reset_paths,$(check_make) check-reset-paths RESET_MODES=func RESET_SDC=$(abspath $(BAD)/reset_cut.sdc) \
		CHECKS=$(BAD)/checks,MISS  func: rst_n to out_tvalid is not timed)

checks-bad: $(VT_MODELS)
	@mkdir -p $(BAD)
	@$(plant) chain-link --input $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) --chain 5 --output $(BAD)/chain_link.v
	$(call expect_failure,flush,$(check_make) check-flush CHECK_NETLIST=$(BAD)/chain_link.v \
		CHECKS=$(BAD)/checks,chain 5 .* [1-9][0-9]* mismatches)
	@$(plant) wrong-group --input $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) --chain 5 --output $(BAD)/wrong_group.v
	$(call expect_failure,flush_stagger,$(check_make) check-flush CHECK_NETLIST=$(BAD)/wrong_group.v \
		CHECKS=$(BAD)/checks,chain 5 .* [1-9][0-9]* stagger errors)
	@$(plant) undriven-output --input $(CHECK_NETLIST) --port out_tvalid --output $(BAD)/undriven.v
	$(call expect_failure,reset,$(check_make) check-reset CHECK_NETLIST=$(BAD)/undriven.v \
		CHECKS=$(BAD)/checks,reset netlist: FAIL RESET FAIL out_tvalid unknown)
	@env CLOCK_DB=$(CHECK_DB) PLANTED_DB=$(BAD)/unclocked.odb $(PNR_RUN) $(CHECK_SCRIPTS)/plant_clock.tcl \
		> $(BAD)/plant_clock.log 2>&1 || { tail -5 $(BAD)/plant_clock.log; exit 1; }
	@grep '^planted' $(BAD)/plant_clock.log
	$(call expect_failure,clocks_unclocked,$(check_make) check-clocks CHECK_DB=$(BAD)/unclocked.odb \
		CHECKS=$(BAD)/checks,is reached by no clock)
	$(call expect_failure,clocks_tight,$(check_make) check-clocks INSERTION_MAX_PS=100 \
		CHECKS=$(BAD)/checks,insertion [0-9.]+ ps over 100 ps)
	@$(check_make) check-reset-paths-bad
	@$(plant) slvt --input $(CHECK_NETLIST) --output $(BAD)/slvt.v
	$(call expect_failure,slvt,$(check_make) check-slvt CHECK_NETLIST=$(BAD)/slvt.v,slvt share: FAIL)
	@$(plant) hold-names --input $(CHECK_DEF) --output $(BAD)/hold.def
	$(call expect_failure,hold,$(check_make) check-hold CHECK_DEF=$(BAD)/hold.def,hold share: FAIL [0-9.]+%)
	@$(plant) doubled-cells --input $(CHECK_DEF) --output $(BAD)/doubled.def
	$(call expect_failure,utilization,$(check_make) check-utilization CHECK_DEF=$(BAD)/doubled.def,utilization: FAIL [0-9.]+%)
	@$(plant) halved-cells --input $(CHECK_DEF) --output $(BAD)/halved.def
	$(call expect_failure,utilization_low,$(check_make) check-utilization CHECK_DEF=$(BAD)/halved.def,utilization: FAIL [0-9.]+%)
	@head -n 2000 $(CHECK_DEF) > $(BAD)/truncated.def
	$(call expect_failure,utilization_truncated,$(check_make) check-utilization \
		CHECK_DEF=$(BAD)/truncated.def,utilization: FAIL cannot run)
	$(call expect_failure,bist,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/memory_bist.py --netlist $(CHECK_NETLIST) \
		--fault $(BIST_FAULT) --clean-fault $(BAD_MEMORY_FAULT) --models $(NETLIST_MODELS) \
		--bench $(CHECK_SCRIPTS)/memory_bist_tb.sv --simulator "$(SIM_RUN)" --options="$(SIM_NETLIST_OPTIONS)" \
		--work $(BAD)/bist,memory bist clean: FAIL BIST FAIL a memory failed)
	@$(plant) spare-untied --input $(SPARE_DEF) --output $(BAD)/spare_untied.def
	$(call expect_failure,spares_untied,$(check_make) check-spares SPARE_DEF=$(BAD)/spare_untied.def,spares: untied: spare_g[0-9]+_flop_[0-9]+/CLK floating)
	@$(plant) spare-incomplete --input $(SPARE_DEF) --output $(BAD)/spare_incomplete.def
	$(call expect_failure,spares_incomplete,$(check_make) check-spares SPARE_DEF=$(BAD)/spare_incomplete.def,spares: group [0-9]+: xor2 0 of 1)
	@$(plant) spare-untied --input $(METAL_SPARE_DEF) --output $(BAD)/spare_used_untied.def
	$(call expect_failure,spares_used,$(check_make) check-spares SPARE_DEF=$(BAD)/spare_used_untied.def \
		SPARE_USED=$(METAL_SPARE_USED),spares: untied: spare_g[0-9]+_flop_[0-9]+/CLK floating)
	@env SPARE_DB=$(SPARE_DEF_DB) PLANTED_DB=$(BAD)/spare_open.odb PLANTED_CELL=spare_g30_flop_1 $(PNR_RUN) \
		$(CHECK_SCRIPTS)/spare_protection.tcl > $(BAD)/plant_spare.log 2>&1 || { tail -5 $(BAD)/plant_spare.log; exit 1; }
	@grep '^planted' $(BAD)/plant_spare.log
	$(call expect_failure,spares_dont_touch,$(check_make) check-spares CHECK_DB=$(BAD)/spare_open.odb \
		CHECKS=$(BAD)/checks,spares: cell spare_g30_flop_1 is not dont_touch)
	@$(plant) open-pin --input $(METAL_NETLIST) --instance spare_g04_flop_0 --pin D --output $(BAD)/flag_open.v
	$(call expect_failure,reset_flag,$(check_make) check-reset CHECK_NETLIST=$(BAD)/flag_open.v CHAIN_MAP=$(METAL_CHAIN_MAP) \
		CHECKS=$(BAD)/checks,reset netlist: FAIL RESET FAIL reg_rdata unknown in the read of 0x14)
	@$(plant) mask-shape --input $(MASK_AFTER) --output $(BAD)/mask_shape.gds
	$(call expect_failure,masks,$(check_make) check-masks MASK_AFTER=$(BAD)/mask_shape.gds,masks: M1 differs in 1 polygons)
	@$(plant) via-shift --input $(VIA_FINAL) --net offset_limited_flag_d --output $(BAD)/via_shift.def
	$(call expect_failure,vias,$(check_make) check-vias VIA_FINAL=$(BAD)/via_shift.def,vias: offset_limited_flag_d: new V1 via at .* has M1 outside spare_g04_oai22_0/Y)
	@echo "checks-bad: PASS every check failed on its bad input"
