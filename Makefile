SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := vechta_eq
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE := constraints/$(DESIGN).sdc
CONFIG := signoff/$(DESIGN).toml
# The period of clk in ps that the layout is built and repaired at: the 900 MHz grade
# (specification, section "Speed grades"). Each sign-off configuration sets its own.
CLK_PERIOD ?= 1111
export BUILD_DIR PLATFORM_DIR SDC_FILE FLOW_HOME CLK_PERIOD

include tools/tools.mk

# for the own checks' scripts under tests/
export DESIGN PNR CHECK_PNR CHECK_THREADS SEAM_STA

.DEFAULT_GOAL := all

# names the design tools, for CI's check that the machine has them
design-tools:
	@echo $(DESIGN_TOOLS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOGS := $(BUILD_DIR)/logs

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# slow corner, flops and clock buffers from the first threshold, the SRAM last
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram7_256x256.lib
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
	DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# A stage runs only when the content of its inputs, its command or the tools have changed.
# The stamp holds a hash of all three; its date alone only tells make to look again.
# The make files are prerequisites by date only: an edit there reruns a stage only if it
# changed the stage's command.
# The clk period that the stages time at is part of the command.
# The thread count is left out of the hash, because 4 and 8 threads gave the same layout
# (run record "Sign-off after the level gate").
# $(call stage,inputs,command,outputs,log)
RULES := Makefile tools/tools.mk
thread_free = $(subst -threads $(THREADS) ,-threads N ,$(subst SYNTH_THREADS=$(THREADS) ,SYNTH_THREADS=N ,$(1)))

define stage
	@mkdir -p $(BUILD_DIR) $(LOGS)
	@sum=$$( { printf '%s\n' '$(subst ','\'',$(call thread_free,$(2)) $(TOOL_VERSIONS)) CLK_PERIOD=$(CLK_PERIOD)'; sha256sum $(1); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  rm -f $@ $(3); echo "$(notdir $@): $(2)"; \
	  ( $(2) ) > $(4) 2>&1 || { tail -n 40 $(4); echo "failed, see $(4)"; exit 1; }; \
	  ls $(3) >/dev/null || exit 1; echo $$sum > $@; \
	fi
endef

.PHONY: all design-tools rtl-lint sim synth floorplan pdn place-global scan-stitch spares place check-place early \
	check-floorplan check-floorplan-routed check-floorplan-case equiv ci signoff clean cts route eco finish final-image check-spares check-spares-case eco-routes-case

all: place

# RTL and bench

rtl-lint:
	$(LINT) $(RTL)

# clk periods of the two speed grades, in ns (specification, section "Speed grades")
BENCH_PERIODS := 1.25 1.111
export BENCH_PERIODS

sim:
	tests/run_bench.sh $(BENCH_PERIODS)

# The bench fails a run in which pclk never moves against clk. The case runs the workload with
# pclk at its default period and at exactly eight clk periods, and passes only when the first
# run passes and the second fails on that check.
.PHONY: bench-sweep-case

SWEEP_CASE_DIR ?= build/own_checks/bench_sweep_case

bench-sweep-case:
	@tests/bench_sweep_case.sh $(SWEEP_CASE_DIR)

# Power of the last whole sign-off run by group, unit, gated bank and kind of clock gate, with
# the gates and the buffers behind them read from the routed layout.
.PHONY: power-split

POWER_RUN ?= build/signoff/$(DESIGN)

power-split: $(BUILD_DIR)/gds.stamp
	@mkdir -p $(BUILD_DIR)/reports
	@GATE_TREES=$(BUILD_DIR)/reports/gate_trees.txt $(CHECK_PNR) scripts/gate_trees.tcl > $(BUILD_DIR)/logs/gate_trees.log 2>&1 \
		|| { tail -n 20 $(BUILD_DIR)/logs/gate_trees.log; echo "FAIL power-split: no gate trees"; exit 1; }
	@python3 scripts/power_split.py $(POWER_RUN) --labels=$(DESIGN) --banks --trees=$(BUILD_DIR)/reports/gate_trees.txt \
		| tee $(BUILD_DIR)/reports/power_split.txt

# A SLOT_CFG restart written during a slot's first frame after the sweep, with no restart
# pending, which must be carried out by the next frame (design review P6). The case runs the bench on a copy of the RTL with
# the sweep's initial flag on the restart bit, where the check must fail.
.PHONY: restart-first-frame restart-first-frame-case

restart-first-frame:
	@tests/restart_first_frame.sh rtl $(CHECK_DIR)/restart_first_frame

restart-first-frame-case:
	@tests/restart_first_frame_case.sh $(CHECK_DIR)/restart_first_frame_case

# A core reset that cuts a SLOT_CFG read, at each cycle from before the read of the state word
# to after its answer, each followed by a SLOT_CFG read in the first frame after the sweep, which
# must return the reset values, at both grades' periods. The case runs it on a copy of the RTL
# whose per-slot busy flag keeps its value through the reset, where the check must fail.
.PHONY: slot-reset slot-reset-case

slot-reset:
	@tests/slot_reset.sh rtl $(CHECK_DIR)/slot_reset $(BENCH_PERIODS)

slot-reset-case:
	@tests/slot_reset_case.sh $(CHECK_DIR)/slot_reset_case $(BENCH_PERIODS)

# Duty of each clock gate on the workload, from the bound checks' counts: the figures of the
# specification's table of gates.
.PHONY: gate-duty

gate-duty:
	@tests/gate_duty.sh $(CHECK_DIR)/gate_duty

# The clock-gate checks (tb/vechta_eq_gates.sv) against gates held open. The workload runs at
# both grades' periods on a copy of the RTL as it stands, which must pass, and on a copy for
# each case in tests/cases/*_gate_open.patch, which must fail on a clock-gate check.
.PHONY: gate-open-case

GATE_CASE_DIR ?= build/own_checks/gate_open_case
GATE_CASES := macro_gate_open bank_gate_open echo_gate_open

gate-open-case:
	@tests/gate_open_case.sh $(GATE_CASE_DIR) $(GATE_CASES)

# Every bench run at six pclk periods and six seeds at one clk period (MATRIX_PERIOD, ns), to
# find checks that hold at some pclk phases only.
.PHONY: pclk-matrix

MATRIX_PERIOD ?= 1.111

pclk-matrix:
	MATRIX_BUILD=build/pclk_matrix_$(MATRIX_PERIOD) tests/pclk_matrix/run_matrix.sh $(MATRIX_PERIOD) $(CHECK_THREADS)

# Refusals during the initialization sweep (interface specification, section "Core reset").
# apb_errors runs at both periods on a copy of the RTL for each case in the script: a core that
# turns ready 16 or 2 cycles early and a register file that answers before the core is ready
# must fail on an access answered OKAY where PSLVERR was due, and a core that turns ready 1 or
# 2 cycles late on the read at the ready edge answered PSLVERR.
.PHONY: apb-ready-case

APB_READY_CASE_DIR ?= build/own_checks/apb_ready_case

apb-ready-case:
	@APB_READY_CASE_DIR=$(APB_READY_CASE_DIR) tests/apb_ready_case.sh $(BENCH_PERIODS)

# The 900 MHz grade's design file (scripts/grade_design.py) must be design.json with only clk
# changed. The case checks two copies that differ elsewhere, the 4:1 run's period and pclk's
# period, and passes only when the check fails on both.
.PHONY: grade-design grade-design-case

grade-design:
	@python3 scripts/grade_design.py --check

grade-design-case:
	@tests/grade_design_case.sh $(CHECK_DIR)/grade_design_case

# synthesis

SYNTH_INPUTS := $(RTL) design.json tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl
SYNTH_COMMAND := SYNTH_FILES="$(RTL)" SYNTH_LIBS="$(SLOW_LIBS)" $(SYNTH_ENV) $(SYNTH_RUN)

$(BUILD_DIR)/synth.stamp: $(SYNTH_INPUTS) $(RULES)
	$(call stage,$(SYNTH_INPUTS),$(SYNTH_COMMAND),$(BUILD_DIR)/synth.v,$(LOGS)/synth.log)
	@cat $(BUILD_DIR)/synth_summary.txt

synth: $(BUILD_DIR)/synth.stamp

# layout
# Each stage reads the database of the one before and writes its own, named after the stage.

LAYOUT_COMMON := flow/libraries.tcl $(SDC_FILE)
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON)
PDN_INPUTS := $(BUILD_DIR)/floorplan.odb flow/pdn.tcl
PLACE_GLOBAL_INPUTS := $(BUILD_DIR)/pdn.odb flow/place_global.tcl $(LAYOUT_COMMON)
SCAN_STITCH_INPUTS := $(BUILD_DIR)/place_global.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
SPARES_INPUTS := $(BUILD_DIR)/scan_stitch.odb flow/spares.tcl $(LAYOUT_COMMON)
PLACE_INPUTS := $(BUILD_DIR)/spares.odb flow/place_detail.tcl $(LAYOUT_COMMON)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp $(filter-out $(BUILD_DIR)/%,$(FLOORPLAN_INPUTS)) $(RULES)
	$(call stage,$(FLOORPLAN_INPUTS),$(PNR) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb,$(LOGS)/floorplan.log)

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.stamp $(filter-out $(BUILD_DIR)/%,$(PDN_INPUTS)) $(RULES)
	$(call stage,$(PDN_INPUTS),$(PNR) flow/pdn.tcl,$(BUILD_DIR)/pdn.odb,$(LOGS)/pdn.log)

$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/pdn.stamp $(filter-out $(BUILD_DIR)/%,$(PLACE_GLOBAL_INPUTS)) $(RULES)
	$(call stage,$(PLACE_GLOBAL_INPUTS),$(PNR) flow/place_global.tcl,$(BUILD_DIR)/place_global.odb,$(LOGS)/place_global.log)

$(BUILD_DIR)/scan_stitch.stamp: $(BUILD_DIR)/place_global.stamp $(filter-out $(BUILD_DIR)/%,$(SCAN_STITCH_INPUTS)) $(RULES)
	$(call stage,$(SCAN_STITCH_INPUTS),$(PNR) flow/scan_stitch.tcl,$(BUILD_DIR)/scan_stitch.odb,$(LOGS)/scan_stitch.log)

$(BUILD_DIR)/spares.stamp: $(BUILD_DIR)/scan_stitch.stamp $(filter-out $(BUILD_DIR)/%,$(SPARES_INPUTS)) $(RULES)
	$(call stage,$(SPARES_INPUTS),$(PNR) flow/spares.tcl,$(BUILD_DIR)/spares.odb $(BUILD_DIR)/spares.txt,$(LOGS)/spares.log)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/spares.stamp $(filter-out $(BUILD_DIR)/%,$(PLACE_INPUTS)) $(RULES)
	$(call stage,$(PLACE_INPUTS),$(PNR) flow/place_detail.tcl,$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def,$(LOGS)/place.log)

floorplan: $(BUILD_DIR)/floorplan.stamp
pdn: $(BUILD_DIR)/pdn.stamp
place-global: $(BUILD_DIR)/place_global.stamp
scan-stitch: $(BUILD_DIR)/scan_stitch.stamp
spares: $(BUILD_DIR)/spares.stamp
place: $(BUILD_DIR)/place.stamp

# clock tree, routing and finishing, timed at the slow and the fast corner

LAYOUT_CORNERS := flow/corners.tcl flow/clock_report.tcl $(SDC_FILE) /opt/signoff/sdc.tcl
CTS_INPUTS := $(BUILD_DIR)/place.odb flow/cts.tcl $(LAYOUT_CORNERS)
ROUTE_INPUTS := $(BUILD_DIR)/cts.odb flow/route.tcl $(LAYOUT_CORNERS)
ECO_INPUTS := $(BUILD_DIR)/route.odb flow/eco.tcl scripts/compare_routes.py $(LAYOUT_CORNERS)
ECO_COMMAND := $(PNR) flow/eco.tcl && python3 scripts/compare_routes.py $(BUILD_DIR)/eco_before.def \
	$(BUILD_DIR)/eco.def $(BUILD_DIR)/reports/eco_changes.txt
FINISH_INPUTS := $(BUILD_DIR)/eco.odb flow/finish.tcl $(LAYOUT_CORNERS)
GDS_INPUTS := $(BUILD_DIR)/final.def scripts/merge_gds.py
GDS_COMMAND := $(LAYOUT_PYTHON) scripts/merge_gds.py $(PLATFORM_DIR) $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.stamp $(filter-out $(BUILD_DIR)/%,$(CTS_INPUTS)) $(RULES)
	$(call stage,$(CTS_INPUTS),$(PNR) flow/cts.tcl,$(BUILD_DIR)/cts.odb,$(LOGS)/cts.log)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.stamp $(filter-out $(BUILD_DIR)/%,$(ROUTE_INPUTS)) $(RULES)
	$(call stage,$(ROUTE_INPUTS),$(PNR) flow/route.tcl,$(BUILD_DIR)/route.odb,$(LOGS)/route.log)

# post-route ECO: repairs the endpoints under its margins, and routes only what it changed
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.stamp $(filter-out $(BUILD_DIR)/%,$(ECO_INPUTS)) $(RULES)
	$(call stage,$(ECO_INPUTS),$(ECO_COMMAND),$(BUILD_DIR)/eco.odb $(BUILD_DIR)/reports/eco_changes.txt,$(LOGS)/eco.log)
	@grep -E '^(before|after|changes|hold round|hold not mended|eco):|^(PASS|FAIL) ' $(LOGS)/eco.log

$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/eco.stamp $(filter-out $(BUILD_DIR)/%,$(FINISH_INPUTS)) $(RULES)
	$(call stage,$(FINISH_INPUTS),$(PNR) flow/finish.tcl,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def \
		$(BUILD_DIR)/final.v,$(LOGS)/finish.log)

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/finish.stamp $(filter-out $(BUILD_DIR)/%,$(GDS_INPUTS)) $(RULES)
	$(call stage,$(GDS_INPUTS),$(GDS_COMMAND),$(BUILD_DIR)/final.gds,$(LOGS)/gds.log)

cts: $(BUILD_DIR)/cts.stamp
route: $(BUILD_DIR)/route.stamp
eco: $(BUILD_DIR)/eco.stamp
finish: $(BUILD_DIR)/gds.stamp

# setup endpoints by unit at the slow corner and cells by threshold and unit, on the database of
# a stage: TABLE_STAGE=place (place.odb), cts (cts.odb) or routed (final.odb with its SPEF),
# TABLE_MARGIN in ps (default 0), at CLK_PERIOD
TABLE_STAGE ?= place
TABLE_SCAN_EN ?=
TABLE_DB_place = $(BUILD_DIR)/place.odb
TABLE_DB_cts = $(BUILD_DIR)/cts.odb
TABLE_DB_routed = $(BUILD_DIR)/final.odb
TABLE_SPEF_routed = $(BUILD_DIR)/final.spef
.PHONY: endpoint-table
endpoint-table:
	TABLE_SCAN_EN=$(TABLE_SCAN_EN) TABLE_STAGE=$(TABLE_STAGE) TABLE_DB=$(TABLE_DB_$(TABLE_STAGE)) TABLE_SPEF=$(TABLE_SPEF_$(TABLE_STAGE)) \
	  TABLE_OUT=$(BUILD_DIR)/reports/endpoint_table_$(TABLE_STAGE)_$(CLK_PERIOD).txt \
	  $(CHECK_PNR) scripts/endpoint_table.tcl
	@head -n 30 $(BUILD_DIR)/reports/endpoint_table_$(TABLE_STAGE)_$(CLK_PERIOD).txt

final-image: $(BUILD_DIR)/finish.stamp
	LAYOUT_NAME=final $(LAYOUT_VIEWER) scripts/layout_image.tcl

# checks on the placed layout

NETLIST_INPUTS := $(BUILD_DIR)/place.odb $(BUILD_DIR)/write_netlist.tcl

$(BUILD_DIR)/place_netlist.stamp: $(BUILD_DIR)/place.stamp $(RULES)
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(BUILD_DIR)/place.odb \
		"$(PHYSICAL_CELLS)" $(BUILD_DIR)/place.v > $(BUILD_DIR)/write_netlist.tcl
	$(call stage,$(NETLIST_INPUTS),$(PNR) $(BUILD_DIR)/write_netlist.tcl,$(BUILD_DIR)/place.v,$(LOGS)/place_netlist.log)

# The placed database against what the flow must never leave behind: an endpoint without a
# constraint, a constraint that names nothing, a macro out of place, a supply pin left open.
check-place: $(BUILD_DIR)/place.stamp
	@tests/check_place.sh

# the early sign-off of both grades on the placed layout, one after the other
early: $(BUILD_DIR)/place.stamp
	@failed=0; \
	for config in $(CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --early $(BUILD_DIR)/place.def --out build/signoff_early/$$name -j $(THREADS) || failed=1; \
	done; \
	exit $$failed

check-floorplan: $(BUILD_DIR)/place.stamp
	$(PNR) scripts/check_floorplan.tcl

# the same check on the routed layout, where utilization has both bounds
check-floorplan-routed: $(BUILD_DIR)/finish.stamp
	CHECK_LAYOUT=$(BUILD_DIR)/final.odb $(PNR) scripts/check_floorplan.tcl

# the spare cells on the routed layout and in its netlist
check-spares: $(BUILD_DIR)/finish.stamp
	$(PNR) scripts/check_spares.tcl

# one spare moved by a site and one spare input left open must fail the check
check-spares-case: $(BUILD_DIR)/finish.stamp
	@tests/check_spares_case.sh $(CHECK_DIR)/spares_case

# the post-route ECO's comparison of wires, on a copy of its DEF with one pin of a net that
# no change names moved to another net, must fail
eco-routes-case: $(BUILD_DIR)/eco.stamp
	@tests/eco_routes_case.sh $(CHECK_DIR)/eco_routes_case

# the outline before the die-area goal, 248.4 x 196.56 um, must fail on aspect and area
check-floorplan-case: $(BUILD_DIR)/place.stamp
	@tests/check_floorplan_case.sh $(CHECK_DIR)/floorplan_case

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(dir $(BUILD_DIR)))/$(notdir $(BUILD_DIR))/equiv
EQUIV_INPUTS := $(RTL) $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.v $(EQUIV_JOB)
EQUIV_COMMAND = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
	&& $(REFERENCE) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(EQUIV_DIR)/in/findings.txt \
		-o $(EQUIV_DIR)/in/reference.v $(RTL) \
	&& python3 -c "$$STRIP_SCAN_OUT" $(BUILD_DIR)/place.v $(EQUIV_DIR)/in/netlist.v \
	&& cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages \
	&& sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),"$(lib)",)|; s|,\]|]|' \
		-e 's|@WALL@|$(EQUIV_WALL)|; s|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml \
	&& cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

$(BUILD_DIR)/equiv.stamp: $(BUILD_DIR)/synth.stamp $(BUILD_DIR)/place_netlist.stamp $(EQUIV_JOB) $(RTL) $(RULES)
	$(call stage,$(EQUIV_INPUTS),$(EQUIV_COMMAND),$(EQUIV_DIR)/report.json,$(LOGS)/equiv.log)
	@grep -h Verdict $(LOGS)/equiv.log

equiv: $(BUILD_DIR)/equiv.stamp

# The scan outputs are rewired by the stitching, so the copy that is compared keeps them as
# plain wires.
define STRIP_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
start = text.index('module $(DESIGN)')
end = text.index(';', start)
header = re.sub(r',\s*scan_out\b', '', text[start:end])
body, count = re.subn(r'\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', text[end:])
if count != 1 or header == text[start:end]:
    sys.exit('scan_out not found in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text[:start] + header + body)
endef
export STRIP_SCAN_OUT

# sign-off

# Every result is rebuilt first, then the sign-off command of both speed grades and the
# project's own checks run. The two grades' sign-offs run side by side, each at SIGNOFF_THREADS,
# unless SIGNOFF_SIDE_BY_SIDE=0. Each check runs whatever failed before it, and the target fails
# if any of them failed.
CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)_900.toml
OWN_CHECKS := grade-design check-floorplan check-floorplan-routed check-spares four-state scan-shift seam-timing seam-timing-800 \
	block-report views-compare lef-check

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_OPTIONS ?=
SIGNOFF_THREADS ?= 7
SIGNOFF_SIDE_BY_SIDE ?= 1

