# Release 1.5.1: the drop-disable change, made in metal alone on release 1.5

.PHONY: eco-tree eco-synth eco-layout eco-bench eco-signoff eco-scripts

# Patches in the order that they apply: RTL, reference model, testbench
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_TREE := $(BUILD)/eco/tree
ECO_STAGE := $(BUILD)/eco/stage
ECO_FLOW := $(ECO_TREE)/build/flow
ECO_CONFIG := signoff/stowe_csc_eco.toml
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Copy the checkout, apply the patches and write the cases anew
# Files whose content is unchanged keep their dates, so the copy's own
# build reruns only what the change touches.
eco-tree:
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE) $(ECO_TREE)/build
	@rsync -a --exclude /build --exclude /.git ./ $(ECO_STAGE)/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_STAGE) < $$patch || exit 1; done
	@echo "eco: writing the cases of the changed model"
	@cd $(ECO_STAGE) && $(PYTHON) model/make_cases.py > $(abspath $(BUILD))/eco/cases.log
	@rsync -rlc --delete --exclude /build $(ECO_STAGE)/ $(ECO_TREE)/
	@echo "eco: changed tree in $(ECO_TREE)"

# Synthesize the changed RTL: the netlist that the change must equal
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth THREADS=$(THREADS)

# Plan the change on release 1.5's routed netlist
$(ECO_FLOW)/eco_plan.tcl: $(FLOW)/final.def eco/eco_plan.py
	@mkdir -p $(ECO_FLOW)
	$(PYTHON) eco/eco_plan.py $(FLOW)/final.v --liberty $(ECO_LIBERTY) --out $@

# Make the change on release 1.5's routed database
# The start of the frozen check, the logs of the stages before and the
# netlist before placement go with it for the checks on the changed layout.
$(ECO_FLOW)/final.def: $(FLOW)/final.def $(ECO_FLOW)/eco_plan.tcl $(call stamp,flow/eco_metal.tcl) $(FLOW_COMMON)
	@mkdir -p $(ECO_TREE)/build/base
	cp $(FLOW)/final.def $(ECO_TREE)/build/base/final.def
	cp $(FLOW)/2_scan.def $(ECO_TREE)/build/base/2_scan.def
	cp $(foreach stage,1_floorplan 2_scan 3_grid 4_place 5_cts 6_route 7_eco_func 8_eco_shift,$(FLOW)/$(stage).log) $(ECO_FLOW)/
	FLOW_OUT=$(ECO_FLOW) ECO_BASE=$(FLOW) ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl FLOW_SDC=$(SDC_FLOW) FLOW_THREADS=$(THREADS) \
	  $(ROUTER) flow/eco_metal.tcl 2>&1 | tee $(ECO_FLOW)/eco_metal.log
	cd $(ECO_TREE) && sha256sum build/flow/final.def > build/flow/final.def.sha

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(call stamp,flow/def2gds.py)
	$(PYTHON_EXE) flow/def2gds.py $(ECO_FLOW)/final.def $@

eco-layout: $(ECO_FLOW)/final.gds

# The changed bench on the changed RTL, in the copy; the lock is judged here,
# where the locked limits are found
eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only lock --out $(BUILD)/signoff-eco-lock
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-bench

# Sign-off of the changed layout, and every own check on it, in the copy
# The copy's flow rules would build a layout of their own, so the changed
# layout's files are marked as up to date, in every make below too, and
# the layout's checksum must be the one that the change wrote.
ECO_OLD_FILES := build/flow/final.def build/flow/final.gds build/flow/final.odb build/synth/stowe_csc.v
ECO_SIGNOFF_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) $(addprefix -o ,$(ECO_OLD_FILES)) \
	SIGNOFF_OLD_FILES="$(ECO_OLD_FILES)" SIGNOFF_CONFIG=$(ECO_CONFIG) FLOORPLAN_PREREQ= FLOORPLAN_DEF=build/flow/final.def \
	START_DEF=build/base/2_scan.def CLOCK_ENTRY_FINAL_LOG=eco_metal THREADS=$(THREADS)
eco-signoff: eco-synth eco-layout
	signoff run $(ECO_CONFIG) --only lock --out $(BUILD)/signoff-eco-lock
	status=0; $(ECO_SIGNOFF_MAKE) signoff-checks SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=$$?; \
	  cd $(ECO_TREE) && sha256sum -c build/flow/final.def.sha; exit $$status

# The own checks alone on the changed layout
eco-scripts: eco-synth eco-layout
	status=0; $(ECO_SIGNOFF_MAKE) signoff-scripts || status=$$?; \
	  cd $(ECO_TREE) && sha256sum -c build/flow/final.def.sha; exit $$status

# Hand-off package of release 1.5.1, from the changed layout
# The copy has no history of its own, so the commit is this checkout's.
handoff: eco-synth eco-layout
	$(ECO_SIGNOFF_MAKE) package HANDOFF_COMMIT=$(HANDOFF_COMMIT) LAYOUT_COMMIT=$(HANDOFF_COMMIT)
	rm -rf $(BUILD)/handoff && cp -r $(ECO_TREE)/build/handoff $(BUILD)/handoff
	@echo "handoff: release 1.5.1 in $(BUILD)/handoff"
