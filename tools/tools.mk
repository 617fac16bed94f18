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

# simulation
SIM = poppy

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/equiv.yaml
EQUIV_WALL = 1500

# a new build of any tool reruns every stage
TOOL_VERSIONS := $(shell $(SYNTH) --version; laypnr --version; $(EQUIV) --version)
