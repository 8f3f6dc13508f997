# Layout targets of the specification

.PHONY: check-gating check-gating-fails check-tm2 check-tm2-fails ir-map ir-map-fails report-clock report-clock-fails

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

# Skew and insertion delay by gated branch, on the latest stage with a tree
CLOCK_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(FLOW)/5_cts.odb $(FLOW)/6_route.odb $(FLOW)/final.odb))))
report-clock:
	@mkdir -p $(CHECKS)
	$(FLOW_ENV) CLOCK_STAGE=$(CLOCK_STAGE) $(ROUTER) flow/report_clock.tcl 2>&1 | tee $(CHECKS)/report_clock.log

# The clock report must refuse the placed design, which has no tree
report-clock-fails:
	@mkdir -p $(CHECKS)
	! $(FLOW_ENV) CLOCK_STAGE=4_place $(ROUTER) flow/report_clock.tcl > $(CHECKS)/report_clock_placed.log 2>&1
	grep "no clock tree" $(CHECKS)/report_clock_placed.log
