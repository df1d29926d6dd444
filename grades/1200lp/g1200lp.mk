# Speed grade 1200, power-recovered: the grade's function, clocks, outline and pins, with gated
# macro clocks and the open-row port's registers behind gates (release 1.3)

G1200LP := grades/1200lp
G1200LP_DIR := $(BUILD)/g1200lp
G1200LP_SRC := $(G1200LP_DIR)/src
G1200LP_CONFIG := signoff/tnr_g1200lp.toml
G1200LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1200LP_SRC)/design.json"))["files"]))')
G1200LP_LAYOUT := $(G1200LP_DIR)/layout
G1200LP_HANDOFF := $(G1200LP_DIR)/handoff

.PHONY: g1200lp-src g1200lp-synth g1200lp-place g1200lp-layout g1200lp-handoff

# Copy of the released sources with ECO 01's patches, the grade's patches, constraints and keys,
# and then the power patches of this folder
g1200lp-src: $(G1200LP_SRC)/design.json

$(G1200LP_SRC)/design.json $(G1200LP_SRC)/sources.sha256 &: $(wildcard $(ECO01)/*.patch) $(wildcard $(G1200)/*.patch) \
		$(G1200)/design.json $(wildcard $(G1200)/constraints/*.sdc) $(wildcard $(G1200LP)/*.patch) \
		scripts/eco_copy.py design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(G1200) $(G1200LP) $(G1200LP_SRC)

# Synthesis of the copy with the grade's constraints
g1200lp-synth: $(G1200LP_DIR)/synth/tnr.v

$(G1200LP_DIR)/synth/tnr.v: $(G1200LP_SRC)/sources.sha256 tools/synth.tcl tools/tools.mk
	rm -rf $(G1200LP_DIR)/synth
	mkdir -p $(G1200LP_DIR)/synth
	$(SYNTHESIZE) $(G1200LP_DIR)/synth $(G1200LP_SRC)/constraints/func.sdc $(G1200LP_RTL) > $(G1200LP_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(G1200LP_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(G1200LP_DIR)/synth/synth.log
	cat $(G1200LP_DIR)/synth/vt.txt

# The layout stages of release 1.0, on the copy's netlist, the grade's constraints and this
# folder's settings
G1200LP_LAYOUT_VARIABLES = \
	LAYOUT_DIR=$(G1200LP_LAYOUT) \
	LAYOUT_NETLIST=$(G1200LP_DIR)/synth/tnr.v \
	LAYOUT_SDC=$(G1200LP_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(G1200LP)/settings.tcl \
	HANDOFF_DIR=$(G1200LP_HANDOFF) \
	HANDOFF_SDC_DIR=$(G1200LP_SRC)/constraints

g1200lp-place: g1200lp-synth
	$(MAKE) --no-print-directory place $(G1200LP_LAYOUT_VARIABLES)

g1200lp-layout: g1200lp-synth
	$(MAKE) --no-print-directory layout $(G1200LP_LAYOUT_VARIABLES)

g1200lp-handoff: g1200lp-layout
	$(MAKE) --no-print-directory handoff $(G1200LP_LAYOUT_VARIABLES)

# Sign-off on its own configuration, then the own checks on its netlist
# The frozen check reads release 1.0's final DEF, so 1.0's layout is built first.
.PHONY: g1200lp-signoff g1200lp-signoff-checks
g1200lp-signoff: g1200lp-handoff $(FINAL_DEF)
	status=0; \
	signoff run $(G1200LP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory g1200lp-own-checks || status=1; \
	$(MAKE) --no-print-directory patch-faults-g1200lp || status=1; \
	exit $$status

# Lock, design and bench checks of the copy, for every landing
G1200LP_SIGNOFF_CHECKS ?= lock,design,bench
g1200lp-signoff-checks: g1200lp-src
	signoff run $(G1200LP_CONFIG) --only $(G1200LP_SIGNOFF_CHECKS)

# Picture of the routed block for the documents
.PHONY: g1200lp-picture
g1200lp-picture: $(G1200LP_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/g1200lp.png PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl
