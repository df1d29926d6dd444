# ECO 02: table lock, on the power-recovered grade (release 1.4 with the spare-cell base)

ECO02 := eco/02-table-lock
ECO02_DIR := $(BUILD)/eco02
ECO02_SRC := $(ECO02_DIR)/src
ECO02_CONFIG := signoff/tnr_g1200lp_eco02.toml
ECO02_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO02_SRC)/design.json"))["files"]))')

.PHONY: eco02-src eco02-synth

# Copy of the power-recovered grade's sources with this ECO's patches after its own
eco02-src: $(ECO02_SRC)/design.json

$(ECO02_SRC)/design.json $(ECO02_SRC)/sources.sha256 &: $(wildcard $(ECO01)/*.patch) $(wildcard $(G1200)/*.patch) \
		$(G1200)/design.json $(wildcard $(G1200)/constraints/*.sdc) $(wildcard $(G1200LP)/*.patch) \
		$(wildcard $(ECO02)/*.patch) scripts/eco_copy.py design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(G1200) $(G1200LP) $(ECO02) $(ECO02_SRC)

# Synthesis of the copy with the grade's constraints
eco02-synth: $(ECO02_DIR)/synth/tnr.v

$(ECO02_DIR)/synth/tnr.v: $(ECO02_SRC)/sources.sha256 tools/synth.tcl tools/tools.mk
	rm -rf $(ECO02_DIR)/synth
	mkdir -p $(ECO02_DIR)/synth
	$(SYNTHESIZE) $(ECO02_DIR)/synth $(ECO02_SRC)/constraints/func.sdc $(ECO02_RTL) > $(ECO02_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO02_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO02_DIR)/synth/synth.log
	cat $(ECO02_DIR)/synth/vt.txt

# ECO stage on the spare-cell base's final routed database, in metal alone
ECO02_LAYOUT := $(ECO02_DIR)/layout
ECO02_ENV = LAYOUT_DIR=$(ECO02_LAYOUT) LAYOUT_SDC=$(ECO02_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(SPARE)/settings.tcl ECO_START_DB=$(SPARE_LAYOUT)/8_final.odb \
	ECO_NETLIST=$(ECO02_DIR)/synth/tnr.v SPARE_LIST=$(SPARE_LAYOUT)/spares_8_final.txt

.PHONY: eco02-layout eco02-gds

eco02-layout: $(ECO02_LAYOUT)/8_final.odb

$(ECO02_LAYOUT)/8_final.odb $(ECO02_LAYOUT)/8_final.def $(ECO02_LAYOUT)/8_final.v &: $(SPARE_LAYOUT)/8_final.odb \
		$(ECO02_DIR)/synth/tnr.v flow/eco02.tcl $(LAYOUT_COMMON) $(SPARE)/settings.tcl
	rm -rf $(ECO02_LAYOUT)
	mkdir -p $(ECO02_LAYOUT)
	@echo "layout: eco02"
	@$(ECO02_ENV) bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/eco02.tcl 2>&1 | tee $(ECO02_LAYOUT)/eco02.log \
		| { grep -E "^(eco02|spares|Design area|worst slack|tns|\[ERROR)" || true; }; \
		status=$$?; echo "layout: eco02 took $$(( $$(date +%s) - start )) s"; exit $$status'
	@$(PYTHON_EXE) scripts/clones.py $(ECO02_DIR)/synth/tnr.v $(ECO02_LAYOUT)/8_final.v > $(ECO02_LAYOUT)/clones.txt \
		|| { cat $(ECO02_LAYOUT)/clones.txt; rm -f $(ECO02_LAYOUT)/8_final.odb $(ECO02_LAYOUT)/8_final.def $(ECO02_LAYOUT)/8_final.v; exit 1; }
	@tail -1 $(ECO02_LAYOUT)/clones.txt

# Merge the cell layouts into the ECO's DEF
eco02-gds: $(ECO02_LAYOUT)/tnr.gds

$(ECO02_LAYOUT)/tnr.gds: $(ECO02_LAYOUT)/8_final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Run a layout script on the ECO's database, with its log beside it: SCRIPT, ENVIRONMENT, LOG
define eco02_stage
	@mkdir -p $(ECO02_LAYOUT)
	@echo "layout: $(1) on ECO 02"
	@LAYOUT_DIR=$(ECO02_LAYOUT) LAYOUT_SDC=$(ECO02_SRC)/constraints/func.sdc LAYOUT_SETTINGS=$(SPARE)/settings.tcl $(2) \
		bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(ECO02_LAYOUT)/$(3).log \
		| { grep -E "^(views|slack|Design area|worst slack|tns)" || true; }; \
		status=$$?; echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status'
endef

# Hand-off views of ECO 02, each corner in a session of its own
ECO02_HANDOFF := $(ECO02_DIR)/handoff

.PHONY: eco02-handoff eco02-signoff eco02-signoff-checks eco02-picture eco02-report

$(ECO02_LAYOUT)/views.sdc: $(ECO02_SRC)/sources.sha256
	grep -v set_driving_cell $(ECO02_SRC)/constraints/func.sdc > $@

$(ECO02_HANDOFF)/tnr_ss.lib $(ECO02_HANDOFF)/tnr.lef $(ECO02_HANDOFF)/tnr.spef &: $(ECO02_LAYOUT)/8_final.odb $(ECO02_LAYOUT)/views.sdc flow/views.tcl
	$(call eco02_stage,views,VIEW_CORNER=ss VIEW_SDC=$(ECO02_LAYOUT)/views.sdc HANDOFF_DIR=$(ECO02_HANDOFF),views_ss)

$(ECO02_HANDOFF)/tnr_ff.lib: $(ECO02_LAYOUT)/8_final.odb $(ECO02_LAYOUT)/views.sdc flow/views.tcl
	$(call eco02_stage,views,VIEW_CORNER=ff VIEW_SDC=$(ECO02_LAYOUT)/views.sdc HANDOFF_DIR=$(ECO02_HANDOFF),views_ff)

$(ECO02_LAYOUT)/coef_path_slack.txt: $(ECO02_LAYOUT)/8_final.odb flow/slack_table.tcl
	$(call eco02_stage,slack_table,,slack_table)

eco02-handoff: $(ECO02_HANDOFF)/tnr_ss.lib $(ECO02_HANDOFF)/tnr_ff.lib $(ECO02_LAYOUT)/tnr.gds $(ECO02_LAYOUT)/coef_path_slack.txt eco02-report
	cp $(ECO02_LAYOUT)/tnr.gds $(ECO02_HANDOFF)/tnr.gds
	cp $(ECO02_LAYOUT)/8_final.v $(ECO02_HANDOFF)/tnr.v
	cp $(ECO02_SRC)/constraints/func.sdc $(ECO02_HANDOFF)/tnr_func.sdc
	cp $(ECO02_SRC)/constraints/shift.sdc $(ECO02_HANDOFF)/tnr_shift.sdc
	cp $(ECO02_LAYOUT)/coef_path_slack.txt $(ECO02_HANDOFF)/
	ls -l $(ECO02_HANDOFF)

# The layers and nets that the ECO changed against the base, and the spares that it used
eco02-report: $(ECO02_LAYOUT)/8_final.def $(SPARE_LAYOUT)/8_final.def scripts/eco_layers.py
	$(PYTHON_EXE) scripts/eco_layers.py $(SPARE_LAYOUT)/8_final.def $(ECO02_LAYOUT)/8_final.def \
		$(ECO02_LAYOUT)/8_eco02_spares.txt | tee $(ECO02_LAYOUT)/8_eco02_layers.txt

# Sign-off on its own configuration, then the own checks on its netlist
eco02-signoff: eco02-handoff spare-handoff
	status=0; \
	signoff run $(ECO02_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco02-own-checks || status=1; \
	$(MAKE) --no-print-directory patch-faults-eco02 || status=1; \
	exit $$status

# Lock, design and bench checks of the ECO's copy, for every landing
ECO02_SIGNOFF_CHECKS ?= lock,design,bench
eco02-signoff-checks: eco02-src
	signoff run $(ECO02_CONFIG) --only $(ECO02_SIGNOFF_CHECKS)

# Picture of the ECO's spares and changed nets on the routed base
eco02-picture: $(ECO02_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/eco02.png PICTURE_RESOLUTION=0.3 PICTURE_MARK=spare_* QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init flow/picture.tcl
