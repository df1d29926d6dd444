# Own checks on ECO 02

ECO02_SYNTH_NETLIST ?= $(ECO02_DIR)/synth/tnr.v
ECO02_SIGNOFF ?= $(BUILD)/signoff/tnr_g1200lp-eco02
ECO02_CHECKS_DIR := $(ECO02_DIR)/checks
ECO02_OWN_CHECKS ?= check-floorplan coef-path coef-path-tables coef-path-netlist xreset scan-shift check-targets stripe-align clones \
	views-check mutant-lockstep mutant-proof crossing-counts read-capture read-capture-faults

# The ECO takes the grade's clock periods and targets. It keeps the base's floorplan, so the
# starting utilization is read from the base's floorplan database.

# Every file that a check reads, pointed at the ECO's copy and layout. The layout's own variables are left alone,
# so that a missing file has no rule and fails its check instead of starting a layout stage.
ECO02_CHECK_SETTINGS = \
	BUILD=$(ECO02_CHECKS_DIR) \
	CONFIG=$(ECO02_CONFIG) \
	DESIGN_JSON=$(ECO02_SRC)/design.json \
	RTL_DIR=$(ECO02_SRC)/rtl \
	MODELS_DIR=$(ECO02_SRC)/models \
	TESTBENCH_DIR=$(ECO02_SRC)/tb \
	LAYOUT_SETTINGS=$(SPARE)/settings.tcl \
	NETLIST=$(ECO02_LAYOUT)/8_final.v \
	FLOORPLAN_CHECK_DEF=$(ECO02_LAYOUT)/8_final.def \
	TARGETS_FLOORPLAN_DB=$(SPARE_LAYOUT)/2_scan.odb \
	TARGETS_DB=$(ECO02_LAYOUT)/8_final.odb \
	TARGETS_STARTING_UTILIZATION=$(SPARE_STARTING_UTILIZATION) \
	CLONES_SYNTHESIZED=$(ECO02_SYNTH_NETLIST) \
	CLONES_ROUTED=$(ECO02_LAYOUT)/8_final.v \
	CLONES_LIST=$(ECO02_CHECKS_DIR)/clones/clones.txt \
	VIEWS_HANDOFF=$(ECO02_HANDOFF) \
	VIEWS_SIGNOFF=$(ECO02_SIGNOFF) \
	COEF_PATH_DEFINES=+define+TABLE_SELECT \
	COEF_PATH_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	COEF_NETLIST_DEPTH=$(G1200LP_COEF_PATH_DEPTH) \
	COEF_NETLIST_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	XRESET_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	STRIPE_ALIGN_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	SCAN_ARGS=+period_ns=$(G1200LP_SHIFT_PERIOD) \
	LOCKSTEP_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	READ_CAPTURE_DESIGN=$(ECO02_SRC)/design.json \
	READ_CAPTURE_ARGS=+period_ns=$(G1200LP_CLK_PERIOD)

.PHONY: eco02-own-checks

# Run the own checks on the ECO's copy, layout, hand-off and sign-off
eco02-own-checks: $(ECO02_SRC)/design.json
	@test -n "$(G1200LP_CLK_PERIOD)" || { echo "eco02-own-checks: no clk period in $(ECO02_SRC)/design.json"; exit 1; }
	@echo "eco02-own-checks: clk at $(G1200LP_CLK_PERIOD) ns, shift at $(G1200LP_SHIFT_PERIOD) ns"
	@mkdir -p $(ECO02_CHECKS_DIR)/clones
	$(MAKE) --no-print-directory -k $(ECO02_OWN_CHECKS) $(ECO02_CHECK_SETTINGS)
