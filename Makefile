# Stowe-CSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS ?= 8
BUILD := build
FLOW := $(BUILD)/flow
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FLOW := constraints/flow.sdc

# Tools: synthesis, the router and the equivalence check
include tools/tools.mk
include tools/sim.mk
include tb/sim.mk
include scripts/checks.mk
include scripts/activity.mk
include scripts/handoff.mk

# Content stamps: a stage reruns when an input's content changes, not its date
stamp = $(patsubst %,$(BUILD)/stamps/%.sha,$(1))
$(BUILD)/stamps/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@
FORCE:

.PHONY: all cases cases-check model-test synth floorplan place cts route final signoff picture check-floorplan check-floorplan-fails equiv views early bench function power-ratios power-ratios-fails ci clean

all: place

# Reference model and testbench cases
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Generated cases must equal the committed ones (the mutants' patches in
# tests/cases/mutants are written by hand)
cases-check:
	rm -rf $(BUILD)/cases-check
	$(PYTHON) model/make_cases.py --cases $(BUILD)/cases-check
	diff -r -q --exclude=mutants $(BUILD)/cases-check tests/cases

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth/stowe_csc.v
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) constraints/func.sdc tools/tools.mk design.json)
	@mkdir -p $(dir $@)
	$(call synthesize,$(RTL_FILES),$@)

# Layout stages, each saved as a database
FLOW_ENV = FLOW_OUT=$(FLOW) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC_FLOW) FLOW_THREADS=$(THREADS)
FLOW_COMMON := $(call stamp,flow/common.tcl flow/settings.tcl flow/expand_vias.py $(SDC_FLOW) constraints/func.sdc)

$(FLOW)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) $(call stamp,flow/floorplan.tcl)
	@mkdir -p $(FLOW)
	$(FLOW_ENV) $(ROUTER) flow/floorplan.tcl 2>&1 | tee $(FLOW)/1_floorplan.log

$(FLOW)/2_scan.odb: $(FLOW)/1_floorplan.odb $(FLOW_COMMON) $(call stamp,flow/scan_swap.tcl)
	$(FLOW_ENV) $(ROUTER) flow/scan_swap.tcl 2>&1 | tee $(FLOW)/2_scan.log

$(FLOW)/3_grid.odb: $(FLOW)/2_scan.odb $(FLOW_COMMON) $(call stamp,flow/power_grid.tcl)
	$(FLOW_ENV) $(ROUTER) flow/power_grid.tcl 2>&1 | tee $(FLOW)/3_grid.log

$(FLOW)/4_place.odb: $(FLOW)/3_grid.odb $(FLOW_COMMON) $(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/port_anchor.tcl flow/spare_cells.tcl flow/report_regions.tcl)
	$(FLOW_ENV) $(ROUTER) flow/place.tcl 2>&1 | tee $(FLOW)/4_place.log

$(FLOW)/5_cts.odb: $(FLOW)/4_place.odb $(FLOW_COMMON) $(call stamp,flow/cts.tcl)
	$(FLOW_ENV) $(ROUTER) flow/cts.tcl 2>&1 | tee $(FLOW)/5_cts.log

$(FLOW)/6_route.odb: $(FLOW)/5_cts.odb $(FLOW_COMMON) $(call stamp,flow/route.tcl)
	$(FLOW_ENV) $(ROUTER) flow/route.tcl 2>&1 | tee $(FLOW)/6_route.log

$(FLOW)/7_eco_func.odb: $(FLOW)/6_route.odb $(FLOW_COMMON) $(call stamp,flow/eco.tcl)
	ECO_MODE=func ECO_SDC=$(SDC_FLOW) ECO_FROM=6_route ECO_TO=7_eco_func $(FLOW_ENV) $(ROUTER) flow/eco.tcl 2>&1 | tee $(FLOW)/7_eco_func.log

$(FLOW)/8_eco_shift.odb: $(FLOW)/7_eco_func.odb $(FLOW_COMMON) $(call stamp,flow/eco.tcl constraints/shift.sdc)
	ECO_MODE=shift ECO_SDC=constraints/shift.sdc ECO_FROM=7_eco_func ECO_TO=8_eco_shift $(FLOW_ENV) $(ROUTER) flow/eco.tcl 2>&1 | tee $(FLOW)/8_eco_shift.log

$(FLOW)/final.def: $(FLOW)/8_eco_shift.odb $(FLOW_COMMON) $(call stamp,flow/finish.tcl)
	$(FLOW_ENV) $(ROUTER) flow/finish.tcl 2>&1 | tee $(FLOW)/7_finish.log

$(FLOW)/final.gds: $(FLOW)/final.def $(call stamp,flow/def2gds.py)
	$(PYTHON_EXE) flow/def2gds.py $(FLOW)/final.def $@

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/4_place.odb
final: $(FLOW)/final.gds
cts: $(FLOW)/5_cts.odb
route: $(FLOW)/6_route.odb

# Floorplan and scan targets of the placed design
FLOORPLAN_PREREQ ?= $(FLOW)/4_place.odb
FLOORPLAN_DEF ?= $(FLOW)/4_place.def
START_DEF ?= $(FLOW)/2_scan.def
check-floorplan: $(FLOORPLAN_PREREQ)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --start-def $(START_DEF) --settings flow/settings.tcl \
		--pending signoff/pending

# The floorplan check must fail on a damaged layout
check-floorplan-fails: $(FLOW)/4_place.odb
	$(PYTHON) scripts/damage_def.py $(FLOW)/4_place.def $(BUILD)/damaged.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/damaged.def --settings flow/settings.tcl > $(BUILD)/damaged.log
	grep -c "^FAIL" $(BUILD)/damaged.log
	$(PYTHON) scripts/damage_def.py $(FLOW)/2_scan.def $(BUILD)/grown.def --grow 40000
	printf '' > $(BUILD)/grown.pending
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW)/4_place.def --start-def $(BUILD)/grown.def --settings flow/settings.tcl \
		--pending $(BUILD)/grown.pending > $(BUILD)/grown.log
	grep "^FAIL starting utilization" $(BUILD)/grown.log
	printf 'starting-utilization over the requirement\n' > $(BUILD)/grown.pending
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/4_place.def --start-def $(BUILD)/grown.def --settings flow/settings.tcl \
		--pending $(BUILD)/grown.pending > $(BUILD)/grown_listed.log

# Placed netlist against the RTL
equiv: $(FLOW)/4_place.odb
	$(call prove_equal,$(FLOW)/4_place.def,$(BUILD)/equiv)

# Sign-off checks
early: $(FLOW)/4_place.odb
	signoff run signoff/stowe_csc.toml --early $(FLOW)/4_place.def --out $(BUILD)/signoff-early

bench:
	signoff run signoff/stowe_csc.toml --only lock,design,bench --out $(BUILD)/signoff-bench

# Testbench, mutants, coverage and lock as sign-off judges them
function:
	signoff run signoff/stowe_csc.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function

# Everything that a landing must pass
ci:
	$(MAKE) model-test
	$(MAKE) cases-check
	$(MAKE) function
	$(MAKE) eco-bench
	$(MAKE) THREADS=8 place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-antenna-fails
	$(MAKE) equiv
	$(MAKE) early

clean:
	rm -rf $(BUILD)/*

# The change in metal alone, whose rules use the stamps and stages above
include eco/eco.mk
