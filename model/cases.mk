# Test cases and model check

PYTHON ?= python3
CASE_NAMES := workload gaps refunderrun latemv clamp regs h16 h20 rowschange disabled reset

.PHONY: cases check-model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases $(CASE_NAMES)
	$(PYTHON) model/tnr_model.py $(addprefix tests/cases/,$(CASE_NAMES))

check-model:
	$(PYTHON) model/check_model.py
