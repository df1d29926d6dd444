# Causeway-TNR

BUILD := build
CONFIG := signoff/tnr.toml

# Sources, which the checks of an ECO take from its patched copy
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DIR ?= rtl
MODELS_DIR ?= models
TESTBENCH_DIR ?= tb

include tools/tools.mk
-include model/cases.mk
-include flow/layout.mk
-include tests/checks.mk
-include tests/scan.mk
-include tests/stripe_align.mk
-include tests/bench.mk
-include tests/lockstep.mk
-include tests/proofs.mk
-include tests/views.mk
-include eco/eco01.mk
-include eco/eco01_checks.mk
-include grades/1200/g1200.mk
-include grades/1200/g1200_checks.mk
-include grades/1200lp/g1200lp.mk
-include grades/1200lp/g1200lp_checks.mk
-include grades/1200lp-spare/spare.mk
-include grades/1200lp-spare/spare_checks.mk
-include eco/eco02.mk
-include eco/eco02_checks.mk
-include grades/compact/compact.mk
-include grades/compact/compact_checks.mk
-include tests/crossings.mk
-include tests/read_capture.mk
-include tests/patch_faults.mk

# Layout files that the checks read
PLACED_NETLIST ?= $(BUILD)/layout/4_place.v
PLACED_DEF ?= $(BUILD)/layout/4_place.def

# Sign-off groups run at every landing
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

# Extra options of the whole sign-off, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Steps of the test command, in order
CHECK_STEPS ?= signoff-checks eco01-signoff-checks g1200-signoff-checks g1200lp-signoff-checks g1200lp-read-capture spare-signoff-checks \
	eco02-signoff-checks compact-signoff-checks synth place equivalence early check-floorplan scan-shift check-targets

# The project's own checks beside the sign-off command
OWN_CHECKS ?= check-floorplan coef-path coef-path-netlist xreset scan-shift check-targets stripe-align clones views-check \
	mutant-lockstep mutant-proof crossing-counts

.PHONY: synth equivalence early signoff-checks check signoff signoff-base

# Synthesis
synth: $(BUILD)/synth/tnr.v

$(BUILD)/synth/tnr.v: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log
	cat $(BUILD)/synth/vt.txt

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED_NETLIST) $(BUILD)/synth/tnr.v
	$(EQUIVALENCE) $(BUILD)/equivalence $(PLACED_NETLIST) $(BUILD)/synth/stages $(RTL)

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# Sources, testbench and locked files
signoff-checks:
	signoff run $(CONFIG) --only $(SIGNOFF_CHECKS)

# Test command
check:
	@mkdir -p $(BUILD)/check
	@rm -f $(BUILD)/check/steps.txt
	@for step in $(CHECK_STEPS); do \
		echo "check: $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
		echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/check/steps.txt; \
	done
	@echo "check: $$(grep -c '^PASS' $(BUILD)/check/steps.txt) passed, $$(grep -c '^FAIL' $(BUILD)/check/steps.txt) failed"
	@! grep -q '^FAIL' $(BUILD)/check/steps.txt

# Everything, from a clean checkout to GDS and the whole sign-off of release 1.0, of ECO 01
# (release 1.1), of speed grade 1200 (release 1.2), of the power-recovered grade (release 1.3),
# of the spare-cell base and ECO 02 (release 1.4), and of the compact derivative (release 1.5)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco01-signoff || status=1; \
	$(MAKE) --no-print-directory g1200-signoff || status=1; \
	$(MAKE) --no-print-directory g1200lp-signoff || status=1; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	$(MAKE) --no-print-directory eco02-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	exit $$status

# Release 1.0 alone
signoff-base: synth layout handoff
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) NETLIST=$(FINAL_NETLIST) TARGETS_DB=$(LAYOUT_DIR)/8_final.odb || status=1; \
	exit $$status
