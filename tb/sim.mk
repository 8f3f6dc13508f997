# Simulation of the top-level testbench

RTL_FILES ?= $(wildcard rtl/*.sv)

SIM_DIR := $(or $(BUILD),build)/sim
SIM_BIN := $(SIM_DIR)/obj/Vstowe_csc_tb
SIM_PERIOD_NS := 8.695

# Runs and their plusargs, as the sign-off takes them from design.json
SIM_PLUSARGS = $(PYTHON) -c 'import json, sys; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]]'
SIM_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(entry.split()[0].split("=", 1)[1] for entry in json.load(open("design.json"))["bench"]["plusargs"]))')

# The memory models are the ones that the sign-off names for each macro
SIM_SRAM_MODELS := tb/sram_models.sv
SIM_BENCH_FILES := tb/cell_models.sv tb/stowe_csc_tb.sv
SIM_FLAGS := --binary --timing -O2 -Wno-fatal --top-module stowe_csc_tb -j 2 -DFUNCTIONAL

.PHONY: sim sim-build sim-plusargs-fails $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BIN)

# Build once for every run
$(SIM_BIN): $(RTL_FILES) $(SIM_BENCH_FILES) $(SIM_SRAM_MODELS)
	@mkdir -p $(SIM_DIR)
	@echo "building the testbench in $(SIM_DIR)"
	@verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o Vstowe_csc_tb \
		$(SIM_SRAM_MODELS) $(RTL_FILES) $(SIM_BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# Run the case named in $$run and pass only when it exits cleanly and its last
# line is BENCH PASS. Lines that start with "- " are the simulator's own
# closing report and are skipped. Every command tolerates a nonzero status,
# because the including makefile may run its shell with -e and pipefail.
sim_run_case = ( \
	echo "== $$run"; \
	start=$$(date +%s%N); status=0; \
	args=$$($(SIM_PLUSARGS) $$run); \
	test -n "$$args" || { echo "$$run: no such run in design.json"; args=+test=$$run; status=1; }; \
	$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	{ grep -v '^- ' $(SIM_DIR)/$$run.log || true; } | tail -n 5; \
	last=$$({ grep -v '^- ' $(SIM_DIR)/$$run.log || true; } | tail -n 1); \
	echo "$$run: exit $$status, $$elapsed ms, log $(SIM_DIR)/$$run.log"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" )

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BIN)
	@run=$*; $(sim_run_case)

sim: $(SIM_BIN)
	@failed=""; \
	for run in $(SIM_RUNS); do \
		$(sim_run_case) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi; \
	echo "all $(words $(SIM_RUNS)) runs passed"

# The case generator must refuse a design.json whose faults run differs
sim-plusargs-fails:
	@mkdir -p $(SIM_DIR)
	sed -E 's/(\+sram_fault0=flip,[^,]+,[0-9]+,)[0-9]+/\1999/' design.json > $(SIM_DIR)/design_damaged.json
	! cmp -s design.json $(SIM_DIR)/design_damaged.json
	! $(PYTHON) model/make_cases.py --design $(SIM_DIR)/design_damaged.json --cases $(SIM_DIR)/cases_damaged \
	  > $(SIM_DIR)/cases_damaged.log
	grep "FAIL: .* must list the faults run" $(SIM_DIR)/cases_damaged.log
