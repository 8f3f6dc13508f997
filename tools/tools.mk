# Tool layer

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
ROUTER ?= $(LAYPNR) -no_init -exit

RTL_FILES ?= $(shell jq -r '.files[]' design.json)

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIBS := \
	$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
# $(call synthesize,FILES,NETLIST) writes the netlist, its reports and
# the stages that guide the equivalence check into the netlist's folder.
SYNTH_NETLIST ?= build/synth/stowe_csc.v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4

define synthesize
@mkdir -p $(dir $(2))
@echo "synth: $(words $(1)) files, $(SYNTH_THREADS) threads, log in $(dir $(2))synth.log"
@SYNTH_OUT=$(patsubst %/,%,$(dir $(2))) SYNTH_NETLIST=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(GATESYN) tools/synth.tcl $(1) > $(dir $(2))synth.log 2>&1 \
	|| { tail -n 30 $(dir $(2))synth.log; exit 1; }
@grep -E '^ERROR|^Warning: \[(SDC|OUT)-|\[(FLOW-04[0-26]|PROOF-001)\]' $(dir $(2))synth.log || true
@test -s $(2)
endef

SYNTH = $(call synthesize,$(RTL_FILES),$(SYNTH_NETLIST))

# Equivalence with the RTL
# $(call prove_equal,NETLIST,FOLDER) proves a Verilog netlist, or the
# logic of a DEF, equal to the RTL. Scan outputs are taken off both
# sides because layout drives them from the chains. The checker refuses
# paths through symbolic links and inputs in its working folder, so it
# runs in the resolved folder with its inputs one level below.
EQUIV_STAGES ?= $(dir $(SYNTH_NETLIST))stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_DROPPED_PORTS := scan_out
# replace: each power-up of the netlist acts as one of the RTL; reset: both
# from reset, with the registers that reset leaves unset chosen freely
EQUIV_MODE ?= replace

# Turn each dropped output of the netlist copy into a wire
EQUIV_DROP_PORTS := for my $$p (split " ", $$ENV{PORTS}) { s/(module\s+\S+\s*\([^;]*?)\s*,\s*\Q$$p\E\b/$$1/ or die "no port $$p\n"; s/\boutput\s+(\[[^\]]*\]\s*)?\Q$$p\E\s*;/wire $$1$$p;/ or die "no output $$p\n"; }

define prove_equal
@rm -rf $(2) && mkdir -p $(2)/in
@echo "equiv: writing the reference from $(words $(RTL_FILES)) files"
@$(GATESYN) ref --top stowe_csc $(addprefix --lib ,$(SLOW_LIBS)) \
	$(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
	--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) \
	> $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }
$(if $(filter %.def,$(1)),@echo "equiv: writing the netlist of $(1)"
@EQUIV_DEF=$(1) EQUIV_VERILOG=$(2)/layout.v $(ROUTER) tools/equiv/def_netlist.tcl > $(2)/def_netlist.log 2>&1 \
	|| { tail -n 30 $(2)/def_netlist.log; exit 1; })
@echo "equiv: copying $(1) without $(EQUIV_DROPPED_PORTS)"
@PORTS="$(EQUIV_DROPPED_PORTS)" perl -0777 -pe '$(EQUIV_DROP_PORTS)' \
	$(if $(filter %.def,$(1)),$(2)/layout.v,$(1)) > $(2)/in/net.v
@cp -r $(EQUIV_STAGES) $(2)/in/stages
@sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' \
	-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@MODE@|$(EQUIV_MODE)|' \
	tools/equiv/stowe_csc.yaml.tmpl > $(2)/job.yaml
$(if $(filter reset,$(EQUIV_MODE)),@printf 'reset: {rst_n: 0}\nreset_cycles: 4\nunset_registers: chosen_after_reset\n' >> $(2)/job.yaml)
@echo "equiv: proving, up to $(EQUIV_BUDGET_S) s, log in $(2)/eqcheck.log"
@status=0; cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	{ grep -E 'Verdict|Found difference|diagnosis' run.log || true; } | tail -n 5; \
	echo "equiv: exit $$status"; test $$status -eq 0
endef

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV = $(call prove_equal,$(EQUIV_NETLIST),build/equiv)

# Proof that a mutant which the testbench lets survive changes nothing: the
# RTL with tests/cases/mutants/N.patch applied is synthesized and proved
# equal to the RTL as it stands
MUTANT ?= 16
MUTANT_DIR = $(BUILD)/mutant-$(MUTANT)
mutant-proof: EQUIV_STAGES = $(MUTANT_DIR)/synth/stages
mutant-proof:
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/rtl
	cp $(RTL_FILES) $(MUTANT_DIR)/rtl/
	patch -d $(MUTANT_DIR) -p0 --no-backup-if-mismatch < tests/cases/mutants/$(MUTANT).patch
	! diff -q -r rtl $(MUTANT_DIR)/rtl > /dev/null
	$(call synthesize,$(addprefix $(MUTANT_DIR)/,$(RTL_FILES)),$(MUTANT_DIR)/synth/stowe_csc.v)
	$(call prove_equal,$(MUTANT_DIR)/synth/stowe_csc.v,$(MUTANT_DIR)/equiv)
