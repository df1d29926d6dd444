# Scan shift and targets

BUILD ?= build
YOSYS ?= yosys
MODELS_DIR ?= models

.PHONY: scan-shift check-targets

# Scan shift through every chain of a netlist, the placed one unless NETLIST is given
SCAN_DIR := $(BUILD)/scan_shift
SCAN_NETLIST = $(or $(NETLIST),$(PLACED_NETLIST))
SCAN_EXPECTED ?=
SCAN_CHAINS = $(or $(SCAN_EXPECTED),$(SCAN_DIR)/chains.txt)
SCAN_SEED ?= 1
SCAN_ARGS ?=
SCAN_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_MODELS := \
	$(MODELS_DIR)/ICGx1_ASAP7_75t_L.v \
	$(MODELS_DIR)/fakeram_256x128.v \
	$(MODELS_DIR)/fakeram_256x64.v \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/fakeregfile_128x64.v

# Make cell models from the kit's Liberty
# Liberty has no function for the clock gate, so the model in models/ stands in for it.
$(SCAN_DIR)/cells.v: tests/scan.mk
	mkdir -p $(@D)
	@test $(words $(SCAN_LIBERTY)) -eq 10 || { echo "scan-shift: found $(words $(SCAN_LIBERTY)) of 10 Liberty files"; exit 1; }
	printf 'read_liberty -ignore_miss_func %s\n' $(SCAN_LIBERTY) > $(SCAN_DIR)/cells.ys
	echo 'write_verilog -noattr $@' >> $(SCAN_DIR)/cells.ys
	$(YOSYS) -q -s $(SCAN_DIR)/cells.ys > $(SCAN_DIR)/cells.log 2>&1 || (tail -20 $(SCAN_DIR)/cells.log; exit 1)

# Copy the clock-gate model under every gate size and flavour that the netlist uses
$(SCAN_DIR)/gates.v: $(SCAN_NETLIST) $(MODELS_DIR)/ICGx1_ASAP7_75t_L.v
	mkdir -p $(@D)
	for cell in $$(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(SCAN_NETLIST) | sort -u | grep -vx 'ICGx1_ASAP7_75t_L'); do \
		sed "s/ICGx1_ASAP7_75t_L/$$cell/g" $(MODELS_DIR)/ICGx1_ASAP7_75t_L.v; \
	done > $@

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/gates.v
	@for file in $(SCAN_NETLIST) $(SCAN_MODELS) tests/scan_shift/scan_shift_tb.sv; do \
		test -f $$file || { echo "scan-shift: missing $$file"; exit 1; }; \
	done
ifeq ($(SCAN_EXPECTED),)
	python3 tests/scan_shift/trace_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS)
endif
	printf '%s\n' $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/gates.v $(SCAN_MODELS) tests/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan-shift: shifting through $(SCAN_NETLIST) against $(SCAN_CHAINS)"
	$(call SIMULATE_FILES,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_SEED),+chains=$(SCAN_CHAINS) $(SCAN_ARGS)) \
		> $(SCAN_DIR)/sim.log 2>&1; status=$$?; cat $(SCAN_DIR)/sim.log; test $$status -eq 0
	grep -q '^PASS scan_shift' $(SCAN_DIR)/sim.log

# Targets that the sign-off command leaves out, on the floorplan and on a later database
TARGETS_DIR := $(BUILD)/targets
TARGETS_FLOORPLAN_DB ?= $(LAYOUT_DIR)/2_scan.odb
TARGETS_DB ?= $(LAYOUT_DIR)/4_place.odb
TARGETS_MAX_SLVT_SHARE ?=
TARGETS_OUTLINE_FROZEN ?=
TARGETS_STARTING_UTILIZATION ?=
TARGETS_ENV = TARGETS_RESULTS=$(TARGETS_DIR)/results.txt \
	TARGETS_MAX_SLVT_SHARE=$(TARGETS_MAX_SLVT_SHARE) TARGETS_OUTLINE_FROZEN=$(TARGETS_OUTLINE_FROZEN) \
	TARGETS_STARTING_UTILIZATION=$(TARGETS_STARTING_UTILIZATION)

check-targets:
	@for file in $(TARGETS_FLOORPLAN_DB) $(TARGETS_DB); do \
		test -f $$file || { echo "check-targets: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/results.txt
	@status=0; \
	$(TARGETS_ENV) TARGETS_STAGE=floorplan TARGETS_DB=$(TARGETS_FLOORPLAN_DB) \
		$(PNR) -exit scripts/check_targets.tcl > $(TARGETS_DIR)/floorplan.log 2>&1 || status=1; \
	grep -E '^(check-targets|PASS|FAIL|NOT RUN|Error|\[ERROR)' $(TARGETS_DIR)/floorplan.log; \
	$(TARGETS_ENV) TARGETS_STAGE=layout TARGETS_DB=$(TARGETS_DB) \
		$(PNR) -exit scripts/check_targets.tcl > $(TARGETS_DIR)/layout.log 2>&1 || status=1; \
	grep -E '^(check-targets|PASS|FAIL|NOT RUN|Error|\[ERROR)' $(TARGETS_DIR)/layout.log; \
	test $$(wc -l < $(TARGETS_DIR)/results.txt) -eq 2 || { echo "check-targets: a figure is missing"; status=1; }; \
	echo "check-targets: $$(grep -c '^PASS' $(TARGETS_DIR)/results.txt) passed, $$(grep -c '^FAIL' $(TARGETS_DIR)/results.txt) failed, $$(grep -c '^NOT RUN' $(TARGETS_DIR)/results.txt) not run"; \
	exit $$status
