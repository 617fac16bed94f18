SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := vechta_eq
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE := constraints/$(DESIGN).sdc
CONFIG := signoff/$(DESIGN).toml
export BUILD_DIR PLATFORM_DIR SDC_FILE

include tools/tools.mk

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
# $(call stage,inputs,command,outputs,log)
RULES := Makefile tools/tools.mk

define stage
	@mkdir -p $(BUILD_DIR) $(LOGS)
	@sum=$$( { printf '%s\n' '$(subst ','\'',$(2) $(TOOL_VERSIONS))'; sha256sum $(1); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  rm -f $@ $(3); echo "$(notdir $@): $(2)"; \
	  ( $(2) ) > $(4) 2>&1 || { tail -n 40 $(4); echo "failed, see $(4)"; exit 1; }; \
	  ls $(3) >/dev/null || exit 1; echo $$sum > $@; \
	fi
endef

.PHONY: all rtl-lint sim synth floorplan pdn place-global scan-stitch place check-place early \
	check-floorplan equiv ci signoff clean

all: place

# RTL and bench

rtl-lint:
	$(LINT) $(RTL)

sim:
	tests/run_bench.sh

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
PLACE_INPUTS := $(BUILD_DIR)/scan_stitch.odb flow/place_detail.tcl $(LAYOUT_COMMON)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp $(filter-out $(BUILD_DIR)/%,$(FLOORPLAN_INPUTS)) $(RULES)
	$(call stage,$(FLOORPLAN_INPUTS),$(PNR) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb,$(LOGS)/floorplan.log)

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.stamp $(filter-out $(BUILD_DIR)/%,$(PDN_INPUTS)) $(RULES)
	$(call stage,$(PDN_INPUTS),$(PNR) flow/pdn.tcl,$(BUILD_DIR)/pdn.odb,$(LOGS)/pdn.log)

$(BUILD_DIR)/place_global.stamp: $(BUILD_DIR)/pdn.stamp $(filter-out $(BUILD_DIR)/%,$(PLACE_GLOBAL_INPUTS)) $(RULES)
	$(call stage,$(PLACE_GLOBAL_INPUTS),$(PNR) flow/place_global.tcl,$(BUILD_DIR)/place_global.odb,$(LOGS)/place_global.log)

$(BUILD_DIR)/scan_stitch.stamp: $(BUILD_DIR)/place_global.stamp $(filter-out $(BUILD_DIR)/%,$(SCAN_STITCH_INPUTS)) $(RULES)
	$(call stage,$(SCAN_STITCH_INPUTS),$(PNR) flow/scan_stitch.tcl,$(BUILD_DIR)/scan_stitch.odb,$(LOGS)/scan_stitch.log)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/scan_stitch.stamp $(filter-out $(BUILD_DIR)/%,$(PLACE_INPUTS)) $(RULES)
	$(call stage,$(PLACE_INPUTS),$(PNR) flow/place_detail.tcl,$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def,$(LOGS)/place.log)

floorplan: $(BUILD_DIR)/floorplan.stamp
pdn: $(BUILD_DIR)/pdn.stamp
place-global: $(BUILD_DIR)/place_global.stamp
scan-stitch: $(BUILD_DIR)/scan_stitch.stamp
place: $(BUILD_DIR)/place.stamp

# checks on the placed layout

NETLIST_INPUTS := $(BUILD_DIR)/place.odb $(BUILD_DIR)/write_netlist.tcl

$(BUILD_DIR)/place_netlist.stamp: $(BUILD_DIR)/place.stamp $(RULES)
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(BUILD_DIR)/place.odb \
		"$(PHYSICAL_CELLS)" $(BUILD_DIR)/place.v > $(BUILD_DIR)/write_netlist.tcl
	$(call stage,$(NETLIST_INPUTS),$(PNR) $(BUILD_DIR)/write_netlist.tcl,$(BUILD_DIR)/place.v,$(LOGS)/place_netlist.log)

# The placed database against what the flow must never leave behind: an endpoint without a
# constraint, a constraint that names nothing, a macro out of place, a supply pin left open.
define CHECK_PLACE
source flow/libraries.tcl
read_db $$::env(BUILD_DIR)/place.odb
read_sdc $$::env(SDC_FILE)
set faults 0
proc verdict {ok rule detail} {
  puts "[expr {$$ok ? {PASS} : {FAIL}}] $$rule: $$detail"
  if {!$$ok} { incr ::faults }
}

set report $$::env(BUILD_DIR)/check_setup.rpt
check_setup -verbose > $$report
verdict [expr {[file size $$report] == 0}] constraints "check_setup lists [file size $$report] bytes in $$report"

set block [ord::get_db_block]
set core [$$block getCoreArea]
set macros [lmap inst [$$block getInsts] { expr {[[$$inst getMaster] isBlock] ? $$inst : [continue]} }]
set outside {}
set overlaps {}
foreach inst $$macros {
  set box [$$inst getBBox]
  if {[$$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
      || [$$box xMin] < [$$core xMin] || [$$box yMin] < [$$core yMin]
      || [$$box xMax] > [$$core xMax] || [$$box yMax] > [$$core yMax]} {
    lappend outside [$$inst getName]
  }
  foreach other $$macros {
    if {$$other eq $$inst} { break }
    set obox [$$other getBBox]
    if {[$$box xMin] < [$$obox xMax] && [$$obox xMin] < [$$box xMax]
        && [$$box yMin] < [$$obox yMax] && [$$obox yMin] < [$$box yMax]} {
      lappend overlaps "[$$inst getName]/[$$other getName]"
    }
  }
}
verdict [expr {[llength $$macros] > 0 && ![llength $$outside]}] macros "[llength $$macros] placed inside the core; outside or unplaced: $$outside"
verdict [expr {![llength $$overlaps]}] macro_overlap "overlapping: $$overlaps"
verdict [expr {![catch {check_placement -verbose} message]}] placement "check_placement [expr {$$message eq {} ? {found nothing} : $$message}]"

set open_pins 0
foreach inst [$$block getInsts] {
  foreach iterm [$$inst getITerms] {
    if {[$$iterm getSigType] in {POWER GROUND}
        && ([$$iterm getNet] eq "NULL" || [[$$iterm getNet] getName] ni {VDD VSS})} {
      incr open_pins
    }
  }
}
verdict [expr {$$open_pins == 0}] supply_pins "$$open_pins supply pins not on VDD or VSS"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $$net} message]}]
  verdict $$ok grid_$$net [expr {$$ok ? "every shape of $$net is connected" : $$message}]
}

puts "placement check: $$faults failed"
exit [expr {$$faults > 0}]
endef
export CHECK_PLACE

check-place: $(BUILD_DIR)/place.stamp
	@printf '%s\n' "$$CHECK_PLACE" > $(BUILD_DIR)/check_place.tcl
	@$(PNR) $(BUILD_DIR)/check_place.tcl > $(LOGS)/check_place.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|placement check' $(LOGS)/check_place.log; \
	if grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(LOGS)/check_place.log; then \
	  echo "FAIL sdc: constraints above name nothing"; exit 1; fi; \
	exit $$status

early: $(BUILD_DIR)/place.stamp
	signoff run $(CONFIG) --early $(BUILD_DIR)/place.def --out build/signoff_early -j $(THREADS)

check-floorplan: $(BUILD_DIR)/place.stamp
	$(PNR) scripts/check_floorplan.tcl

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

signoff:
	signoff run $(CONFIG) -j $(THREADS)

CI_STEPS := ci-function ci-flow ci-equiv ci-early ci-floorplan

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
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_function -j $(THREADS)

ci-flow: check-place

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan

clean:
	rm -rf $(BUILD_DIR) build/signoff_function build/signoff_early $(CI_RESULTS)
