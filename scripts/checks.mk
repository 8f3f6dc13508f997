# Layout targets of the specification

.PHONY: check-gating check-gating-fails check-tm2 check-tm2-fails check-antenna check-antenna-fails ir-map ir-map-fails report-clock report-clock-fails clock-entry-fails port-registers port-registers-fails

CHECKS = $(BUILD)/checks
LAYOUT_DEF ?= $(lastword $(wildcard $(FLOW)/4_place.def $(FLOW)/5_cts.def $(FLOW)/6_route.def $(FLOW)/final.def))

# Share of gated flip-flops, from a netlist or DEF
NETLIST ?= $(LAYOUT_DEF)
check-gating:
	$(PYTHON) scripts/gated_share.py $(NETLIST)

# The gating check must fail once the u_back gates are another cell
check-gating-fails:
	@mkdir -p $(CHECKS)
	sed -E 's/^(\s+- u_back\S* )sg13g2_slgcp_1 /\1sg13g2_lgcp_1 /' $(LAYOUT_DEF) > $(CHECKS)/gating_damaged.def
	grep -q sg13g2_lgcp_1 $(CHECKS)/gating_damaged.def
	! $(PYTHON) scripts/gated_share.py $(CHECKS)/gating_damaged.def > $(CHECKS)/gating_damaged.log
	grep "share .* FAIL" $(CHECKS)/gating_damaged.log

# Wide-line spacing on TopMetal2
GDS ?= $(FLOW)/final.gds
check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(GDS)

# The spacing check must fail once the grid is drawn on TopMetal2 as well
# The copy takes TopMetal1 (126/0) onto TopMetal2 (134/0), whose strap
# pairs stand 4 um apart.
check-tm2-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.copy_layer(layout.layer(126, 0), layout.layer(134, 0)); layout.write(sys.argv[2])' \
	  $(GDS) $(CHECKS)/tm2_damaged.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS)/tm2_damaged.gds > $(CHECKS)/tm2_damaged.log
	grep "TopMetal2 places below .* FAIL" $(CHECKS)/tm2_damaged.log

# Antenna ratios, each diffusion counted only from the layer that joins it
# Sign-off judges antennas on the routed database with the router's own
# checker. The kit's antenna deck reads the GDS, but counts a diffusion that
# only a higher metal joins. The strict run takes about 25 minutes on the
# whole block.
ANTENNA_THREADS ?= 4
check-antenna:
	$(PYTHON) scripts/antenna_strict.py $(GDS) --top stowe_csc --out $(CHECKS)/antenna --threads $(ANTENNA_THREADS)

# The antenna check must fail on a gate whose only diffusion Metal2 joins,
# which the kit's deck passes, and pass once a diffusion joins on Metal1
check-antenna-fails:
	rm -rf $(CHECKS)/antenna_case && mkdir -p $(CHECKS)/antenna_case
	$(PYTHON_EXE) scripts/antenna_case.py $(CHECKS)/antenna_case/above.gds antenna_case
	$(PYTHON_EXE) scripts/antenna_case.py $(CHECKS)/antenna_case/joined.gds antenna_case joined
	! $(PYTHON) scripts/antenna_strict.py $(CHECKS)/antenna_case/above.gds --top antenna_case --out $(CHECKS)/antenna_case/above > $(CHECKS)/antenna_case/above.log
	grep "^  Ant.b_Metal1 *1$$" $(CHECKS)/antenna_case/above.log
	grep "^antenna_strict: FAIL: " $(CHECKS)/antenna_case/above.log
	$(PYTHON) scripts/antenna_strict.py $(CHECKS)/antenna_case/above.gds --top antenna_case --out $(CHECKS)/antenna_case/kit --deck kit
	$(PYTHON) scripts/antenna_strict.py $(CHECKS)/antenna_case/joined.gds --top antenna_case --out $(CHECKS)/antenna_case/joined

# Static IR drop pictures from the sign-off's ir folder
IR_DIR ?= $(BUILD)/signoff/ir
IR_DEF ?= $(FLOW)/final.def
ir-map:
	$(PYTHON) scripts/ir_map.py --ir $(IR_DIR) --def $(IR_DEF) --out doc

