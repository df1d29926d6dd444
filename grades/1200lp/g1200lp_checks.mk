# Own checks on the power-recovered 1200 grade

G1200LP_SYNTH_NETLIST ?= $(G1200LP_DIR)/synth/tnr.v
G1200LP_SIGNOFF ?= $(BUILD)/signoff/tnr_g1200lp
G1200LP_CHECKS_DIR := $(G1200LP_DIR)/checks
G1200LP_OWN_CHECKS ?= check-floorplan coef-path coef-path-tables coef-path-netlist xreset scan-shift check-targets stripe-align clones \
	views-check mutant-lockstep mutant-proof crossing-counts read-capture read-capture-faults

# Clock periods of the simulations
# clk is read from the grade's design.json when the checks start. Shift mode keeps release 1.0's
# 10 ns on both clocks, as the grade's shift constraints give.
G1200LP_CLK_PERIOD = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(G1200LP_SRC)/design.json"))["clocks"] if c["port"] == "clk"))')
G1200LP_SHIFT_PERIOD ?= 10.0

# Targets of the grade
# The coefficient path is held to 18 cycles, and the routed netlist to the 15 that the RTL gives.
# The power-recovered grade's netlist, like the grade's, fills release 1.0's frozen core to 55%,
# so its starting utilization is held to 55%.
G1200LP_COEF_PATH_LIMIT ?= 18
G1200LP_COEF_PATH_DEPTH ?= 15
G1200LP_STARTING_UTILIZATION ?= 0.55

# Every file that a check reads, pointed at the grade. The layout's own variables are left alone,
# so that a missing file of the grade has no rule and fails its check instead of starting a layout
# stage. The grade's layout settings are read over flow/settings.tcl, as its layout read them.
G1200LP_CHECK_SETTINGS = \
	BUILD=$(G1200LP_CHECKS_DIR) \
	CONFIG=$(G1200LP_CONFIG) \
	DESIGN_JSON=$(G1200LP_SRC)/design.json \
	RTL_DIR=$(G1200LP_SRC)/rtl \
	MODELS_DIR=$(G1200LP_SRC)/models \
	TESTBENCH_DIR=$(G1200LP_SRC)/tb \
	LAYOUT_SETTINGS=$(G1200LP)/settings.tcl \
	NETLIST=$(G1200LP_LAYOUT)/8_final.v \
	FLOORPLAN_CHECK_DEF=$(G1200LP_LAYOUT)/8_final.def \
	TARGETS_FLOORPLAN_DB=$(G1200LP_LAYOUT)/2_scan.odb \
	TARGETS_DB=$(G1200LP_LAYOUT)/8_final.odb \
	TARGETS_STARTING_UTILIZATION=$(G1200LP_STARTING_UTILIZATION) \
	CLONES_SYNTHESIZED=$(G1200LP_SYNTH_NETLIST) \
	CLONES_ROUTED=$(G1200LP_LAYOUT)/8_final.v \
	CLONES_LIST=$(G1200LP_CHECKS_DIR)/clones/clones.txt \
	VIEWS_HANDOFF=$(G1200LP_HANDOFF) \
	VIEWS_SIGNOFF=$(G1200LP_SIGNOFF) \
	COEF_PATH_DEFINES=+define+TABLE_SELECT \
	COEF_PATH_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	COEF_NETLIST_DEPTH=$(G1200LP_COEF_PATH_DEPTH) \
	COEF_NETLIST_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	XRESET_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	STRIPE_ALIGN_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	SCAN_ARGS=+period_ns=$(G1200LP_SHIFT_PERIOD) \
	LOCKSTEP_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	READ_CAPTURE_DESIGN=$(G1200LP_SRC)/design.json \
	READ_CAPTURE_ARGS=+period_ns=$(G1200LP_CLK_PERIOD)

.PHONY: g1200lp-own-checks

# Run the own checks on the grade's copy, layout, hand-off and sign-off
g1200lp-own-checks: $(G1200LP_SRC)/design.json
	@test -n "$(G1200LP_CLK_PERIOD)" || { echo "g1200lp-own-checks: no clk period in $(G1200LP_SRC)/design.json"; exit 1; }
	@echo "g1200lp-own-checks: clk at $(G1200LP_CLK_PERIOD) ns, shift at $(G1200LP_SHIFT_PERIOD) ns"
	@mkdir -p $(G1200LP_CHECKS_DIR)/clones
	$(MAKE) --no-print-directory -k $(G1200LP_OWN_CHECKS) $(G1200LP_CHECK_SETTINGS)

# The read-capture assertions on the copy and the faults that each must catch, for every landing
.PHONY: g1200lp-read-capture
g1200lp-read-capture: $(G1200LP_SRC)/design.json
	@test -n "$(G1200LP_CLK_PERIOD)" || { echo "g1200lp-read-capture: no clk period in $(G1200LP_SRC)/design.json"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory read-capture $(G1200LP_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory read-capture-faults $(G1200LP_CHECK_SETTINGS) || status=1; \
	exit $$status
