# Causeway-TNR

## Running

The test command is `make check`, run from the root of a checkout. It runs the sign-off checks on the sources, the locked files, the testbench and its mutants, then synthesis and the flow through global placement, an equivalence check of the placed netlist against the RTL, the constraint and tap checks on the placed layout and the floorplan check. Each step prints PASS or FAIL with its time, and the last line counts them. `.ci/run` installs what CI needs and runs the same command.

`make signoff` rebuilds the design from the RTL to GDS and runs the whole sign-off. Other targets are `make cases` (test cases from the reference model), `make synth`, `make eqcheck` and `make early`.

The project needs the `signoff` command, the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The tools used for synthesis, place and route, four-state simulation and equivalence, with their versions, are listed in [tools/README.rst](tools/README.rst).