# The drop check must fail once one VDD pin sits 50 mV low
ir-map-fails:
	rm -rf $(CHECKS)/ir_damaged && mkdir -p $(CHECKS)/ir_damaged
	cp $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.voltage.csv $(IR_DIR)/VSS.current.csv $(CHECKS)/ir_damaged/
	awk -F, -v OFS=, 'NR == 2 { $$6 = $$6 - 0.05 } { print }' $(IR_DIR)/VDD.voltage.csv > $(CHECKS)/ir_damaged/VDD.voltage.csv
	! $(PYTHON) scripts/ir_map.py --ir $(CHECKS)/ir_damaged --def $(IR_DEF) --out $(CHECKS)/ir_damaged > $(CHECKS)/ir_damaged.log
	grep "VDD: at .* FAIL" $(CHECKS)/ir_damaged.log

# Clock entry, skew and insertion delay by gated branch and at the port
# registers, and the root enables' slack, on the latest stage with a tree
# Each corner is reported in a session of its own, since with several
# corners loaded a clock's latency mixes them; both run before the verdict.
CLOCK_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(FLOW)/5_cts.odb $(FLOW)/6_route.odb $(FLOW)/final.odb))))
CLOCK_CORNERS := slow fast
report-clock:
	@mkdir -p $(CHECKS)
	@test -n "$(CLOCK_STAGE)" || { echo "report-clock: no stage with a clock tree in $(FLOW)"; exit 1; }
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  $(FLOW_ENV) FLOW_CORNERS=$$corner CLOCK_STAGE=$(CLOCK_STAGE) $(ROUTER) flow/report_clock.tcl > $(CHECKS)/report_clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/^report_clock: stage /,$$p' $(CHECKS)/report_clock_$$corner.log | grep -v '^\[' || true; \
	  grep -q "^report_clock: PASS at $$corner" $(CHECKS)/report_clock_$$corner.log || status=1; \
	done; \
	echo "report-clock: logs in $(CHECKS)/report_clock_*.log"; exit $$status

# The clock report must refuse the placed design, which has no tree
report-clock-fails:
	@mkdir -p $(CHECKS)
	! $(FLOW_ENV) FLOW_CORNERS=slow CLOCK_STAGE=4_place $(ROUTER) flow/report_clock.tcl > $(CHECKS)/report_clock_placed.log 2>&1
	grep "no clock tree" $(CHECKS)/report_clock_placed.log

# The clock-entry check, which every stage runs before it saves, must fail
# once a root gate is moved and freed and a second mux hangs on clk
clock-entry-fails:
	@mkdir -p $(CHECKS)
	! $(FLOW_ENV) CLOCK_STAGE=$(CLOCK_STAGE) $(ROUTER) flow/clock_entry_fails.tcl > $(CHECKS)/clock_entry_damaged.log 2>&1
	grep "clock entry: FAIL: .* not fixed" $(CHECKS)/clock_entry_damaged.log
	grep "clock entry: FAIL: .* planned" $(CHECKS)/clock_entry_damaged.log
	grep "clock entry: FAIL: 2 mux cells on the clock path" $(CHECKS)/clock_entry_damaged.log

# Port registers against the edge of their ports, from the sign-off's list
# of the functional mode at the slow corner and the final layout
PORT_SIGNOFF ?= $(BUILD)/signoff
PORT_DEF ?= $(FLOW)/final.def
port-registers:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/port_registers.py --signoff $(PORT_SIGNOFF) --def $(PORT_DEF) --settings flow/settings.tcl \
	  --table $(CHECKS)/port_registers.tsv

# The port-register check must fail once a register that meets its bound
# is moved to the middle of the die in a copy of the layout
port-registers-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/port_registers.py --signoff $(PORT_SIGNOFF) --def $(PORT_DEF) --settings flow/settings.tcl \
	  --table $(CHECKS)/port_registers_base.tsv > $(CHECKS)/port_registers_base.log || true
	name=$$(awk -F'\t' 'NR > 1 && $$7 == "ok" { print $$1; exit }' $(CHECKS)/port_registers_base.tsv); \
	test -n "$$name" || { echo "port-registers-fails: no register meets its bound to move"; exit 1; }; \
	$(PYTHON) scripts/damage_def.py --move "$$name" $(PORT_DEF) $(CHECKS)/port_damaged.def; \
	! $(PYTHON) scripts/port_registers.py --signoff $(PORT_SIGNOFF) --def $(CHECKS)/port_damaged.def --settings flow/settings.tcl \
	  > $(CHECKS)/port_damaged.log; \
	grep -F "FAIL $$name " $(CHECKS)/port_damaged.log
