# Speed grade 1200: release 1.1's function with clk at 1.2 GHz, in release 1.0's outline and pins

G1200 := grades/1200
G1200_DIR := $(BUILD)/g1200
G1200_SRC := $(G1200_DIR)/src
G1200_CONFIG := signoff/tnr_g1200.toml
G1200_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1200_SRC)/design.json"))["files"]))')
G1200_LAYOUT := $(G1200_DIR)/layout
G1200_HANDOFF := $(G1200_DIR)/handoff

.PHONY: g1200-src g1200-synth g1200-place g1200-layout g1200-handoff

# Copy of the released sources with ECO 01's patches, then the grade's own patches and constraints
g1200-src: $(G1200_SRC)/design.json

$(G1200_SRC)/design.json $(G1200_SRC)/sources.sha256 &: $(wildcard $(ECO01)/*.patch) $(wildcard $(G1200)/*.patch) \
		$(G1200)/design.json $(wildcard $(G1200)/constraints/*.sdc) scripts/eco_copy.py design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(G1200) $(G1200_SRC)

# Synthesis of the grade's copy with its own constraints
g1200-synth: $(G1200_DIR)/synth/tnr.v

$(G1200_DIR)/synth/tnr.v: $(G1200_SRC)/sources.sha256 tools/synth.tcl tools/tools.mk
	rm -rf $(G1200_DIR)/synth
	mkdir -p $(G1200_DIR)/synth
	$(SYNTHESIZE) $(G1200_DIR)/synth $(G1200_SRC)/constraints/func.sdc $(G1200_RTL) > $(G1200_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(G1200_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(G1200_DIR)/synth/synth.log
	cat $(G1200_DIR)/synth/vt.txt

# The layout stages of release 1.0, on the grade's netlist, constraints and settings
G1200_LAYOUT_VARIABLES = \
	LAYOUT_DIR=$(G1200_LAYOUT) \
	LAYOUT_NETLIST=$(G1200_DIR)/synth/tnr.v \
	LAYOUT_SDC=$(G1200_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(G1200)/settings.tcl \
	HANDOFF_DIR=$(G1200_HANDOFF) \
	HANDOFF_SDC_DIR=$(G1200_SRC)/constraints

g1200-place: g1200-synth
	$(MAKE) --no-print-directory place $(G1200_LAYOUT_VARIABLES)

g1200-layout: g1200-synth
	$(MAKE) --no-print-directory layout $(G1200_LAYOUT_VARIABLES)

g1200-handoff: g1200-layout
	$(MAKE) --no-print-directory handoff $(G1200_LAYOUT_VARIABLES)

# Sign-off of the grade on its own configuration, then the own checks on its netlist
# The frozen check reads release 1.0's final DEF, so 1.0's layout is built first.
.PHONY: g1200-signoff g1200-signoff-checks
g1200-signoff: g1200-handoff $(FINAL_DEF)
	status=0; \
	signoff run $(G1200_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory g1200-own-checks || status=1; \
	exit $$status

# Lock, design and bench checks of the grade's copy, for every landing
G1200_SIGNOFF_CHECKS ?= lock,design,bench
g1200-signoff-checks: g1200-src
	signoff run $(G1200_CONFIG) --only $(G1200_SIGNOFF_CHECKS)

# Picture of the grade's routed block for the documents
.PHONY: g1200-picture
g1200-picture: $(G1200_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/g1200.png PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl
