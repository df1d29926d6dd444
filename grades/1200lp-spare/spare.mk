# Spare-cell base: the power-recovered 1200 grade laid out anew with islands of spare cells
# (release 1.4's base layers)

SPARE := grades/1200lp-spare
SPARE_DIR := $(BUILD)/spare
SPARE_CONFIG := signoff/tnr_g1200lp_spare.toml
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_HANDOFF := $(SPARE_DIR)/handoff

.PHONY: spare-place spare-layout spare-handoff spare-signoff spare-signoff-checks spare-picture

# The layout stages of the power-recovered grade, on its copy's netlist and constraints, with the
# spare islands of this folder's settings
SPARE_LAYOUT_VARIABLES = \
	LAYOUT_DIR=$(SPARE_LAYOUT) \
	LAYOUT_NETLIST=$(G1200LP_DIR)/synth/tnr.v \
	LAYOUT_SDC=$(G1200LP_SRC)/constraints/func.sdc \
	LAYOUT_SETTINGS=$(SPARE)/settings.tcl \
	HANDOFF_DIR=$(SPARE_HANDOFF) \
	HANDOFF_SDC_DIR=$(G1200LP_SRC)/constraints

# The base's settings read the grade's
$(SPARE_LAYOUT)/1_floorplan.odb: $(G1200LP)/settings.tcl

spare-place: g1200lp-synth
	$(MAKE) --no-print-directory place $(SPARE_LAYOUT_VARIABLES)

spare-layout: g1200lp-synth
	$(MAKE) --no-print-directory layout $(SPARE_LAYOUT_VARIABLES)

spare-handoff: g1200lp-synth
	$(MAKE) --no-print-directory handoff $(SPARE_LAYOUT_VARIABLES)

# Sign-off on its own configuration, then the own checks on its netlist
# The frozen check reads release 1.0's final DEF, so 1.0's layout is built first.
spare-signoff: spare-handoff $(FINAL_DEF)
	status=0; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	exit $$status

# Lock, design and bench checks of the base, for every landing
SPARE_SIGNOFF_CHECKS ?= lock,design,bench
spare-signoff-checks: g1200lp-src
	signoff run $(SPARE_CONFIG) --only $(SPARE_SIGNOFF_CHECKS)

# Picture of the routed base with the spare islands marked
spare-picture: $(SPARE_LAYOUT)/8_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/spare.png PICTURE_RESOLUTION=0.3 PICTURE_MARK=spare_* QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init flow/picture.tcl
