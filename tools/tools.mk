# Tool commands

# Synthesis: OUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, with OpenROAD's command line
PNR = laypnr

# Four-state simulation
SIMULATE = poppy sim

# Equivalence of a netlist with the RTL: WORK NETLIST STAGES SOURCES..
EQUIVALENCE = tools/eqcheck.sh
