# Lockstep runs of the testbench on the design and a mutant

BUILD ?= build
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: mutant-lockstep

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_MUTANTS ?= 3 29 91 108
# Added to every run, as the sign-off adds the clk period
LOCKSTEP_ARGS ?=
DESIGN_JSON ?= design.json
MODELS_DIR ?= models
TESTBENCH_DIR ?= tb
LOCKSTEP_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
LOCKSTEP_MODELS = \
	$(MODELS_DIR)/fakeram_256x128.v \
	$(MODELS_DIR)/fakeram_256x64.v \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/fakeregfile_128x64.v \
	$(MODELS_DIR)/ICGx1_ASAP7_75t_L.v

# Both copies start from zeros, so that no output differs from random start values alone.
$(LOCKSTEP_DIR)/%/obj/Vtnr_tb: tests/lockstep/mutant_%.patch tests/lockstep/make_lockstep.py $(RTL) $(TESTBENCH_DIR)/tnr_tb.sv $(LOCKSTEP_MODELS)
	@echo "mutant-lockstep: building the testbench on the design and mutant $*"
	$(PYTHON) tests/lockstep/make_lockstep.py --patch $< --out $(LOCKSTEP_DIR)/$* --design $(DESIGN_JSON)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial 0 --x-assign 0 --top-module tnr_tb -Mdir $(LOCKSTEP_DIR)/$*/obj \
		$(LOCKSTEP_MODELS) -f $(LOCKSTEP_DIR)/$*/sources.f $(TESTBENCH_DIR)/tnr_tb.sv \
		> $(LOCKSTEP_DIR)/$*/build.log 2>&1 || (tail -20 $(LOCKSTEP_DIR)/$*/build.log; exit 1)

# Every run of the testbench must pass with no output of the mutant differing from the design's
mutant-lockstep: $(foreach mutant,$(LOCKSTEP_MUTANTS),$(LOCKSTEP_DIR)/$(mutant)/obj/Vtnr_tb)
	@status=0; \
	for mutant in $(LOCKSTEP_MUTANTS); do \
		rm -rf $(LOCKSTEP_DIR)/$$mutant/runs; \
		mkdir -p $(LOCKSTEP_DIR)/$$mutant/runs; \
		for run in $(LOCKSTEP_RUNS); do \
			log=$(LOCKSTEP_DIR)/$$mutant/runs/$$run.log; \
			$(LOCKSTEP_DIR)/$$mutant/obj/Vtnr_tb $$(echo $$run | tr ',' ' ') $(LOCKSTEP_ARGS) > $$log 2>&1; \
			if grep -q '^BENCH PASS' $$log && grep -q 'compared, 0 outputs differed' $$log; then \
				result=PASS; \
			else \
				result=FAIL; status=1; \
			fi; \
			echo "$$result mutant $$mutant $$run: $$(grep -h 'lockstep:' $$log | head -1)"; \
		done; \
	done; \
	exit $$status
