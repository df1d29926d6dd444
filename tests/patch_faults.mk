# Faults planted in the lines that a release's patches add
#
# The target plants faults of tests/patch_faults/ in the derivative's patched copy and fails unless
# a testbench run fails on each, or a proof shows that it changes no output, or its entry lists it
# as a survivor with the reason and it survives every run. The faults of every patch are planted in
# the derivative's copy, where its testbench runs.

BUILD ?= build
SBY ?= sby
PATCH_FAULTS_DIR = $(BUILD)/patch_faults
PATCH_FAULTS_JOBS ?= 4
PATCH_FAULTS_ARGS ?=
PATCH_FAULTS_SIMULATOR = $(SIMULATE) -nospecify --seed {seed} --top {top} -f {files} {args}

# The derivative's copy, and the folders of patches that made it, in order
PATCH_FAULTS_COMPACT_DESIGN ?= $(COMPACT_SRC)/design.json
PATCH_FAULTS_COMPACT_STACK = $(ECO01) $(G1200) $(G1200LP) $(ECO02) $(COMPACT)

# Plant faults in one copy: NAME, DESIGN_JSON, FAULT LISTS, STACK
# The testbench runs take clk at the period that the copy's design.json gives, as the release's
# own checks do.
define patch_faults_run
	@test -f $(2) || { echo "patch-faults-$(1): FAIL, $(2) is missing"; exit 1; }
	@period=$$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' $(2)) \
		|| { echo "patch-faults-$(1): FAIL, no clk period in $(2)"; exit 1; }; \
	echo "patch-faults-$(1): clk at $$period ns"; \
	PATCH_FAULTS_JOBS=$(PATCH_FAULTS_JOBS) SBY=$(SBY) python3 tests/patch_faults/patch_faults.py --copy $(1) \
		"$(foreach list,$(3),tests/patch_faults/$(list).json)" $(2) "$(4)" $(PATCH_FAULTS_DIR)/$(1) \
		"$(PATCH_FAULTS_SIMULATOR)" +period_ns=$$period $(PATCH_FAULTS_ARGS)
endef

.PHONY: patch-faults-compact

patch-faults-compact: $(PATCH_FAULTS_COMPACT_DESIGN)
	$(call patch_faults_run,compact,$(PATCH_FAULTS_COMPACT_DESIGN),eco01 g1200lp eco02 compact,$(PATCH_FAULTS_COMPACT_STACK))
