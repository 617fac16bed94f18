THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(BUILD_DIR)/synth.run.json tools/synth.tcl
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(SYNTH_KEEP)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)"
SYNTH_EFFORT ?= high
SYNTH_KEEP ?= eq_lane
SYNTH_PARAMETERS ?=
LINT = $(SYNTH) lint --rules chip --top vechta_eq --ours tb/models/ICGx1_ASAP7_75t_R.sv \
	--ours tb/models/fakeram7_256x256.sv
REFERENCE = $(SYNTH) ref --top vechta_eq --remove-port scan_out

# place and route
PNR = laypnr -exit -no_splash -threads $(THREADS)
# reset and scan checks, which run beside the flow
CHECK_THREADS ?= 4
CHECK_PNR = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# layout streaming by KLayout's Python module, and pictures by OpenROAD
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_VIEWER = openroad -exit -no_splash

# simulation
SIM = poppy
# $(call SIM_RUN,file list,top,more arguments): four states, exits 1 on an error, through the
# hook tools/sim_run.sh, which the own checks' scripts under tests/ call too
SIM_RUN = CHECK_THREADS=$(CHECK_THREADS) tools/sim_run.sh $(1) $(2) $(3)
# netlists: cell models without a timescale, no delays
SIM_GATE_OPTIONS = --gates

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/equiv.yaml
EQUIV_WALL = 1500

# a new build of any tool reruns every stage
TOOL_VERSIONS := $(shell $(SYNTH) --version; laypnr --version; $(EQUIV) --version)

# flat timing of abutted copies: one session a corner, the two side by side
SEAM_STA = sta -no_init -no_splash -exit -threads 2

# the design tools' command names, for CI's check that the machine has them
DESIGN_TOOLS = $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))
