# Compact derivative: release 1.4's function, with the table lock in the RTL, in a smaller outline
# (release 1.5)

COMPACT := grades/compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/tnr_compact.toml
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')

# Folders of the patches, constraints and settings that the copy and the layout take, in order
ECO01 := eco/01-table-select
G1200 := grades/1200
G1200LP := grades/1200lp
ECO02 := eco/02-table-lock
SPARE := grades/1200lp-spare
RELEASED_SOURCES := $(shell find rtl tb constraints models -type f | sort)

.PHONY: compact-src compact-synth

# Copy of ECO 02's sources with the derivative's own patches after ECO 02's: the mended reference
# row count and snapshot status, and the testbench's cases for them
compact-src: $(COMPACT_SRC)/design.json

$(COMPACT_SRC)/design.json $(COMPACT_SRC)/sources.sha256 &: $(wildcard $(ECO01)/*.patch) $(wildcard $(G1200)/*.patch) \
		$(G1200)/design.json $(wildcard $(G1200)/constraints/*.sdc) $(wildcard $(G1200LP)/*.patch) \
		$(wildcard $(ECO02)/*.patch) $(wildcard $(COMPACT)/*.patch) scripts/eco_copy.py design.json $(RELEASED_SOURCES)
	python3 scripts/eco_copy.py $(ECO01) $(G1200) $(G1200LP) $(ECO02) $(COMPACT) $(COMPACT_SRC)

# Synthesis of the copy with the grade's constraints
compact-synth: $(COMPACT_DIR)/synth/tnr.v

$(COMPACT_DIR)/synth/tnr.v: $(COMPACT_SRC)/sources.sha256 tools/synth.tcl tools/tools.mk
	rm -rf $(COMPACT_DIR)/synth
	mkdir -p $(COMPACT_DIR)/synth
	$(SYNTHESIZE) $(COMPACT_DIR)/synth $(COMPACT_SRC)/constraints/func.sdc $(COMPACT_RTL) > $(COMPACT_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(COMPACT_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(COMPACT_DIR)/synth/synth.log
	cat $(COMPACT_DIR)/synth/vt.txt

.PHONY: compact-place compact-cts compact-grt compact-layout compact-handoff compact-signoff compact-signoff-checks \
	compact-picture

# The shared stage scripts on the derivative's copy and its synthesized netlist, with this folder's
# settings read over the spare-cell base's
COMPACT_LAYOUT_VARIABLES = \
	LAYOUT_DIR=$(COMPACT_LAYOUT) \
	LAYOUT_NETLIST=$(COMPACT_DIR)/synth/tnr.v \
	LAYOUT_SDC=$(COMPACT_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(COMPACT)/settings.tcl \
	HANDOFF_DIR=$(COMPACT_HANDOFF) \
	HANDOFF_SDC_DIR=$(COMPACT_SRC)/constraints

# The derivative's settings read the base's and the grade's
$(COMPACT_LAYOUT)/1_floorplan.odb: $(SPARE)/settings.tcl $(G1200LP)/settings.tcl

compact-place: compact-synth
	$(MAKE) --no-print-directory place $(COMPACT_LAYOUT_VARIABLES)

compact-cts: compact-synth
	$(MAKE) --no-print-directory cts $(COMPACT_LAYOUT_VARIABLES)

compact-grt: compact-synth
	$(MAKE) --no-print-directory global-route $(COMPACT_LAYOUT_VARIABLES)

compact-layout: compact-synth
	$(MAKE) --no-print-directory layout $(COMPACT_LAYOUT_VARIABLES)

compact-handoff: compact-synth
	$(MAKE) --no-print-directory handoff-files $(COMPACT_LAYOUT_VARIABLES)

# Sign-off on its own configuration, then the own checks on its netlist and the faults in its
# patched lines. The frozen check reads release 1.0's final DEF, so 1.0's layout is built first.
compact-signoff: compact-handoff $(FINAL_DEF)
	status=0; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory patch-faults-compact || status=1; \
	exit $$status

# Locked files, design, testbench, coverage and mutants of the derivative, for every landing
COMPACT_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
compact-signoff-checks: compact-src
	signoff run $(COMPACT_CONFIG) --only $(COMPACT_SIGNOFF_CHECKS)

# Picture of the routed derivative with the spare islands marked
compact-picture: $(COMPACT_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/compact.png PICTURE_RESOLUTION=0.3 PICTURE_MARK=spare_* QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init flow/picture.tcl
