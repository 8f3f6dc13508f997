# Simulation of the top-level testbench

RTL_FILES ?= $(wildcard rtl/*.sv)

SIM_DIR := build/sim
SIM_BIN := $(SIM_DIR)/obj/Vstowe_csc_tb
SIM_RUNS := workload window idle slowline config bist reset backpressure malformed strips classifier
SIM_PERIOD_NS := 8.695

SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS := \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_BENCH_FILES := tb/cell_models.sv tb/stowe_csc_tb.sv
SIM_FLAGS := --binary --timing -O2 -Wno-fatal --top-module stowe_csc_tb -j 2 -DFUNCTIONAL

.PHONY: sim sim-build $(addprefix sim-,$(SIM_RUNS))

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
	$(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1 || status=$$?; \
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
