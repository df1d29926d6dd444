# Causeway-TNR

BUILD := build

# Release 1.0's sources, from which every patched copy is made. The checks take the copy's own.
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
-include grades/compact/compact.mk
-include grades/compact/compact_checks.mk
-include tests/crossings.mk
-include tests/read_capture.mk
-include tests/spare_cells.mk
-include tests/patch_faults.mk

# Extra options of the whole sign-off, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Steps of the test command, in order
CHECK_STEPS ?= compact-signoff-checks compact-read-capture compact-synth compact-place compact-equivalence compact-early \
	compact-check-floorplan compact-scan-shift compact-check-targets

.PHONY: check signoff handoff reference-layout

# Synthesis of release 1.0, whose layout is the reference of the frozen ports and pin order
$(BUILD)/synth/tnr.v: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log
	cat $(BUILD)/synth/vt.txt

# Release 1.0's routed layout, which the frozen check reads and nothing hands over
reference-layout: $(FINAL_DEF)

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

# Everything, from a clean checkout to GDS, the hand-off views and the whole sign-off of the
# compact derivative (release 1.5)
signoff: compact-signoff

# Hand-off views of the compact derivative
handoff: compact-handoff
