# Clock-gate activity of the idle and window power runs

.PHONY: gate-activity gate-activity-fails

ACTIVITY_IDLE ?= $(BUILD)/signoff-power-idle
ACTIVITY_WINDOW ?= $(BUILD)/signoff-power-window
ACTIVITY_LAYOUT ?= $(FLOW)/final.def
ACTIVITY_DAMAGED = $(BUILD)/checks/activity_damaged

# Edges on every gated branch, against the gates that must stay closed or open
gate-activity: $(ACTIVITY_IDLE)/report.json $(ACTIVITY_WINDOW)/report.json
	$(PYTHON) scripts/gate_activity.py --idle $(ACTIVITY_IDLE) --window $(ACTIVITY_WINDOW) --layout $(ACTIVITY_LAYOUT)

# The check must fail once a gate toggles with the clock where it has no work,
# once an enable is held high below a closed root or a test enable rises,
# and once the pixel port's gate stays shut in the window run
# The idle run gets the first calibration stage open, at the clock's own
# activity, and the enable of the tile stream's control gate held high with
# its output still. The window run gets the low coefficient staging register
# and the write line open, the raw-write register's enable held high, the
# test enable of hidden unit 4's partial-sum gate held high, and the port's
# beat gate stopped.
gate-activity-fails: $(ACTIVITY_IDLE)/report.json $(ACTIVITY_WINDOW)/report.json
	rm -rf $(ACTIVITY_DAMAGED)
	mkdir -p $(addprefix $(ACTIVITY_DAMAGED)/,idle/activity idle/layout window/activity window/layout)
	cp $(ACTIVITY_IDLE)/report.json $(ACTIVITY_DAMAGED)/idle/
	cp $(ACTIVITY_IDLE)/layout/final.v $(ACTIVITY_DAMAGED)/idle/layout/
	cp $(ACTIVITY_WINDOW)/report.json $(ACTIVITY_DAMAGED)/window/
	cp $(ACTIVITY_WINDOW)/layout/final.v $(ACTIVITY_DAMAGED)/window/layout/
	sed -E -e 's/^(set "::so::activity\(u_front\.u_calibration\.u_gate_s1\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  -e 's/^(set "::so::activity\(u_back\.u_tile_out\.u_gate_control\.u_cell\.GATE\)") \{.*\}$$/\1 {0 1}/' \
	  $(ACTIVITY_IDLE)/activity/activity.tcl > $(ACTIVITY_DAMAGED)/idle/activity/activity.tcl
	sed -E -e 's/^(set "::so::activity\(u_front\.u_prefetch\.u_gate_stage_low\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  -e 's/^(set "::so::activity\(u_classifier\.u_line\.u_gate_valid\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  -e 's/^(set "::so::activity\(u_front\.u_ingress\.u_port\.u_gate_beat\.u_cell\.GCLK\)") \{.*\}$$/\1 {0 0}/' \
	  -e 's/^(set "::so::activity\(u_front\.u_prefetch\.u_gate_raw\.u_cell\.GATE\)") \{.*\}$$/\1 {0 1}/' \
	  -e 's/^(set "::so::activity\(u_classifier\.u_network\.g_hidden\\\[4\\\]\.u_gate_partial\.u_cell\.SCE\)") \{.*\}$$/\1 {0 1}/' \
	  $(ACTIVITY_WINDOW)/activity/activity.tcl > $(ACTIVITY_DAMAGED)/window/activity/activity.tcl
	! cmp -s $(ACTIVITY_IDLE)/activity/activity.tcl $(ACTIVITY_DAMAGED)/idle/activity/activity.tcl
	! cmp -s $(ACTIVITY_WINDOW)/activity/activity.tcl $(ACTIVITY_DAMAGED)/window/activity/activity.tcl
	! $(PYTHON) scripts/gate_activity.py --idle $(ACTIVITY_DAMAGED)/idle --window $(ACTIVITY_DAMAGED)/window \
	  > $(ACTIVITY_DAMAGED).log
	grep "FAIL: idle: u_front.u_calibration.u_gate_s1 opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: coefficient load and staging gate u_front.u_prefetch.u_gate_stage_low opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: configuration registers gate u_classifier.u_line.u_gate_valid opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: pixel port gate u_front.u_ingress.u_port.u_gate_beat never opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: idle: the enable of u_back.u_tile_out.u_gate_control is high for 100.00% of the window" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: the enable of coefficient load and staging gate u_front.u_prefetch.u_gate_raw is high" $(ACTIVITY_DAMAGED).log
	grep -F "FAIL: window: the test enable of u_classifier.u_network.g_hidden[4].u_gate_partial is high" $(ACTIVITY_DAMAGED).log
