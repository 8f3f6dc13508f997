# Hand-off package, views and the whole sign-off

.PHONY: handoff package views signoff signoff-checks signoff-scripts signoff-summary-fails power-runs power-breakdown macro-power macro-power-settings macro-power-fails power-ratios power-ratios-fails check-lef check-lef-fails \
	check-gds check-gds-fails spef-units-fails compare-views-fails manifest-fails picture placement-picture check-clock-entry check-clock-entry-fails

# Refuse a layout folder apart from the build folder
# The flow's stamps and netlist live in BUILD, so with FLOW pointed elsewhere
# a missing stamp rebuilds the whole layout in FLOW. Point HANDOFF_FLOW at
# another layout instead, which no rule of the flow rebuilds.
ifneq ($(filter handoff package views signoff power-ratios power-ratios-fails manifest-fails,$(MAKECMDGOALS)),)
ifneq ($(abspath $(FLOW)),$(abspath $(BUILD)/flow))
$(error FLOW is $(FLOW) but BUILD is $(BUILD); leave FLOW to BUILD, and give another layout as HANDOFF_FLOW)
endif
endif

# Refuse a sign-off run outside build/
# The sign-off configuration reads the layout and netlist in build/ whatever
# BUILD says, so a run for another build folder would judge the wrong layout.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(abspath build))
ifneq ($(or $(realpath $(BUILD)),none),$(realpath build))
$(error the sign-off configuration reads build/flow and build/synth, so BUILD must be build, not $(BUILD))
endif
endif
endif
signoff_reads_build = @test "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" || { echo "signoff: the configuration reads build/flow and build/synth, so BUILD must be build, not $(BUILD)"; exit 1; }

