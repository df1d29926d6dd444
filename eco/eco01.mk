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

$(ECO01_SRC)/design.json $(ECO01_SRC)/sources.sha256 &: $(wildcard $(ECO01)/*.patch) $(wildcard $(ECO01)/design.json) scripts/eco_copy.py \
		design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(ECO01_SRC)

# Synthesis of the patched copy, with the released script and constraints
eco01-synth: $(ECO01_DIR)/synth/tnr.v

$(ECO01_DIR)/synth/tnr.v: $(ECO01_SRC)/sources.sha256 tools/synth.tcl tools/tools.mk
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

# Run a layout script on the ECO's database, with its log beside it: SCRIPT, ENVIRONMENT, LOG
define eco01_stage
	@mkdir -p $(ECO01_LAYOUT)
	@echo "layout: $(1) on the ECO"
	@LAYOUT_DIR=$(ECO01_LAYOUT) LAYOUT_SDC=$(ECO01_SRC)/constraints/func.sdc $(2) bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(ECO01_LAYOUT)/$(3).log \
		| { grep -E "^(views|slack|Design area|worst slack|tns)" || true; }; \
		status=$$?; echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status'
endef

# Hand-off views of release 1.1, each corner in a session of its own
ECO01_HANDOFF := $(ECO01_DIR)/handoff

.PHONY: eco01-handoff

$(ECO01_LAYOUT)/views.sdc: $(ECO01_SRC)/sources.sha256
	grep -v set_driving_cell $(ECO01_SRC)/constraints/func.sdc > $@

$(ECO01_HANDOFF)/tnr_ss.lib $(ECO01_HANDOFF)/tnr.lef $(ECO01_HANDOFF)/tnr.spef &: $(ECO01_LAYOUT)/8_final.odb $(ECO01_LAYOUT)/views.sdc flow/views.tcl
	$(call eco01_stage,views,VIEW_CORNER=ss VIEW_SDC=$(ECO01_LAYOUT)/views.sdc HANDOFF_DIR=$(ECO01_HANDOFF),views_ss)

$(ECO01_HANDOFF)/tnr_ff.lib: $(ECO01_LAYOUT)/8_final.odb $(ECO01_LAYOUT)/views.sdc flow/views.tcl
	$(call eco01_stage,views,VIEW_CORNER=ff VIEW_SDC=$(ECO01_LAYOUT)/views.sdc HANDOFF_DIR=$(ECO01_HANDOFF),views_ff)

$(ECO01_LAYOUT)/coef_path_slack.txt: $(ECO01_LAYOUT)/8_final.odb flow/slack_table.tcl
	$(call eco01_stage,slack_table,,slack_table)

eco01-handoff: $(ECO01_HANDOFF)/tnr_ss.lib $(ECO01_HANDOFF)/tnr_ff.lib $(ECO01_LAYOUT)/tnr.gds $(ECO01_LAYOUT)/coef_path_slack.txt
	cp $(ECO01_LAYOUT)/tnr.gds $(ECO01_HANDOFF)/tnr.gds
	cp $(ECO01_LAYOUT)/8_final.v $(ECO01_HANDOFF)/tnr.v
	cp $(ECO01_SRC)/constraints/func.sdc $(ECO01_HANDOFF)/tnr_func.sdc
	cp $(ECO01_SRC)/constraints/shift.sdc $(ECO01_HANDOFF)/tnr_shift.sdc
	cp $(ECO01_LAYOUT)/coef_path_slack.txt $(ECO01_HANDOFF)/
	ls -l $(ECO01_HANDOFF)

# Sign-off of ECO 01 on its own configuration, then the own checks on its netlist
.PHONY: eco01-signoff
eco01-signoff: eco01-synth eco01-layout eco01-handoff
	status=0; \
	signoff run $(ECO01_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco01-own-checks || status=1; \
	$(MAKE) --no-print-directory patch-faults-eco01 || status=1; \
	exit $$status

# Lock, design and bench checks of the patched copy, for every landing
ECO01_SIGNOFF_CHECKS ?= lock,design,bench
.PHONY: eco01-signoff-checks
eco01-signoff-checks: eco01-src
	signoff run $(ECO01_CONFIG) --only $(ECO01_SIGNOFF_CHECKS)

# Picture of the ECO's cells for the documents
.PHONY: eco01-picture
eco01-picture: $(ECO01_LAYOUT)/8_final.def flow/picture_eco01.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/eco01.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init flow/picture_eco01.tcl
