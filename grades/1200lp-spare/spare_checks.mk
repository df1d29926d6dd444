# Own checks on the spare-cell base

SPARE_SYNTH_NETLIST ?= $(G1200LP_DIR)/synth/tnr.v
SPARE_SIGNOFF ?= $(BUILD)/signoff/tnr_g1200lp-spare
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_OWN_CHECKS ?= check-floorplan coef-path coef-path-tables coef-path-netlist xreset scan-shift check-targets stripe-align clones \
	views-check mutant-lockstep mutant-proof crossing-counts read-capture read-capture-faults spare-stage-faults

# The base takes the grade's clock periods and targets. Its spares are placed after global
# placement, so its starting utilization is the grade's 55%.
SPARE_STARTING_UTILIZATION ?= 0.55

# Every file that a check reads, pointed at the base. The layout's own variables are left alone,
# so that a missing file has no rule and fails its check instead of starting a layout stage.
SPARE_CHECK_SETTINGS = \
	BUILD=$(SPARE_CHECKS_DIR) \
	CONFIG=$(SPARE_CONFIG) \
	DESIGN_JSON=$(G1200LP_SRC)/design.json \
	RTL_DIR=$(G1200LP_SRC)/rtl \
	MODELS_DIR=$(G1200LP_SRC)/models \
	TESTBENCH_DIR=$(G1200LP_SRC)/tb \
	LAYOUT_SETTINGS=$(SPARE)/settings.tcl \
	NETLIST=$(SPARE_LAYOUT)/8_final.v \
	FLOORPLAN_CHECK_DEF=$(SPARE_LAYOUT)/8_final.def \
	TARGETS_FLOORPLAN_DB=$(SPARE_LAYOUT)/2_scan.odb \
	TARGETS_DB=$(SPARE_LAYOUT)/8_final.odb \
	TARGETS_STARTING_UTILIZATION=$(SPARE_STARTING_UTILIZATION) \
	CLONES_SYNTHESIZED=$(SPARE_SYNTH_NETLIST) \
	CLONES_ROUTED=$(SPARE_LAYOUT)/8_final.v \
	CLONES_LIST=$(SPARE_CHECKS_DIR)/clones/clones.txt \
	VIEWS_HANDOFF=$(SPARE_HANDOFF) \
	VIEWS_SIGNOFF=$(SPARE_SIGNOFF) \
	COEF_PATH_DEFINES=+define+TABLE_SELECT \
	COEF_PATH_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	COEF_NETLIST_DEPTH=$(G1200LP_COEF_PATH_DEPTH) \
	COEF_NETLIST_ARGS='+period_ns=$(G1200LP_CLK_PERIOD) +limit=$(G1200LP_COEF_PATH_LIMIT)' \
	XRESET_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	STRIPE_ALIGN_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	SCAN_ARGS=+period_ns=$(G1200LP_SHIFT_PERIOD) \
	LOCKSTEP_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	READ_CAPTURE_DESIGN=$(G1200LP_SRC)/design.json \
	READ_CAPTURE_ARGS=+period_ns=$(G1200LP_CLK_PERIOD) \
	SPARE_FAULTS_LAYOUT=$(SPARE_LAYOUT) \
	SPARE_FAULTS_DIR=$(SPARE_CHECKS_DIR)/stage_faults \
	SPARE_FAULTS_SDC=$(G1200LP_SRC)/constraints/func.sdc

.PHONY: spare-own-checks

# Run the own checks on the grade's copy and the base's layout, hand-off and sign-off
spare-own-checks: $(G1200LP_SRC)/design.json
	@test -n "$(G1200LP_CLK_PERIOD)" || { echo "spare-own-checks: no clk period in $(G1200LP_SRC)/design.json"; exit 1; }
	@echo "spare-own-checks: clk at $(G1200LP_CLK_PERIOD) ns, shift at $(G1200LP_SHIFT_PERIOD) ns"
	@mkdir -p $(SPARE_CHECKS_DIR)/clones
	$(MAKE) --no-print-directory -k $(SPARE_OWN_CHECKS) $(SPARE_CHECK_SETTINGS)

# The placement stage's constraint check and the spare list on the base's placed database, clean
# and with a spare flop clocked, chained or moved, each of which must fail as expected
.PHONY: spare-stage-faults
SPARE_FAULTS_LAYOUT ?= $(SPARE_LAYOUT)
SPARE_FAULTS_DIR ?= $(SPARE_CHECKS_DIR)/stage_faults
SPARE_FAULTS_SDC ?= $(G1200LP_SRC)/constraints/func.sdc
SPARE_FAULTS_SETTINGS ?= $(SPARE)/settings.tcl
spare-stage-faults: $(SPARE_FAULTS_LAYOUT)/4_place.odb tests/spare_cells/stage_faults.tcl
	@mkdir -p $(SPARE_FAULTS_DIR)
	@failed=0; \
	for fault in none clocked chained moved; do \
		LAYOUT_DIR=$(SPARE_FAULTS_LAYOUT) LAYOUT_SETTINGS=$(SPARE_FAULTS_SETTINGS) LAYOUT_SDC=$(SPARE_FAULTS_SDC) \
			SPARE_FAULT=$$fault SPARE_FAULT_DIR=$(SPARE_FAULTS_DIR) \
			$(PNR) -exit tests/spare_cells/stage_faults.tcl > $(SPARE_FAULTS_DIR)/$$fault.log 2>&1; \
		grep -h "^stage-faults: \(PASS\|FAIL\)" $(SPARE_FAULTS_DIR)/$$fault.log || echo "stage-faults: FAIL, $$fault gave no verdict"; \
		grep -q "^stage-faults: PASS" $(SPARE_FAULTS_DIR)/$$fault.log || failed=$$((failed + 1)); \
	done; \
	echo "spare-stage-faults: $$failed of 4 failed"; \
	test $$failed -eq 0