# Layout to hand off, and where the package goes
HANDOFF_FLOW ?= $(FLOW)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_THREADS ?= 4
HANDOFF_ENV = FLOW_OUT=$(HANDOFF_FLOW) FLOW_THREADS=$(HANDOFF_THREADS)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)
LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_DIE = $(shell awk '/UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(HANDOFF_FLOW)/final.def)
SIGNOFF_JOBS ?= $(THREADS)
comma := ,

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
POWER_RUNS := workload idle window
HANDOFF_RUNS := $(POWER_RUNS) bist
IR_RUNS := workload bist
POWER_REPORTS = $(foreach run,$(1),$(BUILD)/signoff-power-$(run)/report.json)

# $(call record,FILE,COMMIT,COMMAND) notes how a hand-off file was built, for the manifest
define record
@mkdir -p $(HANDOFF_WORK)/built
@file='$(1)'; file=$${file#$(HANDOFF)/}; printf '%s\t%s\n' '$(2)' '$(strip $(3))' > $(HANDOFF_WORK)/built/$${file//\//__}
endef

# Layout, checked against the kit's own cells and macros
$(HANDOFF)/stowe_csc.gds: $(HANDOFF_FLOW)/final.gds $(HANDOFF_FLOW)/final.def scripts/check_gds.py
	@mkdir -p $(HANDOFF)/reports
	$(PYTHON_EXE) scripts/check_gds.py $< --die $(HANDOFF_DIE) --def $(HANDOFF_FLOW)/final.def | tee $(HANDOFF)/reports/gds.txt
	cp $< $@
	$(call record,$@,$(LAYOUT_COMMIT),flow/def2gds.py $(HANDOFF_FLOW)/final.def (make final))
	$(call record,$(HANDOFF)/reports/gds.txt,$(HANDOFF_COMMIT),scripts/check_gds.py $< --die $(HANDOFF_DIE) --def $(HANDOFF_FLOW)/final.def)

check-gds: $(HANDOFF_FLOW)/final.gds
	$(PYTHON_EXE) scripts/check_gds.py $< --die $(HANDOFF_DIE) --def $(HANDOFF_FLOW)/final.def

# The GDS check must fail once a kit cell is emptied and TopMetal1 is copied onto TopMetal2
check-gds-fails: $(HANDOFF_FLOW)/final.gds
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.cell("sg13g2_inv_1").clear_shapes(); layout.copy_layer(layout.layer(126, 0), layout.layer(134, 0)); layout.write(sys.argv[2])' \
	  $< $(CHECKS)/gds_damaged.gds
	! $(PYTHON_EXE) scripts/check_gds.py $(CHECKS)/gds_damaged.gds --die $(HANDOFF_DIE) > $(CHECKS)/gds_damaged.log
	grep "FAIL every one of the" $(CHECKS)/gds_damaged.log
	grep "FAIL no shape on TopMetal2" $(CHECKS)/gds_damaged.log

# Abstract: pins, obstructions and taps
LEF_CHECK = $(PYTHON) scripts/check_lef.py $(HANDOFF_FLOW)/stowe_csc.lef --netlist $(HANDOFF_FLOW)/final.v --die $(HANDOFF_DIE)
$(HANDOFF)/stowe_csc.lef: $(HANDOFF_FLOW)/final.def scripts/check_lef.py
	@mkdir -p $(HANDOFF)/reports
	$(LEF_CHECK) --pins $(HANDOFF)/reports/pins.txt | tee $(HANDOFF)/reports/lef.txt
	cp $(HANDOFF_FLOW)/stowe_csc.lef $@
	$(call record,$@,$(LAYOUT_COMMIT),flow/finish.tcl write_abstract_lef (make final))
	$(call record,$(HANDOFF)/reports/lef.txt,$(HANDOFF_COMMIT),$(LEF_CHECK))
	$(call record,$(HANDOFF)/reports/pins.txt,$(HANDOFF_COMMIT),$(LEF_CHECK) --pins)

check-lef: $(HANDOFF_FLOW)/final.def
	$(LEF_CHECK)

# The LEF check must fail once a VDD tap is on TopMetal2 and Metal4 is left open
check-lef-fails: $(HANDOFF_FLOW)/final.def
	@mkdir -p $(CHECKS)
	sed -e '0,/LAYER TopMetal1 ;/s//LAYER TopMetal2 ;/' -e '/^  OBS/,/^  END/{/LAYER Metal4 ;/,+1d}' \
	  $(HANDOFF_FLOW)/stowe_csc.lef > $(CHECKS)/lef_damaged.lef
	! $(PYTHON) scripts/check_lef.py $(CHECKS)/lef_damaged.lef --netlist $(HANDOFF_FLOW)/final.v --die $(HANDOFF_DIE) > $(CHECKS)/lef_damaged.log
	grep "FAIL VDD has 6 taps" $(CHECKS)/lef_damaged.log
	grep "FAIL Metal4 is obstructed" $(CHECKS)/lef_damaged.log
	grep "FAIL nothing on TopMetal2" $(CHECKS)/lef_damaged.log

# Netlist with its scan chains, and the netlist with supply pins
$(HANDOFF)/stowe_csc.v: $(HANDOFF_FLOW)/final.def scripts/scan_chains.py
	@mkdir -p $(HANDOFF)/reports
	$(PYTHON) scripts/scan_chains.py $(HANDOFF_FLOW)/final.v | tee $(HANDOFF)/reports/scan.txt
	cp $(HANDOFF_FLOW)/final.v $@
	$(call record,$@,$(LAYOUT_COMMIT),flow/finish.tcl write_verilog (make final))
	$(call record,$(HANDOFF)/reports/scan.txt,$(HANDOFF_COMMIT),scripts/scan_chains.py $(HANDOFF_FLOW)/final.v)

$(HANDOFF)/stowe_csc_power.v: $(HANDOFF_FLOW)/final.def
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FLOW)/final_power.v $@
	$(call record,$@,$(LAYOUT_COMMIT),flow/finish.tcl write_verilog -include_pwr_gnd (make final))

# Constraints of each mode
$(HANDOFF)/stowe_csc_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@
	$(call record,$@,$(HANDOFF_COMMIT),cp $<)

# Parasitics of each corner, from the flow's last extraction
# The flow's slow and fast files differ from the typical one only in their
# capacitance unit, which carries the corner's scale. The package folds that
# scale into the values and keeps the standard unit of 1 pF, which every
# reader takes.
SPEF_slow = final_slow.spef
SPEF_typ = final.spef
SPEF_fast = final_fast.spef
$(addprefix $(HANDOFF)/stowe_csc_,$(addsuffix .spef,$(VIEW_CORNERS))): $(HANDOFF)/stowe_csc_%.spef: $(HANDOFF_FLOW)/final.def scripts/spef_units.py
	@mkdir -p $(HANDOFF)/reports
	test -s $(HANDOFF_FLOW)/$(SPEF_$*)
	$(PYTHON) scripts/spef_units.py $(HANDOFF_FLOW)/$(SPEF_$*) -o $@ | tee $(HANDOFF)/reports/spef_$*.txt
	grep -m 1 -x '\*C_UNIT 1 PF' $@
	$(call record,$@,$(HANDOFF_COMMIT),scripts/spef_units.py on $(SPEF_$*) of flow/finish.tcl extract_corners (make final))
	$(call record,$(HANDOFF)/reports/spef_$*.txt,$(HANDOFF_COMMIT),scripts/spef_units.py $(HANDOFF_FLOW)/$(SPEF_$*))

# The unit fold must fail on a capacitance it cannot read and on a second unit line
spef-units-fails: $(HANDOFF_FLOW)/final_slow.spef
	@mkdir -p $(CHECKS)
	awk '/^\*CAP/ && !done {print; getline; sub(/ [^ ]+$$/, " 1.2.3"); done = 1} {print}' $< > $(CHECKS)/spef_damaged_value.spef
	! $(PYTHON) scripts/spef_units.py $(CHECKS)/spef_damaged_value.spef -o $(CHECKS)/spef_out.spef > $(CHECKS)/spef_damaged_value.log
	grep "FAIL: .*'1.2.3' is not a number" $(CHECKS)/spef_damaged_value.log
	sed '0,/^\*D_NET/s//*C_UNIT 1 PF\n&/' $< > $(CHECKS)/spef_damaged_unit.spef
	! $(PYTHON) scripts/spef_units.py $(CHECKS)/spef_damaged_unit.spef -o $(CHECKS)/spef_out.spef > $(CHECKS)/spef_damaged_unit.log
	grep "FAIL: .*a second \*C_UNIT line" $(CHECKS)/spef_damaged_unit.log

# Timing view of each mode and corner, each in a session of its own, and its check
define view_rules
$(HANDOFF)/stowe_csc_$(1)_$(2).lib: $(HANDOFF)/stowe_csc_$(2).spef $(HANDOFF_FLOW)/final.def flow/timing_view.tcl flow/port_timing.tcl \
  flow/common.tcl flow/settings.tcl constraints/$(1).sdc
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_WORK)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(HANDOFF_WORK)/views VIEW_SPEF=$$< $$(HANDOFF_ENV) $$(ROUTER) flow/timing_view.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/logs/view_$(1)_$(2).log
	cp $(HANDOFF_WORK)/views/stowe_csc_$(1)_$(2).lib $$@
	$$(call record,$$@,$$(HANDOFF_COMMIT),flow/timing_view.tcl in $(1) mode at $(2) on stowe_csc_$(2).spef)

