# Stripe alignment after rst_n

BUILD ?= build
VERILATOR ?= verilator
PYTHON ?= python3
MODELS_DIR ?= models

.PHONY: stripe-align stripe-align-case

STRIPE_ALIGN_DIR := $(BUILD)/stripe_align
STRIPE_ALIGN_CASE := tests/cases/stripe_align
STRIPE_ALIGN_ARGS ?=
STRIPE_ALIGN_SOURCES = \
	tests/stripe_align/stripe_align_tb.sv \
	$(RTL) \
	$(MODELS_DIR)/fakeram_256x128.v \
	$(MODELS_DIR)/fakeram_256x64.v \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/fakeregfile_128x64.v \
	$(MODELS_DIR)/ICGx1_ASAP7_75t_L.v

$(STRIPE_ALIGN_DIR)/obj/Vstripe_align_tb: $(STRIPE_ALIGN_SOURCES) tests/stripe_align.mk
	rm -rf $(STRIPE_ALIGN_DIR)/obj
	mkdir -p $(STRIPE_ALIGN_DIR)
	@echo "stripe-align: building the bench"
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND \
		--top-module stripe_align_tb -Mdir $(STRIPE_ALIGN_DIR)/obj $(STRIPE_ALIGN_SOURCES) \
		> $(STRIPE_ALIGN_DIR)/build.log 2>&1 || (tail -20 $(STRIPE_ALIGN_DIR)/build.log; exit 1)

stripe-align: $(STRIPE_ALIGN_DIR)/obj/Vstripe_align_tb
	@for file in $(STRIPE_ALIGN_CASE)/stripes.mem $(STRIPE_ALIGN_CASE)/behind.mem; do \
		test -f $$file || { echo "stripe-align: missing $$file"; exit 1; }; \
	done
	@echo "stripe-align: running the bench $(STRIPE_ALIGN_ARGS)"
	$(STRIPE_ALIGN_DIR)/obj/Vstripe_align_tb +case=$(STRIPE_ALIGN_CASE) $(STRIPE_ALIGN_ARGS) \
		> $(STRIPE_ALIGN_DIR)/run.log 2>&1; status=$$?; cat $(STRIPE_ALIGN_DIR)/run.log; test $$status -eq 0
	grep -q '^PASS stripe_align' $(STRIPE_ALIGN_DIR)/run.log

# Regenerate the case and recheck its expected output
stripe-align-case:
	$(PYTHON) tests/stripe_align/make_case.py --out $(STRIPE_ALIGN_CASE)
	$(PYTHON) model/tnr_model.py $(STRIPE_ALIGN_CASE)

cases: stripe-align-case