signoff: $(BUILD_DIR)/gds.stamp
	@failed=0; mkdir -p $(LOGS); pids=""; \
	for config in $(CONFIGS); do \
	  log=$(LOGS)/signoff_$$(basename $$config .toml).log; \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	    signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) > $$log 2>&1 & pids="$$pids $$!"; \
	  else \
	    signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) > $$log 2>&1 || failed=1; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(CONFIGS); do \
	  log=$(LOGS)/signoff_$$(basename $$config .toml).log; echo "== $$config ($$log)"; \
	  grep -E '^(FAIL|ERROR|OPEN) ' $$log; tail -n 3 $$log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; failed=1; }; \
	done; \
	exit $$failed

CI_STEPS := ci-function ci-gates ci-flow ci-equiv ci-early ci-floorplan

CI_RESULTS = $(BUILD_DIR)/ci_steps.txt

ci:
	@mkdir -p $(BUILD_DIR) && rm -f $(CI_RESULTS); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(CI_RESULTS); \
	  else echo "FAIL $$step" >> $(CI_RESULTS); fi; \
	done; \
	cat $(CI_RESULTS); \
	! grep -q '^FAIL' $(CI_RESULTS)

.PHONY: $(CI_STEPS)

ci-function:
	$(MAKE) --no-print-directory grade-design
	$(MAKE) --no-print-directory grade-design-case
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(THREADS)
	signoff run signoff/$(DESIGN)_900.toml --only lock,design,bench,coverage,mutants --out build/signoff_function_900 -j $(THREADS)

