# Tool commands

# Synthesis: OUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, with OpenROAD's command line
PNR = laypnr

# The router's tree builder spends skew on timing unless its own -max_skew bounds it, here to 50 ps.
PNR_TREE_OPTIONS = -max_skew 50

# The router's own command that evens out a standing clock tree by skew alone, for a layout whose
# settings ask for it after the SRAM clock step
PNR_TREE_EVEN = repair_clock_tree -no_timing

# The router's option that keeps its hold repair to the endpoints that miss the margin, for a
# layout whose settings ask for it
PNR_HOLD_MISSES_ONLY = -hold_missed_only

# Four-state simulation
SIMULATE = poppy sim

# Four-state simulation of a file list, with specify blocks off: FILE_LIST TOP SEED PLUSARGS
SIMULATE_FILES = $(SIMULATE) -nospecify --seed $(3) --top $(2) -f $(1) $(4)

# Equivalence of a netlist with the RTL: WORK NETLIST STAGES SOURCES..
EQUIVALENCE = tools/eqcheck.sh