$(HANDOFF_WORK)/views/ports_$(1)_$(2).model.txt: $(HANDOFF)/stowe_csc_$(1)_$(2).lib $(HANDOFF)/stowe_csc.lef flow/view_check.tcl flow/port_timing.tcl
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(HANDOFF_WORK)/views VIEW_LEF=$(HANDOFF)/stowe_csc.lef $$(HANDOFF_ENV) $$(ROUTER) flow/view_check.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/logs/view_check_$(1)_$(2).log
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

# Each model against the flat block's port timing, and the clock table
VIEW_PAIRS = $(foreach view,$(VIEWS),--pair $(view) $(HANDOFF_WORK)/views/ports_$(view).block.txt $(HANDOFF_WORK)/views/ports_$(view).model.txt)
VIEW_CLOCKS = $(foreach view,$(VIEWS),$(HANDOFF_WORK)/views/clock_$(view).txt)
$(HANDOFF)/reports/views.txt: $(foreach view,$(VIEWS),$(HANDOFF_WORK)/views/ports_$(view).model.txt) scripts/compare_views.py
	@mkdir -p $(HANDOFF)/reports
	$(PYTHON) scripts/compare_views.py $(VIEW_PAIRS) --clock $(VIEW_CLOCKS) --report $@ --clock-report $(HANDOFF)/reports/clock.txt
	$(call record,$@,$(HANDOFF_COMMIT),scripts/compare_views.py on flow/timing_view.tcl and flow/view_check.tcl port timing)
	$(call record,$(HANDOFF)/reports/clock.txt,$(HANDOFF_COMMIT),scripts/compare_views.py on flow/timing_view.tcl clock figures)

