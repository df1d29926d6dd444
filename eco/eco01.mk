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

# ECO stage on release 1.0's final routed database
ECO01_LAYOUT := $(ECO01_DIR)/layout
ECO01_ENV = LAYOUT_DIR=$(ECO01_LAYOUT) LAYOUT_SDC=$(ECO01_SRC)/constraints/func.sdc \
	ECO_START_DB=$(LAYOUT_DIR)/8_final.odb ECO_NETLIST=$(ECO01_DIR)/synth/tnr.v

.PHONY: eco01-layout eco01-gds

eco01-layout: $(ECO01_LAYOUT)/8_final.odb

$(ECO01_LAYOUT)/8_final.odb $(ECO01_LAYOUT)/8_final.def $(ECO01_LAYOUT)/8_final.v &: $(LAYOUT_DIR)/8_final.odb \
		$(ECO01_DIR)/synth/tnr.v flow/eco01.tcl $(LAYOUT_COMMON)
	rm -rf $(ECO01_LAYOUT)
	mkdir -p $(ECO01_LAYOUT)
	@echo "layout: eco01"
	@$(ECO01_ENV) bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/eco01.tcl 2>&1 | tee $(ECO01_LAYOUT)/eco01.log \
		| { grep -E "^(eco01|Design area|worst slack|tns|\[ERROR)" || true; }; \
		status=$$?; echo "layout: eco01 took $$(( $$(date +%s) - start )) s"; exit $$status'
	@$(PYTHON_EXE) scripts/clones.py $(ECO01_DIR)/synth/tnr.v $(ECO01_LAYOUT)/8_final.v > $(ECO01_LAYOUT)/clones.txt \
		|| { cat $(ECO01_LAYOUT)/clones.txt; rm -f $(ECO01_LAYOUT)/8_final.odb $(ECO01_LAYOUT)/8_final.def $(ECO01_LAYOUT)/8_final.v; exit 1; }
	@tail -1 $(ECO01_LAYOUT)/clones.txt

# Merge the cell layouts into the ECO's DEF
eco01-gds: $(ECO01_LAYOUT)/tnr.gds

$(ECO01_LAYOUT)/tnr.gds: $(ECO01_LAYOUT)/8_final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@