ci-gates:
	$(MAKE) --no-print-directory sim
	$(MAKE) --no-print-directory gate-open-case
	$(MAKE) --no-print-directory apb-ready-case
	$(MAKE) --no-print-directory restart-first-frame
	$(MAKE) --no-print-directory restart-first-frame-case
	$(MAKE) --no-print-directory slot-reset
	$(MAKE) --no-print-directory slot-reset-case

ci-flow: check-place

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan

clean:
	rm -rf $(BUILD_DIR) build/signoff_function build/signoff_function_900 build/signoff_early $(CI_RESULTS)

# reset and scan checks: four-state simulation after reset, scan shift on the placed netlist
# Each prints PASS or FAIL lines and exits 1 on a failure. A *-case target runs the check on
# its bad input from tests/cases and passes only when the check fails there as it should.

.PHONY: four-state four-state-case scan-shift scan-shift-case

CHECK_DIR := build/own_checks

four-state:
	@tests/four_state.sh rtl $(CHECK_DIR)/four_state

four-state-case:
	@tests/four_state_case.sh $(CHECK_DIR)/four_state_case

# The flow's netlist by default. A placed database of another build folder is written out as
# $(CHECK_DIR)/netlists/FOLDER.v, for example SCAN_NETLIST=build/own_checks/netlists/ff1.v.
SCAN_NETLIST ?= $(BUILD_DIR)/place.v
SCAN_MODELS := $(CHECK_DIR)/cell_models
export SCAN_MODELS