# The comparison must fail when the slow block meets the fast model
compare-views-fails: $(HANDOFF)/reports/views.txt
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/compare_views.py --pair func_slow $(HANDOFF_WORK)/views/ports_func_slow.block.txt \
	  $(HANDOFF_WORK)/views/ports_func_fast.model.txt > $(CHECKS)/views_damaged.log
	grep "FAIL func_slow: .* differs by" $(CHECKS)/views_damaged.log

# Power of each run from the sign-off's power check, with the drop of the
# full-load and memory-test runs
# POWER_FORCE=1 runs them again even where the layout is older than the
# reports, for a testbench or a power window that changed since.
$(call POWER_REPORTS,$(HANDOFF_RUNS)): $(BUILD)/signoff-power-%/report.json: $(HANDOFF_FLOW)/final.def signoff/power/%.toml \
  $(if $(POWER_FORCE),FORCE)
	$(signoff_reads_build)
	signoff run $(SIGNOFF_CONFIG) -D power_run=$* -j $(SIGNOFF_JOBS) --only power$(if $(filter $*,$(IR_RUNS)),$(comma)ir) \
	  --out $(BUILD)/signoff-power-$* 2>&1 | tee $(BUILD)/signoff-power-$*.log
	test -s $@

power-runs: $(call POWER_REPORTS,$(HANDOFF_RUNS))

# Memory access power: each run's setting (signoff/power/RUN.macros.toml)
# against the reads and writes of its activity, priced with the Liberty's
# energies at the analysis corner
MACRO_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CLOCK_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
MACRO_POWER = $(PYTHON) scripts/macro_power.py --lib-dir $(MACRO_LIB_DIR) --period-ns $(CLOCK_PERIOD_NS)
MACRO_RUNS = $(foreach run,$(HANDOFF_RUNS),$(run)=$(BUILD)/signoff-power-$(run))
macro-power: $(call POWER_REPORTS,$(HANDOFF_RUNS))
	$(MACRO_POWER) table $(MACRO_RUNS)
	$(MACRO_POWER) check $(MACRO_RUNS)

# Write the settings anew from this build's power runs, after a change of
# the testbench or of the memories' access schedule; the power runs must
# then be made again with them (POWER_FORCE=1)
MACRO_SOURCE ?= the power runs of commit $(HANDOFF_COMMIT)
macro-power-settings: $(call POWER_REPORTS,$(HANDOFF_RUNS))
	$(MACRO_POWER) generate $(MACRO_RUNS) --source "$(MACRO_SOURCE)"

# Cell power by class and unit, and the clock tree by level and gate, at
# full load and in idle
power-breakdown: $(call POWER_REPORTS,workload idle)
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff-power-workload --period-ns $(CLOCK_PERIOD_NS) \
	  --title "Full load (test=workload)"
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff-power-idle --period-ns $(CLOCK_PERIOD_NS) \
	  --title "Idle (test=idle)"

# The check must fail once one coefficient memory reads a fifth more often
# than its run's setting allows for
MACRO_DAMAGED = $(CHECKS)/macro_power_damaged
MACRO_DAMAGED_PIN = u_front.u_bank_a.u_sram_0.u_macro
macro-power-fails: $(BUILD)/signoff-power-workload/report.json
	rm -rf $(MACRO_DAMAGED) && mkdir -p $(MACRO_DAMAGED)/activity $(MACRO_DAMAGED)/power
	cp $(BUILD)/signoff-power-workload/report.json $(MACRO_DAMAGED)/
	cp $(BUILD)/signoff-power-workload/power/instances.tsv $(MACRO_DAMAGED)/power/
	awk '/"::so::activity\($(MACRO_DAMAGED_PIN)\.A_(CLK|REN|MEN)\)"/ {sub(/\{/, ""); sub(/\}/, ""); \
	  printf "%s %s {%g %g}\n", $$1, $$2, $$3 * 1.2, $$4 * 1.2; next} {print}' \
	  $(BUILD)/signoff-power-workload/activity/activity.tcl > $(MACRO_DAMAGED)/activity/activity.tcl
	! cmp -s $(BUILD)/signoff-power-workload/activity/activity.tcl $(MACRO_DAMAGED)/activity/activity.tcl
	! $(MACRO_POWER) check workload=$(MACRO_DAMAGED) > $(MACRO_DAMAGED).log
	grep "^FAIL workload: RM_IHPSG13_1P_512x64_c2_bm_bist" $(MACRO_DAMAGED).log
	$(MACRO_POWER) check workload=$(BUILD)/signoff-power-workload

