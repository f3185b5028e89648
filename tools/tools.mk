# synthesis, place and route, simulation and equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# libraries that synthesis and the equivalence check read
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MEMORY_LIBS = $(foreach memory,fakeram7_2048x39 fakeram7_256x256 fakeram_256x128,$(KIT_LIB_DIR)/$(memory).lib)

# synthesis, with DESIGN_TOP, RTL_FILES, SDC_FILE, SYNTH_DIR and THREADS in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SUMMARY := FLOW-040

# layout steps, one script a session, with the layout tool's own commands in tools/hooks
export FLOW_HOOKS := tools/hooks
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# a step fails on a constraint that names nothing or cannot run
STEP_LOG_FAULTS := SDC-002|STA-036[0-9]|STA-0471

# simulation: $(SIM_RUN) -f FILES.f --top TOP --seed N
SIM_RUN = $(SIM) sim

# the sign-off scripts' own runs, on four threads, with netlists run without their timing
SIM_CHECK_OPTIONS := --threads 4
SIM_NETLIST_OPTIONS := $(SIM_CHECK_OPTIONS) -nospecify

# equivalence of the last netlist with the RTL
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_REF = $(SYNTH) ref --top $(TOP) $(foreach lib,$(KIT_LIBS) $(MEMORY_LIBS),--lib $(lib)) --remove-port scan_out
EQUIV_RUN = $(EQUIV) --config job.yaml
