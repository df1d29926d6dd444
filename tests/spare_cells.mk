# Faults planted in a layout's placement stage with spare cells
#
# The placement stage's constraint check and the spare list run on the placed database, clean and
# with a spare flop clocked, chained or moved, each of which must fail as expected.

.PHONY: spare-stage-faults

SPARE_FAULTS_LAYOUT ?=
SPARE_FAULTS_DIR ?= $(BUILD)/stage_faults
SPARE_FAULTS_SDC ?=
SPARE_FAULTS_SETTINGS ?=

spare-stage-faults: $(SPARE_FAULTS_LAYOUT)/4_place.odb tests/spare_cells/stage_faults.tcl
	@test -n "$(SPARE_FAULTS_LAYOUT)" -a -n "$(SPARE_FAULTS_SDC)" -a -n "$(SPARE_FAULTS_SETTINGS)" \
		|| { echo "spare-stage-faults: FAIL, no layout, constraints or settings given"; exit 1; }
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