power-ratios: $(call POWER_REPORTS,$(POWER_RUNS))
	$(PYTHON) scripts/power_ratios.py $(foreach run,$(POWER_RUNS),--$(run) $(BUILD)/signoff-power-$(run)/report.json) \
	  --layout $(HANDOFF_FLOW)/final.def

# The power check must fail when idle costs as much as full load
power-ratios-fails: $(BUILD)/signoff-power-workload/report.json
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/power_ratios.py --workload $< --idle $< --window $< > $(CHECKS)/power_damaged.log
	grep "^idle .* FAIL" $(CHECKS)/power_damaged.log

$(HANDOFF)/reports/power.txt: $(call POWER_REPORTS,$(HANDOFF_RUNS)) scripts/power_ratios.py
	@mkdir -p $(HANDOFF)/reports
	$(PYTHON) scripts/power_ratios.py $(foreach run,$(HANDOFF_RUNS),--$(run) $(BUILD)/signoff-power-$(run)/report.json) \
	  --layout $(HANDOFF_FLOW)/final.def --report $@
	$(call record,$@,$(HANDOFF_COMMIT),scripts/power_ratios.py on signoff run -D power_run=NAME --only power)
	@for run in $(HANDOFF_RUNS); do \
	  cp $(BUILD)/signoff-power-$$run/report.json $(HANDOFF)/reports/power_$$run.json; \
	  printf '%s\t%s\n' '$(HANDOFF_COMMIT)' "signoff run $(SIGNOFF_CONFIG) -D power_run=$$run --only power$$(case " $(IR_RUNS) " in *" $$run "*) echo ,ir;; esac)" \
	    > $(HANDOFF_WORK)/built/reports__power_$$run.json; \
	done

# Drop maps at 1.25 times full load, and of the memory test at its own power
IR_MAP = $(PYTHON) scripts/ir_map.py --def $(HANDOFF_FLOW)/final.def --out $(HANDOFF)/reports
$(HANDOFF)/reports/ir.txt: $(BUILD)/signoff-power-workload/report.json scripts/ir_map.py
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	$(IR_MAP) --ir $(BUILD)/signoff-power-workload/ir --scaled --summary $(HANDOFF_WORK)/ir_workload.json | tee $@
	$(call record,$@,$(HANDOFF_COMMIT),scripts/ir_map.py --scaled on the ir folder of the workload run)
	$(call record,$(HANDOFF)/reports/ir_VDD.png,$(HANDOFF_COMMIT),scripts/ir_map.py --scaled on the ir folder of the workload run)
	$(call record,$(HANDOFF)/reports/ir_VSS.png,$(HANDOFF_COMMIT),scripts/ir_map.py --scaled on the ir folder of the workload run)

$(HANDOFF)/reports/ir_bist.txt: $(BUILD)/signoff-power-bist/report.json $(HANDOFF)/reports/ir.txt
	$(IR_MAP) --ir $(BUILD)/signoff-power-bist/ir --tag _bist --against $(HANDOFF_WORK)/ir_workload.json | tee $@
	$(call record,$@,$(HANDOFF_COMMIT),scripts/ir_map.py on the ir folder of the bist run against the workload run)
	$(call record,$(HANDOFF)/reports/ir_VDD_bist.png,$(HANDOFF_COMMIT),scripts/ir_map.py on the ir folder of the bist run)
	$(call record,$(HANDOFF)/reports/ir_VSS_bist.png,$(HANDOFF_COMMIT),scripts/ir_map.py on the ir folder of the bist run)

# Views for chip integration
VIEW_FILES = $(addprefix $(HANDOFF)/,stowe_csc.gds stowe_csc.lef stowe_csc.v stowe_csc_power.v \
	$(foreach corner,$(VIEW_CORNERS),stowe_csc_$(corner).spef) $(foreach view,$(VIEWS),stowe_csc_$(view).lib) \
	$(foreach mode,$(VIEW_MODES),stowe_csc_$(mode).sdc) reports/views.txt)
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# The whole package with its manifest
$(HANDOFF)/MANIFEST.tsv: $(VIEW_FILES) $(HANDOFF)/reports/power.txt $(HANDOFF)/reports/ir.txt $(HANDOFF)/reports/ir_bist.txt scripts/manifest.py
	$(PYTHON) scripts/manifest.py --handoff $(HANDOFF) --records $(HANDOFF_WORK)/built --layout $(HANDOFF_FLOW)/final.def \
	  --runs $(call POWER_REPORTS,$(HANDOFF_RUNS)) --out $@