$(BUILD_DIR)/place.v: $(BUILD_DIR)/place_netlist.stamp ;

$(CHECK_DIR)/netlists/%.v: build/%/place.odb
	@mkdir -p $(dir $@)
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< "$(PHYSICAL_CELLS)" $@ > $(@:.v=.tcl)
	@$(CHECK_PNR) $(@:.v=.tcl) > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

$(SCAN_MODELS)/cells.v: tests/scan_shift/cell_models.tcl flow/libraries.tcl $(RULES)
	@mkdir -p $(dir $@)
	@MODEL_DIR=$(dir $@) $(CHECK_PNR) tests/scan_shift/cell_models.tcl > $(dir $@)models.log 2>&1 \
		|| { tail -n 20 $(dir $@)models.log; echo "FAIL cell models: see $(dir $@)models.log"; exit 1; }

# the netlist is made in a second make, so that a missing one still ends in a FAIL line
SCAN_NETLIST_MADE = $(MAKE) --no-print-directory $(SCAN_NETLIST) \
	|| { echo "FAIL scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }

scan-shift: $(SCAN_MODELS)/cells.v
	@$(SCAN_NETLIST_MADE)
	@tests/scan_shift.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift

scan-shift-case: $(SCAN_MODELS)/cells.v
	@$(SCAN_NETLIST_MADE)
	@tests/scan_shift_case.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift_case

# seam timing of two abutted copies, and the routed block's figures
# Each reads BUILD_DIR's final views, prints PASS or FAIL lines and exits 1 on a failure. A
# *-case target passes only when its check fails on the bad input from tests/cases.

.PHONY: seam-timing seam-timing-800 seam-timing-case block-report block-report-case

SEAM_DIR := $(CHECK_DIR)/seam
REPORT_DIR := $(CHECK_DIR)/report

seam-timing:
	@tests/seam_timing.sh $(SEAM_DIR) slow fast

# the same at the 800 MHz grade
seam-timing-800:
	@$(MAKE) --no-print-directory seam-timing CLK_PERIOD=1250 SEAM_DIR=$(SEAM_DIR)_800

seam-timing-case:
	@tests/seam_timing_case.sh $(SEAM_DIR)/case

block-report:
	@tests/block_report.sh $(REPORT_DIR)/block_report.log

block-report-case:
	@tests/block_report_case.sh $(REPORT_DIR)

# hand-off views: Liberty of the functional and the shift mode at SS, TT and FF, the LEF
# abstract and the shift mode's constraints from the routed database, one session each, the
# comparison of each Liberty view with the routed netlist, the check of the abstract against
# the pin table, and the hand-off folder

.PHONY: views views-compare views-compare-case pin-table lef-check lef-check-case handoff

VIEW_DIR := $(BUILD_DIR)/views
VIEW_NAMES := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
VIEW_LEF := $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS := $(foreach view,$(VIEW_NAMES),$(VIEW_DIR)/$(DESIGN)_$(view).lib)
# resolved constraints of both modes at both grades, named as the grades' sign-off configurations
GRADE_NAME_1250 := $(DESIGN)
GRADE_NAME_1111 := $(DESIGN)_900
SDC_SESSIONS := $(foreach mode,func shift,$(foreach period,1250 1111,$(mode)_layout_$(period)))
sdc_name = $(GRADE_NAME_$(word 3,$(subst _, ,$(1))))_$(word 1,$(subst _, ,$(1))).sdc
VIEW_SDCS := $(foreach session,$(SDC_SESSIONS),$(VIEW_DIR)/$(call sdc_name,$(session)))
VIEWS_INPUTS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views.tcl flow/corners.tcl \
	$(SDC_FILE) /opt/signoff/sdc.tcl
# A session is named MODE_CORNER. The abstract is written in the functional session at SS, and
# each mode's constraints in a session MODE_layout_PERIOD with the layout's corners.
VIEW_SESSIONS := $(VIEW_NAMES) $(SDC_SESSIONS)
VIEW_OUTPUTS_func_SS := $(VIEW_DIR)/$(DESIGN)_func_SS.lib $(VIEW_LEF)
view_outputs = $(or $(VIEW_OUTPUTS_$(1)),$(if $(word 3,$(subst _, ,$(1))),$(VIEW_DIR)/$(call sdc_name,$(1)),$(VIEW_DIR)/$(DESIGN)_$(1).lib))
view_session = VIEW_MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) VIEW_DIR=$(VIEW_DIR) \
	$(if $(word 3,$(subst _, ,$(1))),CLK_PERIOD=$(word 3,$(subst _, ,$(1))) VIEW_SDC_NAME=$(call sdc_name,$(1)))

