# Simulation of layout netlists

POPPY ?= poppy
PYTHON ?= python3
NETSIM_DIR ?= build/netsim
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 4

# Latest layout with logic in it
DEF ?= $(firstword $(wildcard build/flow/final.def build/flow/6_route.def) build/flow/5_cts.def)

NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_MODELS := \
	$(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# The flip-flop freed from reset in the damaged four-state run
# The output registers also clear on the early reset, so a free reset there
# leaves no unknown. This flag holds its value and feeds pix_ready and
# tile_valid.
NETSIM_FREE_FLOP ?= u_back.u_tile_out.resp_busy$$

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails bist-kit bist-kit-fails

# $(call netsim_netlist,DEF,VERILOG) writes the logic of a layout as Verilog
define netsim_netlist
@test -f $(1) || { echo "netsim: no layout $(1)"; exit 1; }
@for model in $(NETSIM_MODELS); do test -f $$model || { echo "netsim: no cell model $$model"; exit 1; }; done
@mkdir -p $(dir $(2))
@echo "netsim: writing the netlist of $(1)"
@EQUIV_DEF=$(1) EQUIV_VERILOG=$(2) $(ROUTER) tools/equiv/def_netlist.tcl > $(2).log 2>&1 \
	|| { tail -n 30 $(2).log; exit 1; }
@test -s $(2)
endef

# $(call netsim_run,TOP,NETLIST,ARGUMENTS,LOG[,BENCH]) simulates a test from
# unknown flip-flops, with the kit's models and without their timing, and
# leaves the exit status in LOG.status. BENCH defaults to tests/TOP.sv.
define netsim_run
@printf '%s\n' -nospecify -DFUNCTIONAL $(NETSIM_MODELS) $(abspath $(2)) $(abspath $(or $(5),tests/$(1).sv)) > $(4:.log=.f)
@echo "netsim: $(1) on $(2), log in $(4)"
@set -o pipefail; start=$$(date +%s); status=0; \
	$(POPPY) sim -f $(4:.log=.f) $(3) --top $(1) --seed $(NETSIM_SEED) --threads $(NETSIM_THREADS) 2>&1 \
	| tee $(4) || status=$$?; \
	echo "netsim: $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	echo $$status > $(4).status
endef

# Pass on exit 0 with the pass line, fail otherwise
netsim_passed = test "$$(cat $(1).status)" = 0 && grep -qx '$(2)' $(1) \
	|| { echo "netsim: failed, see $(1)"; exit 1; }

# Pass only where the test itself failed, not where it could not run
netsim_failed = test "$$(cat $(1).status)" != 0 && grep -qx '$(2)' $(1) \
	&& echo "netsim: the damaged netlist failed, as it must" \
	|| { echo "netsim: the damaged netlist did not fail the check"; exit 1; }

# Scan shift through every chain
scan-shift:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/scan/layout.v)
	@$(PYTHON) scripts/scan_chains.py $(NETSIM_DIR)/scan/layout.v --plusargs $(NETSIM_DIR)/scan/lengths.f
	$(call netsim_run,scan_shift_tb,$(NETSIM_DIR)/scan/layout.v,-f $(NETSIM_DIR)/scan/lengths.f,$(NETSIM_DIR)/scan/scan_shift.log)
	@$(call netsim_passed,$(NETSIM_DIR)/scan/scan_shift.log,SCAN SHIFT PASS)

# The scan shift must fail with one chain link cut
scan-shift-fails:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/scan-fails/layout.v)
	@$(PYTHON) scripts/scan_chains.py $(NETSIM_DIR)/scan-fails/layout.v --plusargs $(NETSIM_DIR)/scan-fails/lengths.f
	@$(PYTHON) scripts/damage_netlist.py cut-chain $(NETSIM_DIR)/scan-fails/layout.v $(NETSIM_DIR)/scan-fails/cut.v
	$(call netsim_run,scan_shift_tb,$(NETSIM_DIR)/scan-fails/cut.v,-f $(NETSIM_DIR)/scan-fails/lengths.f,$(NETSIM_DIR)/scan-fails/scan_shift.log)
	@$(call netsim_failed,$(NETSIM_DIR)/scan-fails/scan_shift.log,SCAN SHIFT FAIL)

# Reset from unknown flip-flops
reset-x:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/reset/layout.v)
	$(call netsim_run,reset_x_tb,$(NETSIM_DIR)/reset/layout.v,,$(NETSIM_DIR)/reset/reset_x.log)
	@$(call netsim_passed,$(NETSIM_DIR)/reset/reset_x.log,RESET X PASS)

# The reset check must fail with one flip-flop left out of reset
reset-x-fails:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/reset-fails/layout.v)
	@$(PYTHON) scripts/damage_netlist.py free-reset $(NETSIM_DIR)/reset-fails/layout.v $(NETSIM_DIR)/reset-fails/free.v \
		--flop '$(NETSIM_FREE_FLOP)'
	$(call netsim_run,reset_x_tb,$(NETSIM_DIR)/reset-fails/free.v,,$(NETSIM_DIR)/reset-fails/reset_x.log)
	@$(call netsim_failed,$(NETSIM_DIR)/reset-fails/reset_x.log,RESET X FAIL)

# Memory test on the layout netlist with the kit's memory models
# Sign-off's netlist runs take the project's models, which add fault
# injection; this run takes the kit's own.
NETSIM_BIST_ARGS := +test=bist +period_ns=8.695

bist-kit:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/bist/layout.v)
	$(call netsim_run,stowe_csc_tb,$(NETSIM_DIR)/bist/layout.v,$(NETSIM_BIST_ARGS),$(NETSIM_DIR)/bist/bist.log,tb/stowe_csc_tb.sv)
	@$(call netsim_passed,$(NETSIM_DIR)/bist/bist.log,BENCH PASS)

# The memory test must fail with one macro's test data bit stuck
bist-kit-fails:
	$(call netsim_netlist,$(DEF),$(NETSIM_DIR)/bist-fails/layout.v)
	@$(PYTHON) scripts/damage_netlist.py stuck-test-data $(NETSIM_DIR)/bist-fails/layout.v $(NETSIM_DIR)/bist-fails/stuck.v
	$(call netsim_run,stowe_csc_tb,$(NETSIM_DIR)/bist-fails/stuck.v,$(NETSIM_BIST_ARGS),$(NETSIM_DIR)/bist-fails/bist.log,tb/stowe_csc_tb.sv)
	@$(call netsim_failed,$(NETSIM_DIR)/bist-fails/bist.log,BENCH FAIL)
