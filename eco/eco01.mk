# ECO 01: read select for the second noise table

ECO01 := eco/01-table-select
ECO01_DIR := $(BUILD)/eco01
ECO01_SRC := $(ECO01_DIR)/src
ECO01_CONFIG := signoff/tnr_eco01.toml
ECO01_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO01_SRC)/design.json"))["files"]))')
RELEASED_SOURCES := $(shell find rtl tb constraints models -type f | sort)

.PHONY: eco01-src eco01-synth

# Patched copy of the released sources
eco01-src: $(ECO01_SRC)/design.json

$(ECO01_SRC)/design.json: $(wildcard $(ECO01)/*.patch) $(wildcard $(ECO01)/design.json) scripts/eco_copy.py \
		design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(ECO01_SRC)

# Synthesis of the patched copy, with the released script and constraints
eco01-synth: $(ECO01_DIR)/synth/tnr.v

$(ECO01_DIR)/synth/tnr.v: $(ECO01_SRC)/design.json tools/synth.tcl tools/tools.mk
	rm -rf $(ECO01_DIR)/synth
	mkdir -p $(ECO01_DIR)/synth
	$(SYNTHESIZE) $(ECO01_DIR)/synth $(ECO01_SRC)/constraints/func.sdc $(ECO01_RTL) > $(ECO01_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO01_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO01_DIR)/synth/synth.log
	cat $(ECO01_DIR)/synth/vt.txt