# The manifest must refuse figures measured on another layout
manifest-fails: $(HANDOFF)/MANIFEST.tsv
	@mkdir -p $(CHECKS)
	printf '# changed\n' | cat $(HANDOFF_FLOW)/final.def - > $(CHECKS)/manifest_layout.def
	! $(PYTHON) scripts/manifest.py --handoff $(HANDOFF) --records $(HANDOFF_WORK)/built --layout $(CHECKS)/manifest_layout.def \
	  --runs $(call POWER_REPORTS,$(HANDOFF_RUNS)) --out $(CHECKS)/manifest_damaged.tsv > $(CHECKS)/manifest_damaged.log
	grep "FAIL: .* not on this layout" $(CHECKS)/manifest_damaged.log
	rm -f $(CHECKS)/manifest_layout.def

# The package of the layout in FLOW; make handoff packs the changed copy
package: $(HANDOFF)/MANIFEST.tsv
	@cat $(HANDOFF)/reports/power.txt $(HANDOFF)/reports/clock.txt
	@grep -h "worst\|ratio" $(HANDOFF)/reports/ir.txt $(HANDOFF)/reports/ir_bist.txt
	@tail -n 1 $(HANDOFF)/reports/views.txt
	@echo "handoff: $$(($$(wc -l < $<) - 2)) files in $(HANDOFF), listed in $<"

# Pictures of the final layout and of the placement by unit
PICTURE_FLOW ?= $(HANDOFF_FLOW)
picture: doc/layout.png
doc/layout.png: $(PICTURE_FLOW)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

placement-picture: doc/placement.png
doc/placement.png: $(PICTURE_FLOW)/final.def scripts/placement_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/placement_picture.py --def $< --out $@
	test $$(stat -c %s $@) -lt 409600

# Clock entry, from the pass line that each stage's own check leaves in its
# log before the stage is saved
CLOCK_ENTRY_STAGES := 1_floorplan 2_scan 3_grid 4_place 5_cts 6_route 7_eco_func 8_eco_shift final
CLOCK_ENTRY_LOGS ?= $(FLOW)
CLOCK_ENTRY_FINAL_LOG ?= 7_finish
check-clock-entry:
	@status=0; for stage in $(CLOCK_ENTRY_STAGES); do \
	  log=$(CLOCK_ENTRY_LOGS)/$$(test $$stage = final && echo $(CLOCK_ENTRY_FINAL_LOG) || echo $$stage).log; \
	  line=$$(grep -m 1 "^clock entry: $$stage keeps " $$log 2>/dev/null || true); \
	  if test -n "$$line"; then echo "ok   $$line"; else echo "FAIL $$stage: no pass line of the clock-entry check in $$log"; status=1; fi; \
	done; \
	test $$status = 0 && echo "check-clock-entry: PASS, $(words $(CLOCK_ENTRY_STAGES)) stages" || echo "check-clock-entry: FAIL"; exit $$status

# The log check must fail once the routed stage's pass line is gone
check-clock-entry-fails:
	rm -rf $(CHECKS)/clock_entry_logs && mkdir -p $(CHECKS)/clock_entry_logs
	cp $(foreach stage,$(filter-out final,$(CLOCK_ENTRY_STAGES)) 7_finish,$(FLOW)/$(stage).log) $(CHECKS)/clock_entry_logs/
	sed -i '/^clock entry: 6_route keeps /d' $(CHECKS)/clock_entry_logs/6_route.log
	! $(MAKE) --no-print-directory check-clock-entry CLOCK_ENTRY_LOGS=$(CHECKS)/clock_entry_logs > $(CHECKS)/clock_entry_logs.log 2>&1
	grep "^FAIL 6_route: no pass line" $(CHECKS)/clock_entry_logs.log

