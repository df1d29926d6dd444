# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/tnr.v
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3
HANDOFF_DIR ?= build/handoff
# A speed grade's own settings for the stages, read over flow/settings.tcl, and its constraints
LAYOUT_SETTINGS ?=
HANDOFF_SDC_DIR ?= constraints

PLACED_DEF = $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/4_place.v
FINAL_DEF = $(LAYOUT_DIR)/8_final.def
FINAL_NETLIST = $(LAYOUT_DIR)/8_final.v
FINAL_GDS = $(LAYOUT_DIR)/tnr.gds
SLACK_TABLE = $(LAYOUT_DIR)/coef_path_slack.txt
CLONE_LIST = $(LAYOUT_DIR)/clones.txt

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	PNR_TREE_OPTIONS="$(PNR_TREE_OPTIONS)" PNR_TREE_EVEN="$(PNR_TREE_EVEN)" PNR_HOLD_MISSES_ONLY="$(PNR_HOLD_MISSES_ONLY)" \
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_COMMON = flow/settings.tcl flow/load.tcl flow/spares.tcl flow/layout.mk $(LAYOUT_SETTINGS)

# Run one stage with its log beside the database. A second argument sets more of the environment,
# and a third is added to the log's name.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(2) bash -o pipefail -c 'start=$$(date +%s); \
		$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1)$(3).log \
		| { grep -E "^(floorplan|macro|pins|scan|pdn|place|cts|grt|route|eco|finish|views|slack|hold|Design area|worst slack|tns)" || true; }; \
		status=$$?; echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status'
endef

.PHONY: clones floorplan scan-swap pdn place cts global-route route eco finish gds slack-table views handoff-files layout check-floorplan \
	hold-buffers hold-margin clock-report

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan-swap: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
global-route: $(LAYOUT_DIR)/6_grt.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb
finish: $(LAYOUT_DIR)/8_final.odb
gds: $(FINAL_GDS)
slack-table: $(SLACK_TABLE)
views: $(HANDOFF_DIR)/tnr_ss.lib $(HANDOFF_DIR)/tnr_ff.lib
layout: gds

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_rules.tcl
	$(call layout_stage,place)

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_restitch.tcl
	$(call layout_stage,cts)

$(LAYOUT_DIR)/6_grt.odb: $(LAYOUT_DIR)/5_cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_grt.odb flow/route.tcl
	$(call layout_stage,route)

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_route.odb flow/eco.tcl
	$(call layout_stage,eco)

# The final stage fails when a register has lost its synthesized name. Its outputs are then
# removed, so that the next make runs the stage and the check again.
$(LAYOUT_DIR)/8_final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(LAYOUT_DIR)/7_eco.odb flow/finish.tcl
	$(call layout_stage,finish)
	@$(PYTHON_EXE) scripts/clones.py $(LAYOUT_NETLIST) $(FINAL_NETLIST) > $(CLONE_LIST) \
		|| { cat $(CLONE_LIST); rm -f $(LAYOUT_DIR)/8_final.odb $(FINAL_DEF) $(FINAL_NETLIST); exit 1; }
	@tail -1 $(CLONE_LIST)

# Registers of the routed netlist that are not in the synthesized one, with their originals
CLONES_SYNTHESIZED ?= $(LAYOUT_NETLIST)
CLONES_ROUTED ?= $(FINAL_NETLIST)
CLONES_LIST ?= $(CLONE_LIST)

clones: scripts/clones.py
	@$(PYTHON_EXE) scripts/clones.py $(CLONES_SYNTHESIZED) $(CLONES_ROUTED) > $(CLONES_LIST); \
		status=$$?; cat $(CLONES_LIST); exit $$status

# Merge the cell layouts into the final DEF
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DEF) $@

# Coefficient path slack on the final database
$(SLACK_TABLE): $(LAYOUT_DIR)/8_final.odb flow/slack_table.tcl
	$(call layout_stage,slack_table)

# Hold buffers by class and the worst hold paths of each, on the final database and its extraction
hold-buffers: $(LAYOUT_DIR)/8_final.odb flow/hold_buffers.tcl
	$(call layout_stage,hold_buffers,HOLD_SPEF=$(LAYOUT_DIR)/7_eco.spef HOLD_SLACKS=$(LAYOUT_DIR)/hold_slacks.tsv)

# Clock network and SRAM clock gates on the final database and its extraction
clock-report: $(LAYOUT_DIR)/8_final.odb flow/clock_report.tcl
	$(call layout_stage,clock_report)

# Hold slack of the flow's extraction against that of a sign-off run, endpoint by endpoint
HOLD_SIGNOFF ?= build/signoff/tnr_compact/timing
hold-margin: hold-buffers scripts/hold_margin.py
	$(PYTHON_EXE) scripts/hold_margin.py $(LAYOUT_DIR)/hold_slacks.tsv $(HOLD_SIGNOFF) --within 50 --label extracted

# Timing views, each corner in a session of its own, from constraints without the driving cell,
# which the models would otherwise count into every arc
$(LAYOUT_DIR)/views.sdc: $(LAYOUT_SDC)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/tnr_ss.lib $(HANDOFF_DIR)/tnr.lef $(HANDOFF_DIR)/tnr.spef &: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/views.sdc flow/views.tcl
	$(call layout_stage,views,VIEW_CORNER=ss VIEW_SDC=$(LAYOUT_DIR)/views.sdc HANDOFF_DIR=$(HANDOFF_DIR),_ss)

$(HANDOFF_DIR)/tnr_ff.lib: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/views.sdc flow/views.tcl
	$(call layout_stage,views,VIEW_CORNER=ff VIEW_SDC=$(LAYOUT_DIR)/views.sdc HANDOFF_DIR=$(HANDOFF_DIR),_ff)

# Hand-off to chip integration
handoff-files: $(HANDOFF_DIR)/tnr_ss.lib $(HANDOFF_DIR)/tnr_ff.lib $(FINAL_GDS) $(FINAL_NETLIST) $(SLACK_TABLE)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/tnr.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/tnr.v
	cp $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_DIR)/tnr_func.sdc
	cp $(HANDOFF_SDC_DIR)/shift.sdc $(HANDOFF_DIR)/tnr_shift.sdc
	cp $(SLACK_TABLE) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# Hold the placed design to the floorplan and scan targets
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(FLOORPLAN_CHECK_DEF) $(OPENROAD) -exit -no_init -threads 8 scripts/check_floorplan.tcl
