# Own checks on the compact derivative

COMPACT_SYNTH_NETLIST ?= $(COMPACT_DIR)/synth/tnr.v
COMPACT_SIGNOFF ?= $(BUILD)/signoff/tnr_compact
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_CLK_PERIOD = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(COMPACT_SRC)/design.json"))["clocks"] if c["port"] == "clk"))')
COMPACT_OWN_CHECKS ?= check-floorplan coef-path coef-path-tables coef-path-netlist xreset scan-shift check-targets stripe-align clones \
	views-check mutant-lockstep mutant-proof crossing-counts read-capture read-capture-faults spare-stage-faults

# Shift mode keeps 10 ns on both clocks, as the copy's shift constraints give.
COMPACT_SHIFT_PERIOD ?= 10.0

# The coefficient path is held to 18 cycles, and the routed netlist to the 15 that the RTL gives.
COMPACT_COEF_PATH_LIMIT ?= 18
COMPACT_COEF_PATH_DEPTH ?= 15

# The die-area limit fixes the derivative's outline, so its starting utilization is the figure
# measured on it, held to half a point against drift in the netlist.
COMPACT_STARTING_UTILIZATION ?= 0.695

# Every file that a check reads, pointed at the derivative. The layout's own variables are left
# alone, so that a missing file has no rule and fails its check instead of starting a layout stage.
COMPACT_CHECK_SETTINGS = \
	BUILD=$(COMPACT_CHECKS_DIR) \
	CONFIG=$(COMPACT_CONFIG) \
	DESIGN_JSON=$(COMPACT_SRC)/design.json \
	RTL_DIR=$(COMPACT_SRC)/rtl \
	MODELS_DIR=$(COMPACT_SRC)/models \
	TESTBENCH_DIR=$(COMPACT_SRC)/tb \
	LAYOUT_SETTINGS=$(COMPACT)/settings.tcl \
	NETLIST=$(COMPACT_LAYOUT)/8_final.v \
	FLOORPLAN_CHECK_DEF=$(COMPACT_LAYOUT)/8_final.def \
	TARGETS_FLOORPLAN_DB=$(COMPACT_LAYOUT)/2_scan.odb \
	TARGETS_DB=$(COMPACT_LAYOUT)/8_final.odb \
	TARGETS_STARTING_UTILIZATION=$(COMPACT_STARTING_UTILIZATION) \
	CLONES_SYNTHESIZED=$(COMPACT_SYNTH_NETLIST) \
	CLONES_ROUTED=$(COMPACT_LAYOUT)/8_final.v \
	CLONES_LIST=$(COMPACT_CHECKS_DIR)/clones/clones.txt \
	VIEWS_HANDOFF=$(COMPACT_HANDOFF) \
	VIEWS_SIGNOFF=$(COMPACT_SIGNOFF) \
	COEF_PATH_DEFINES=+define+TABLE_SELECT \
	COEF_PATH_ARGS='+period_ns=$(COMPACT_CLK_PERIOD) +limit=$(COMPACT_COEF_PATH_LIMIT)' \
	COEF_NETLIST_DEPTH=$(COMPACT_COEF_PATH_DEPTH) \
	COEF_NETLIST_ARGS='+period_ns=$(COMPACT_CLK_PERIOD) +limit=$(COMPACT_COEF_PATH_LIMIT)' \
	XRESET_ARGS=+period_ns=$(COMPACT_CLK_PERIOD) \
	STRIPE_ALIGN_ARGS=+period_ns=$(COMPACT_CLK_PERIOD) \
	SCAN_ARGS=+period_ns=$(COMPACT_SHIFT_PERIOD) \
	LOCKSTEP_ARGS=+period_ns=$(COMPACT_CLK_PERIOD) \
	READ_CAPTURE_DESIGN=$(COMPACT_SRC)/design.json \
	READ_CAPTURE_ARGS=+period_ns=$(COMPACT_CLK_PERIOD) \
	SPARE_FAULTS_LAYOUT=$(COMPACT_LAYOUT) \
	SPARE_FAULTS_SETTINGS=$(COMPACT)/settings.tcl \
	SPARE_FAULTS_DIR=$(COMPACT_CHECKS_DIR)/stage_faults \
	SPARE_FAULTS_SDC=$(COMPACT_SRC)/constraints/func.sdc

.PHONY: compact-own-checks

# Run the own checks on the derivative's copy and the derivative's layout, hand-off and sign-off
compact-own-checks: $(COMPACT_SRC)/design.json
	@test -n "$(COMPACT_CLK_PERIOD)" || { echo "compact-own-checks: no clk period in $(COMPACT_SRC)/design.json"; exit 1; }
	@echo "compact-own-checks: clk at $(COMPACT_CLK_PERIOD) ns, shift at $(COMPACT_SHIFT_PERIOD) ns"
	@mkdir -p $(COMPACT_CHECKS_DIR)/clones
	$(MAKE) --no-print-directory -k $(COMPACT_OWN_CHECKS) $(COMPACT_CHECK_SETTINGS)

# Checks of the copy and of the placed derivative, for every landing
.PHONY: compact-read-capture compact-equivalence compact-early compact-check-floorplan compact-scan-shift compact-check-targets

COMPACT_PLACED_SETTINGS = $(filter-out BUILD=% NETLIST=% FLOORPLAN_CHECK_DEF=% TARGETS_DB=%,$(COMPACT_CHECK_SETTINGS)) \
	BUILD=$(COMPACT_DIR)/placed_checks \
	NETLIST=$(COMPACT_LAYOUT)/4_place.v \
	FLOORPLAN_CHECK_DEF=$(COMPACT_LAYOUT)/4_place.def \
	TARGETS_DB=$(COMPACT_LAYOUT)/4_place.odb

# Run the read-capture assertions on the copy and the faults that each must catch
compact-read-capture: $(COMPACT_SRC)/design.json
	@test -n "$(COMPACT_CLK_PERIOD)" || { echo "compact-read-capture: no clk period in $(COMPACT_SRC)/design.json"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory read-capture $(COMPACT_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory read-capture-faults $(COMPACT_CHECK_SETTINGS) || status=1; \
	exit $$status

# Prove the placed netlist equal to the copy's RTL
compact-equivalence: $(COMPACT_LAYOUT)/4_place.v $(COMPACT_DIR)/synth/tnr.v
	$(EQUIVALENCE) $(COMPACT_DIR)/equivalence $(COMPACT_LAYOUT)/4_place.v $(COMPACT_DIR)/synth/stages $(COMPACT_RTL)

# Judge the constraints and taps on the placed layout
compact-early: $(COMPACT_LAYOUT)/4_place.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/4_place.def

# Hold the placed layout to the floorplan and scan targets
compact-check-floorplan compact-scan-shift compact-check-targets: compact-%: $(COMPACT_SRC)/design.json
	$(MAKE) --no-print-directory $* $(COMPACT_PLACED_SETTINGS)