# Every sign-off check, then every check of the project's own
# Only SIGNOFF PASS is signed off. OPEN exits 0 from the sign-off command but
# leaves items open, so this target fails on it as on FAIL, PARTIAL or ERROR.
# A check that has no make target yet fails as missing. The power runs are
# made again first, so that the power ratios and the gate activity read runs
# of this layout and testbench. Every check gets this layout and this
# sign-off folder by name.
SIGNOFF_CONFIG ?= signoff/stowe_csc.toml
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_LOGS ?= $(BUILD)/signoff-logs
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := power-runs macro-power macro-power-fails power-ratios check-gating check-floorplan check-tm2 check-antenna ir-map scan-shift reset-x bist-kit report-clock \
	gate-activity port-registers check-clock-entry
# Files that the checks' own make must take as built: make passes no -o
# to a sub-make, so a layout made outside the flow's rules is named here
SIGNOFF_OLD_FILES ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(SIGNOFF_OLD_FILES)) HANDOFF_FLOW=$(FLOW) NETLIST=$(FLOW)/final.def GDS=$(FLOW)/final.gds \
	IR_DIR=$(SIGNOFF_OUT)/ir IR_DEF=$(FLOW)/final.def DEF=$(FLOW)/final.def NETSIM_DIR=$(BUILD)/netsim CLOCK_STAGE=final \
	ACTIVITY_IDLE=$(BUILD)/signoff-power-idle ACTIVITY_WINDOW=$(BUILD)/signoff-power-window ACTIVITY_LAYOUT=$(FLOW)/final.def \
	PORT_SIGNOFF=$(SIGNOFF_OUT) PORT_DEF=$(FLOW)/final.def CLOCK_ENTRY_LOGS=$(FLOW)
# The change in metal alone starts from the routed layout, so its build and
# sign-off run beside the sign-off of the layout itself.
signoff: $(FLOW)/final.gds
	@echo "signoff: release 1.5 and the change in metal alone side by side, logs in $(BUILD)/signoff-base.log and $(BUILD)/signoff-eco.log"
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks > $(BUILD)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-signoff > $(BUILD)/signoff-eco.log 2>&1 || status=1; \
	wait $$base || true; \
	grep -h '^SIGNOFF' $(BUILD)/signoff-base.log $(BUILD)/signoff-eco.log || true; \
	echo "signoff: release 1.5"; $(PYTHON) scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --targets $(SIGNOFF_SCRIPTS) || status=1; \
	echo "signoff: release 1.5.1, the change in metal alone"; \
	$(PYTHON) scripts/signoff_summary.py --logs $(ECO_TREE)/build/signoff-logs --targets $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

signoff-checks:
	$(signoff_reads_build)
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: the sign-off command on $(SIGNOFF_JOBS) cores, log in $(SIGNOFF_LOGS)/signoff.log"
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log \
	  || status=$$?; echo $$status > $(SIGNOFF_LOGS)/signoff.status
	@$(MAKE) --no-print-directory signoff-scripts

# Every own check on the layout, after the sign-off command
signoff-scripts:
	@mkdir -p $(SIGNOFF_LOGS)
	@for target in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$target, log in $(SIGNOFF_LOGS)/$$target.log"; \
	  start=$$(date +%s); status=0; \
	  $(SIGNOFF_MAKE) $$(test $$target = power-runs && echo POWER_FORCE=1) $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$$target.status; \
	  echo $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/$$target.seconds; \
	  tail -n 2 $(SIGNOFF_LOGS)/$$target.log; \
	done
	$(PYTHON) scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --targets $(SIGNOFF_SCRIPTS)

# The summary must fail on an OPEN verdict and on a missing check
signoff-summary-fails:
	@rm -rf $(CHECKS)/signoff_damaged && mkdir -p $(CHECKS)/signoff_damaged
	printf 'PASS  slack\nSIGNOFF OPEN stowe_csc (not signed off)\n' > $(CHECKS)/signoff_damaged/signoff.log
	echo 0 > $(CHECKS)/signoff_damaged/signoff.status
	echo 0 > $(CHECKS)/signoff_damaged/check-tm2.status
	echo "make: *** No rule to make target 'gate-activity'.  Stop." > $(CHECKS)/signoff_damaged/gate-activity.log
	echo 2 > $(CHECKS)/signoff_damaged/gate-activity.status
	! $(PYTHON) scripts/signoff_summary.py --logs $(CHECKS)/signoff_damaged --targets check-tm2 gate-activity > $(CHECKS)/signoff_damaged.log
	grep "^signoff run *open" $(CHECKS)/signoff_damaged.log
	grep "^gate-activity *missing" $(CHECKS)/signoff_damaged.log
