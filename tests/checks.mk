# Own checks

BUILD ?= build
VERILATOR ?= verilator
RTL_DIR ?= rtl
MODELS_DIR ?= models
TESTBENCH_DIR ?= tb

.PHONY: coef-path coef-path-tables coef-path-netlist xreset coef-path-defines

# Coefficient path depth on the block pipeline
COEF_PATH_DIR := $(BUILD)/coef_path
COEF_PATH_ARGS ?=
# +define+TABLE_SELECT drives the table select of a patched pipeline
COEF_PATH_DEFINES ?=
COEF_PATH_SOURCES := \
	tests/coef_path/coef_path_tb.sv \
	$(RTL_DIR)/tnr_block_pipe.sv \
	$(RTL_DIR)/tnr_fdct.sv \
	$(RTL_DIR)/tnr_idct.sv \
	$(RTL_DIR)/tnr_blend_lane.sv \
	$(RTL_DIR)/tnr_noise_table.sv \
	$(RTL_DIR)/tnr_sram_64x28.sv \
	$(RTL_DIR)/tnr_clock_gate.sv \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/ICGx1_ASAP7_75t_L.v

# Rewrite the defines file only when the defines change, so that the bench is rebuilt then
$(COEF_PATH_DIR)/defines.txt: coef-path-defines
	@mkdir -p $(@D)
	@echo '$(COEF_PATH_DEFINES)' | cmp -s - $@ || echo '$(COEF_PATH_DEFINES)' > $@

$(COEF_PATH_DIR)/obj/Vcoef_path_tb: $(COEF_PATH_SOURCES) $(COEF_PATH_DIR)/defines.txt tests/checks.mk
	rm -rf $(COEF_PATH_DIR)/obj
	mkdir -p $(COEF_PATH_DIR)
	@echo "coef-path: building the bench $(COEF_PATH_DEFINES)"
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND $(COEF_PATH_DEFINES) \
		--top-module coef_path_tb -Mdir $(COEF_PATH_DIR)/obj $(COEF_PATH_SOURCES) \
		> $(COEF_PATH_DIR)/build.log 2>&1 || (tail -20 $(COEF_PATH_DIR)/build.log; exit 1)

coef-path: $(COEF_PATH_DIR)/obj/Vcoef_path_tb
	@echo "coef-path: running the bench $(COEF_PATH_ARGS)"
	$(COEF_PATH_DIR)/obj/Vcoef_path_tb $(COEF_PATH_ARGS) > $(COEF_PATH_DIR)/run.log 2>&1; \
		status=$$?; cat $(COEF_PATH_DIR)/run.log; test $$status -eq 0
	grep -q '^PASS coef_path' $(COEF_PATH_DIR)/run.log

# The same depth with each noise table loaded on its own, on a pipeline with the table select
coef-path-tables: coef-path
	@echo "coef-path: running the bench with the tables apart $(COEF_PATH_ARGS)"
	$(COEF_PATH_DIR)/obj/Vcoef_path_tb +tables_apart $(COEF_PATH_ARGS) > $(COEF_PATH_DIR)/tables.log 2>&1; \
		status=$$?; cat $(COEF_PATH_DIR)/tables.log; test $$status -eq 0
	grep -q '^PASS coef_path' $(COEF_PATH_DIR)/tables.log
	@together=$$(grep '^FIGURE coef_path_cycles' $(COEF_PATH_DIR)/run.log); \
	apart=$$(grep '^FIGURE coef_path_cycles' $(COEF_PATH_DIR)/tables.log); \
	test -n "$$together" && test "$$together" = "$$apart" \
		|| { echo "coef-path: tables apart give '$$apart', together '$$together'"; exit 1; }; \
	echo "coef-path: tables apart measure $${apart##* } cycles, as together"

# Four-state reset check on the RTL, or on a netlist given as NETLIST=FILE
NETLIST ?=
XRESET_SEED ?= 1
XRESET_ARGS ?=
XRESET_DIR := $(BUILD)/xreset/$(if $(NETLIST),netlist,rtl)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := \
	$(MODELS_DIR)/fakeram_256x128.v \
	$(MODELS_DIR)/fakeram_256x64.v \
	$(MODELS_DIR)/fakeram7_64x28.v \
	$(MODELS_DIR)/fakeregfile_128x64.v

