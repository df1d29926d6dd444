# Compact derivative: release 1.4's function, with the table lock in the RTL, in a smaller outline
# (release 1.5)

COMPACT := grades/compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/tnr_compact.toml
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff

.PHONY: compact-place compact-cts compact-grt compact-layout compact-handoff compact-signoff compact-signoff-checks \
	compact-picture

# The shared stage scripts on ECO 02's copy and its synthesized netlist, with this folder's
# settings read over the spare-cell base's
COMPACT_LAYOUT_VARIABLES = \
	LAYOUT_DIR=$(COMPACT_LAYOUT) \
	LAYOUT_NETLIST=$(ECO02_DIR)/synth/tnr.v \
	LAYOUT_SDC=$(ECO02_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(COMPACT)/settings.tcl \
	HANDOFF_DIR=$(COMPACT_HANDOFF) \
	HANDOFF_SDC_DIR=$(ECO02_SRC)/constraints

# The derivative's settings read the base's and the grade's
$(COMPACT_LAYOUT)/1_floorplan.odb: $(SPARE)/settings.tcl $(G1200LP)/settings.tcl

compact-place: eco02-synth
	$(MAKE) --no-print-directory place $(COMPACT_LAYOUT_VARIABLES)

compact-cts: eco02-synth
	$(MAKE) --no-print-directory cts $(COMPACT_LAYOUT_VARIABLES)

compact-grt: eco02-synth
	$(MAKE) --no-print-directory global-route $(COMPACT_LAYOUT_VARIABLES)

compact-layout: eco02-synth
	$(MAKE) --no-print-directory layout $(COMPACT_LAYOUT_VARIABLES)

compact-handoff: eco02-synth
	$(MAKE) --no-print-directory handoff $(COMPACT_LAYOUT_VARIABLES)

# Sign-off on its own configuration, then the own checks on its netlist
# The frozen check reads release 1.0's final DEF, so 1.0's layout is built first.
compact-signoff: compact-handoff $(FINAL_DEF)
	status=0; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

# Lock, design and bench checks of the derivative, for every landing
COMPACT_SIGNOFF_CHECKS ?= lock,design,bench
compact-signoff-checks: eco02-src
	signoff run $(COMPACT_CONFIG) --only $(COMPACT_SIGNOFF_CHECKS)

# Picture of the routed derivative with the spare islands marked
compact-picture: $(COMPACT_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/compact.png PICTURE_RESOLUTION=0.3 PICTURE_MARK=spare_* QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init flow/picture.tcl
