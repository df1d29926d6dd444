# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/tnr.v
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

PLACED_DEF = $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/4_place.v

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)
LAYOUT_COMMON = flow/settings.tcl flow/load.tcl flow/layout.mk

# Run one stage with its log beside the database
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log \
		| { grep -E "^(floorplan|macro|pins|scan|pdn|place|cts|grt|route|Design area|worst slack|tns)" || true; }; \
		status=$$?; echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status'
endef

.PHONY: floorplan scan-swap pdn place cts global-route route layout check-floorplan layout-picture

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan-swap: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
global-route: $(LAYOUT_DIR)/6_grt.odb
route: $(LAYOUT_DIR)/7_route.odb
layout: route

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_rules.tcl
	$(call layout_stage,place)

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb flow/cts.tcl flow/scan_rules.tcl
	$(call layout_stage,cts)

$(LAYOUT_DIR)/6_grt.odb: $(LAYOUT_DIR)/5_cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_grt.odb flow/route.tcl
	$(call layout_stage,route)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit -no_init -threads 8 scripts/check_floorplan.tcl

# Picture for the documents
layout-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl
