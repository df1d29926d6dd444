# Crossing counts at the ports

BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
MODELS_DIR ?= models
DESIGN_JSON ?= design.json

.PHONY: crossing-counts

# The clk period is the design.json's own unless given
ifeq ($(origin CROSSINGS_PERIOD_NS),undefined)
CROSSINGS_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; \
	clocks = [c for c in json.load(open(sys.argv[1])).get("clocks", []) if c["port"] == "clk"]; \
	print(clocks[0]["period_ns"] if clocks else 1.0)' $(DESIGN_JSON) 2>/dev/null)
endif
CROSSINGS_PHASES ?= 20
CROSSINGS_ARGS ?=
CROSSINGS_TIMEOUT_S ?= 3600
CROSSINGS_NAME = $(or $(subst /,-,$(patsubst %/design.json,%,$(filter-out design.json,$(DESIGN_JSON)))),release)
CROSSINGS_BUILD = $(BUILD)/crossings/$(CROSSINGS_NAME)
CROSSINGS_DIR = $(CROSSINGS_BUILD)/$(CROSSINGS_PERIOD_NS)
CROSSINGS_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(DESIGN_JSON) 2>/dev/null)
CROSSINGS_SOURCES = \
	$(CROSSINGS_RTL) \
	$(MODELS_DIR)/fakeram_256x128.v \
	$(MODELS_DIR)/fakeram_256x64.v \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/fakeregfile_128x64.v \
	$(MODELS_DIR)/ICGx1_ASAP7_75t_L.v \
	tests/crossings/crossings_tb.sv

# Counts of the Causeway-TNR interface, section Access rules, by clk period
CROSSINGS_REGISTER_RANGES = +range_plain=1:1 +range_bad_access=1:1 +range_bad_rows=1:1 +range_enabled=1:1 \
	+range_reset_early=1:4 +range_reset_held=1:1 +range_reset_first=2:3 +range_reset_second=1:2 \
	+range_reset_after=1:1 +range_refused=4:4 +range_granted=4:5
CROSSINGS_RANGES_1.0 = +range_snapshot=15:19 $(CROSSINGS_REGISTER_RANGES)
CROSSINGS_RANGES_0.833 = +range_snapshot=17:22 $(CROSSINGS_REGISTER_RANGES)
CROSSINGS_RANGES = $(CROSSINGS_RANGES_$(CROSSINGS_PERIOD_NS))

# Build the bench on the design.json's files, with two jobs and a model of one thread
$(CROSSINGS_BUILD)/obj/Vcrossings_tb: $(DESIGN_JSON) $(CROSSINGS_SOURCES) tests/crossings.mk
	@test -n "$(CROSSINGS_RTL)" || { echo "crossing-counts: no files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CROSSINGS_BUILD)/obj
	mkdir -p $(CROSSINGS_BUILD)
	@echo "crossing-counts: building the bench on $(DESIGN_JSON)"
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND \
		--top-module crossings_tb -Mdir $(CROSSINGS_BUILD)/obj $(CROSSINGS_SOURCES) \
		> $(CROSSINGS_BUILD)/build.log 2>&1 || (tail -20 $(CROSSINGS_BUILD)/build.log; exit 1)

# Measure every count over the phases and compare it with its range
# CROSSINGS_ARGS come first, so that a range given there overrides the document's.
crossing-counts: $(CROSSINGS_BUILD)/obj/Vcrossings_tb
	@test -f $(DESIGN_JSON) || { echo "crossing-counts: missing $(DESIGN_JSON)"; exit 1; }
	@test -n "$(CROSSINGS_RANGES)" || \
		{ echo "crossing-counts: the interface document gives no counts for clk at '$(CROSSINGS_PERIOD_NS)' ns"; exit 1; }
	rm -rf $(CROSSINGS_DIR)
	mkdir -p $(CROSSINGS_DIR)
	@echo "crossing-counts: running $(DESIGN_JSON) with clk at $(CROSSINGS_PERIOD_NS) ns over $(CROSSINGS_PHASES) phases $(CROSSINGS_ARGS)"
	@{ timeout $(CROSSINGS_TIMEOUT_S) $(CROSSINGS_BUILD)/obj/Vcrossings_tb $(CROSSINGS_ARGS) \
		+period_ns=$(CROSSINGS_PERIOD_NS) +phases=$(CROSSINGS_PHASES) $(CROSSINGS_RANGES) 2>&1; \
		echo $$? > $(CROSSINGS_DIR)/status; } | tee $(CROSSINGS_DIR)/run.log
	@status=$$(cat $(CROSSINGS_DIR)/status); \
	if [ "$$status" = 124 ]; then echo "crossing-counts: FAIL, the run took more than $(CROSSINGS_TIMEOUT_S) s"; fi; \
	test "$$status" = 0 || { echo "crossing-counts: FAIL, the run ended with status $$status"; exit 1; }
	@grep -q '^PASS crossings' $(CROSSINGS_DIR)/run.log || { echo "crossing-counts: FAIL, no PASS line"; exit 1; }
	@echo "crossing-counts: PASS $(DESIGN_JSON) at $(CROSSINGS_PERIOD_NS) ns"
