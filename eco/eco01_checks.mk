# Own checks on ECO 01

ECO01_LAYOUT ?= $(ECO01_DIR)/layout
ECO01_HANDOFF ?= $(ECO01_DIR)/handoff
ECO01_SYNTH_NETLIST ?= $(ECO01_DIR)/synth/tnr.v
ECO01_SIGNOFF ?= $(BUILD)/signoff/tnr-eco01
ECO01_CHECKS_DIR := $(ECO01_DIR)/checks
ECO01_OWN_CHECKS ?= check-floorplan coef-path coef-path-tables coef-path-netlist xreset scan-shift check-targets stripe-align clones \
	views-check mutant-lockstep mutant-proof crossing-counts

# The ECO keeps release 1.0's floorplan and outline, so the starting utilization is read from 1.0's
# floorplan database. The SLVT share is taken from the ECO's own database.
ECO01_FLOORPLAN_DB ?= $(LAYOUT_DIR)/2_scan.odb

# Every file that a check reads, pointed at the ECO. The layout's own variables are left alone, so
# that a missing ECO file has no rule and fails its check instead of starting a layout stage.
ECO01_CHECK_SETTINGS = \
	BUILD=$(ECO01_CHECKS_DIR) \
	CONFIG=$(ECO01_CONFIG) \
	DESIGN_JSON=$(ECO01_SRC)/design.json \
	RTL_DIR=$(ECO01_SRC)/rtl \
	MODELS_DIR=$(ECO01_SRC)/models \
	TESTBENCH_DIR=$(ECO01_SRC)/tb \
	NETLIST=$(ECO01_LAYOUT)/8_final.v \
	FLOORPLAN_CHECK_DEF=$(ECO01_LAYOUT)/8_final.def \
	TARGETS_FLOORPLAN_DB=$(ECO01_FLOORPLAN_DB) \
	TARGETS_DB=$(ECO01_LAYOUT)/8_final.odb \
	CLONES_SYNTHESIZED=$(ECO01_SYNTH_NETLIST) \
	CLONES_ROUTED=$(ECO01_LAYOUT)/8_final.v \
	CLONES_LIST=$(ECO01_CHECKS_DIR)/clones/clones.txt \
	VIEWS_HANDOFF=$(ECO01_HANDOFF) \
	VIEWS_SIGNOFF=$(ECO01_SIGNOFF) \
	COEF_PATH_DEFINES=+define+TABLE_SELECT

.PHONY: eco01-own-checks

# Run the own checks on the patched copy, the ECO's layout, hand-off and sign-off
eco01-own-checks: $(ECO01_SRC)/design.json
	@mkdir -p $(ECO01_CHECKS_DIR)/clones
	$(MAKE) --no-print-directory -k $(ECO01_OWN_CHECKS) $(ECO01_CHECK_SETTINGS)