$(BUILD_DIR)/views_%.stamp: $(BUILD_DIR)/finish.stamp $(filter-out $(BUILD_DIR)/%,$(VIEWS_INPUTS)) $(RULES)
	$(call stage,$(VIEWS_INPUTS),$(call view_session,$*) $(PNR) flow/views.tcl,$(call view_outputs,$*),$(LOGS)/views_$*.log)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/views_%.stamp ;
$(VIEW_LEF): $(BUILD_DIR)/views_func_SS.stamp ;
$(VIEW_DIR)/$(DESIGN)%.sdc: $(foreach session,$(SDC_SESSIONS),$(BUILD_DIR)/views_$(session).stamp) ;

views: $(foreach session,$(VIEW_SESSIONS),$(BUILD_DIR)/views_$(session).stamp)

COMPARE_DIR := $(BUILD_DIR)/views_compare

views-compare: views
	@tests/views_compare.sh $(COMPARE_DIR) $(VIEW_NAMES)

# one arc moved by 20 ps in a functional and in a shift view: west_smp[5] setup, scan_en hold
views-compare-case: $(VIEW_DIR)/$(DESIGN)_func_SS.lib $(VIEW_DIR)/$(DESIGN)_shift_SS.lib
	@tests/views_compare_case.sh $(COMPARE_DIR) $(VIEW_DIR)

