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
# and once the pixel port's gate stays shut in the window run
# The idle run gets the first calibration stage open, and the window run the
# low coefficient staging register and the write line, each at the clock's
# own activity, with the port's beat gate stopped.
gate-activity-fails: $(ACTIVITY_IDLE)/report.json $(ACTIVITY_WINDOW)/report.json
	rm -rf $(ACTIVITY_DAMAGED)
	mkdir -p $(addprefix $(ACTIVITY_DAMAGED)/,idle/activity idle/layout window/activity window/layout)
	cp $(ACTIVITY_IDLE)/report.json $(ACTIVITY_DAMAGED)/idle/
	cp $(ACTIVITY_IDLE)/layout/final.v $(ACTIVITY_DAMAGED)/idle/layout/
	cp $(ACTIVITY_WINDOW)/report.json $(ACTIVITY_DAMAGED)/window/
	cp $(ACTIVITY_WINDOW)/layout/final.v $(ACTIVITY_DAMAGED)/window/layout/
	sed -E 's/^(set "::so::activity\(u_front\.u_calibration\.u_gate_s1\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  $(ACTIVITY_IDLE)/activity/activity.tcl > $(ACTIVITY_DAMAGED)/idle/activity/activity.tcl
	sed -E -e 's/^(set "::so::activity\(u_front\.u_prefetch\.u_gate_stage_low\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  -e 's/^(set "::so::activity\(u_classifier\.u_line\.u_gate_valid\.u_cell\.GCLK\)") \{.*\}$$/\1 {2.30017e+08 0.5}/' \
	  -e 's/^(set "::so::activity\(u_front\.u_ingress\.u_port\.u_gate_beat\.u_cell\.GCLK\)") \{.*\}$$/\1 {0 0}/' \
	  $(ACTIVITY_WINDOW)/activity/activity.tcl > $(ACTIVITY_DAMAGED)/window/activity/activity.tcl
	! cmp -s $(ACTIVITY_IDLE)/activity/activity.tcl $(ACTIVITY_DAMAGED)/idle/activity/activity.tcl
	! cmp -s $(ACTIVITY_WINDOW)/activity/activity.tcl $(ACTIVITY_DAMAGED)/window/activity/activity.tcl
	! $(PYTHON) scripts/gate_activity.py --idle $(ACTIVITY_DAMAGED)/idle --window $(ACTIVITY_DAMAGED)/window \
	  > $(ACTIVITY_DAMAGED).log
	grep "FAIL: idle: u_front.u_calibration.u_gate_s1 opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: coefficient load and staging gate u_front.u_prefetch.u_gate_stage_low opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: configuration registers gate u_classifier.u_line.u_gate_valid opened" $(ACTIVITY_DAMAGED).log
	grep "FAIL: window: pixel port gate u_front.u_ingress.u_port.u_gate_beat never opened" $(ACTIVITY_DAMAGED).log
