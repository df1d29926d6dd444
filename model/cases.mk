# Test cases and model check

PYTHON ?= python3
CASE_NAMES := workload gaps refshort refskip latemv clamp regs heights rowschange powerup reset latepair

.PHONY: cases check-model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases $(CASE_NAMES)
	$(PYTHON) model/tnr_model.py $(addprefix tests/cases/,$(CASE_NAMES))

check-model:
	$(PYTHON) model/check_model.py