ifeq ($(NETLIST),)
XRESET_FILES = $(RTL) $(MACRO_MODELS) $(MODELS_DIR)/ICGx1_ASAP7_75t_L.v
else
XRESET_FILES = $(NETLIST) $(BUILD)/xreset/cells/asap7_L.v $(BUILD)/xreset/cells/asap7_SL.v $(MACRO_MODELS)
endif

# Copy the kit's RVT cell models under the LVT and SLVT names
# The kit ships models for RVT cells only, and the netlist uses LVT and SLVT
# cells of the same logic.
$(BUILD)/xreset/cells/asap7_%.v:
	mkdir -p $(@D)
	test -d $(KIT_CELL_MODELS)
	cat $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

xreset: $(if $(NETLIST),$(BUILD)/xreset/cells/asap7_L.v $(BUILD)/xreset/cells/asap7_SL.v)
	mkdir -p $(XRESET_DIR)
	@for file in $(XRESET_FILES) tests/xreset/xreset_tb.sv; do \
		test -f $$file || { echo "xreset: missing $$file"; exit 1; }; \
	done
	printf '%s\n' $(XRESET_FILES) tests/xreset/xreset_tb.sv > $(XRESET_DIR)/files.f
	@echo "xreset: simulating $(if $(NETLIST),$(NETLIST),the RTL) with seed $(XRESET_SEED) $(XRESET_ARGS)"
	$(call SIMULATE_FILES,$(XRESET_DIR)/files.f,xreset_tb,$(XRESET_SEED),$(XRESET_ARGS)) \
		> $(XRESET_DIR)/sim.log 2>&1; status=$$?; cat $(XRESET_DIR)/sim.log; test $$status -eq 0
	grep -q '^PASS xreset' $(XRESET_DIR)/sim.log

# Coefficient path depth at the ports of a netlist, the routed one unless NETLIST is given
COEF_NETLIST_DIR := $(BUILD)/coef_path_netlist
COEF_NETLIST = $(or $(NETLIST),$(FINAL_NETLIST))
COEF_NETLIST_DEPTH ?= 15
COEF_NETLIST_SEED ?= 1
COEF_NETLIST_ARGS ?=
COEF_NETLIST_FILES = $(COEF_NETLIST) $(BUILD)/xreset/cells/asap7_L.v $(BUILD)/xreset/cells/asap7_SL.v \
	$(MACRO_MODELS) $(TESTBENCH_DIR)/tnr_tb.sv tests/coef_path/coef_path_top_tb.sv

coef-path-netlist: $(BUILD)/xreset/cells/asap7_L.v $(BUILD)/xreset/cells/asap7_SL.v
	@test -n "$(COEF_NETLIST)" || { echo "coef-path: no netlist given"; exit 1; }
	@for file in $(COEF_NETLIST_FILES); do \
		test -f $$file || { echo "coef-path: missing $$file"; exit 1; }; \
	done
	rm -rf $(COEF_NETLIST_DIR)
	mkdir -p $(COEF_NETLIST_DIR)
	python3 tests/coef_path/find_registers.py $(COEF_NETLIST) $(COEF_NETLIST_DIR)/registers.svh
	printf '%s\n' +incdir+$(COEF_NETLIST_DIR) $(COEF_NETLIST_FILES) > $(COEF_NETLIST_DIR)/files.f
	@echo "coef-path: simulating $(COEF_NETLIST) in the workload run, expecting $(COEF_NETLIST_DEPTH) cycles $(COEF_NETLIST_ARGS)"
	$(call SIMULATE_FILES,$(COEF_NETLIST_DIR)/files.f,coef_path_top_tb,$(COEF_NETLIST_SEED),+workload +depth=$(COEF_NETLIST_DEPTH) $(COEF_NETLIST_ARGS)) \
		> $(COEF_NETLIST_DIR)/sim.log 2>&1; status=$$?; cat $(COEF_NETLIST_DIR)/sim.log; test $$status -eq 0
	grep -q '^PASS coef_path_top' $(COEF_NETLIST_DIR)/sim.log