HANDOFF_DIR := $(BUILD_DIR)/handoff
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CHECK_DIR := $(BUILD_DIR)/lef_check

pin-table: $(VIEW_LEF)
	python3 scripts/pin_table.py $(VIEW_LEF) $(HANDOFF_DIR)

lef-check: pin-table
	@python3 scripts/check_lef_pins.py $(VIEW_LEF) $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(TECH_LEF)

# east_smp[3] moved 0.96 um north in a copy of the abstract, against the table of the original
lef-check-case: pin-table
	@tests/lef_check_case.sh $(LEF_CHECK_DIR)/case $(VIEW_LEF) $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(TECH_LEF)

# The kit has one set of extraction rules, so the one SPEF serves every corner. The
# comparison and the abstract check run last, and their output stays with the files they
# judged.
handoff: $(BUILD_DIR)/gds.stamp views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(BUILD_DIR)/spares.txt $(HANDOFF_DIR)/$(DESIGN)_spares.txt
	cp $(VIEW_SDCS) $(VIEW_LEF) $(VIEW_LIBS) $(HANDOFF_DIR)/
	python3 scripts/pin_table.py $(VIEW_LEF) $(HANDOFF_DIR)
	@tests/views_compare.sh $(COMPARE_DIR) $(VIEW_NAMES) > $(HANDOFF_DIR)/views_compare.txt; status=$$?; \
	cat $(HANDOFF_DIR)/views_compare.txt; \
	python3 scripts/check_lef_pins.py $(VIEW_LEF) $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(TECH_LEF) \
	  > $(HANDOFF_DIR)/lef_check.txt || status=1; \
	cat $(HANDOFF_DIR)/lef_check.txt; \
	cd $(HANDOFF_DIR) && sha256sum $(DESIGN)* views_compare.txt lef_check.txt > SHA256SUMS; \
	exit $$status
