# Hand-off views read back

VIEWS_SIGNOFF ?= $(BUILD)/signoff/tnr
VIEWS_HANDOFF ?= $(HANDOFF_DIR)
VIEWS_CHECK_DIR ?= $(BUILD)/views_check

.PHONY: views-check

# Time a wrapper of the block on the LEF and both models, and compare its ports with the sign-off
views-check: tests/views/views_check.py tests/views/views_check.tcl tests/views/tnr_chip.v
	$(PYTHON_EXE) tests/views/views_check.py --signoff $(VIEWS_SIGNOFF) --handoff $(VIEWS_HANDOFF) \
		--work $(VIEWS_CHECK_DIR) --openroad $(OPENROAD) --config $(CONFIG)
