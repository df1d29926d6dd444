# Testbench runs in the four-state simulator

BUILD ?= build
PYTHON ?= python3

.PHONY: bench-sim

BENCH_SIM_DIR := $(BUILD)/bench_sim
BENCH_SIM_SEED ?= 1
BENCH_SIM_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.lstrip("+") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SIM_FILES = $(RTL) \
	models/fakeram_256x128.v \
	models/fakeram_256x64.v \
	models/fakeram7_64x28.v \
	models/fakeregfile_128x64.v \
	models/ICGx1_ASAP7_75t_L.v \
	tb/tnr_tb.sv

# Run every run of design.json and report each verdict, failing if any run misses BENCH PASS
bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	printf '%s\n' $(BENCH_SIM_FILES) > $(BENCH_SIM_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_SIM_RUNS); do \
		echo "bench-sim: $$run"; \
		$(call SIMULATE_FILES,$(BENCH_SIM_DIR)/files.f,tnr_tb,$(BENCH_SIM_SEED),+$$run) \
			> $(BENCH_SIM_DIR)/$$run.log 2>&1; \
		if tail -1 $(BENCH_SIM_DIR)/$$run.log | grep -q '^BENCH PASS'; then \
			echo "bench-sim: PASS $$run"; \
		else \
			grep -m 3 '^ERROR' $(BENCH_SIM_DIR)/$$run.log; \
			echo "bench-sim: FAIL $$run"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bench-sim: $$failed failed"; \
	test $$failed -eq 0
