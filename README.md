# Causeway-TNR

Causeway-TNR is the temporal noise reducer of a broadcast camera processor. It denoises video one 256-column stripe at a time with an overlapped 8x8 DCT Wiener filter: every block of the current frame is transformed together with a motion-shifted block of the previous denoised frame, each coefficient is pulled toward the reference by a gain that falls as their difference rises above the noise, and the blocks are transformed back, windowed and overlap-added into the output stripe. Three instances on interleaved stripes cover 3840x2160 at 60 frames per second in 4:2:2. The block is one flat ASAP7 macro of 51,549 cells after synthesis (63,974 placed, with the clock tree and hold buffers) and ten SRAM macros, closed at 1.0 GHz.

![Routed layout](doc/layout.png)

The picture shows the routed block (run 08, commit 6b1cb73): the reference window's four SRAMs and the current window's two at the south-west, the open-row store at the south-east, the noise tables in the north, and the west, north and east pin edges.

## Status

**The block is not signed off.** The whole sign-off of commit 6b1cb73, run as `make signoff` from a fresh checkout (run 08), ends in SIGNOFF PASS in both modes at every corner, and every own check on the routed netlist passes but one. The stripe-alignment check fails: when rst_n hides the cur_tuser of a stripe whose reference and vector streams have not started, the next stripe is blended with the lost stripe's reference and vectors, because the streams carry no stripe number (design review finding S1). It is the one open item in `signoff/pending`, and the interface document states the rule that the stripe reader must follow until it is fixed.

The RTL was frozen at commit 875f824. The outline follows from it at 54% starting utilization: the scan netlist's 9,396 um2 of cells and the 6,355 um2 of macros give a 209.52 x 138.24 um core in a 213.84 x 142.56 um die (30,485 um2). After the freeze an RTL change needs a reason from a report, a review or a failing test. LANES is 2, set from the counted cells (run 00); the RTL does not support 4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk at 1.0 GHz, setup at SS (0.63 V, 100 C) | slack >= 0 | +48.6 ps | 08 |
| hold at SS and FF | slack >= 0 | +12.8 ps at SS, +7.9 ps at FF | 08 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 1.0 ns | slack, crossings and constrained checks pass | 08 |
| uncertainty 30 ps (clk) and 150 ps (cfg_clk) for setup, 10 ps for hold | as stated | sdc check passes | 08 |
| port budgets: 400 ps cur_ and mv_, 500 ps ref_, 400 ps outputs, 2.0 ns reg_ | from the mean clock arrival | sdc and slack pass, port registers within 14 ps | 08 |
| starting utilization | 54% | 54.2% | 08 |
| signal routing on M1 to M7, power on M8 and M9 | as stated | routing passes, signals on M2 to M7 | 08 |
| static IR drop per rail | 3% | 1.60% VDD, 1.62% VSS | 08 |
| SLVT share of cells | 35% | 4.7% | 08 |
| register fanout after repair | 24 | electrical check passes | 08 |
| clock slew at TT | 60 ps | 23.4 ps | 08 |
| coefficient path | 18 cycles | 15 cycles, worst stage +63.3 ps | 08 |
| sample latency | 16 stripe rows | 12.01 rows (d = 3 cycles) | 08 |
| throughput at LANES = 2 | 500 samples per 1,000 cycles | 500 | 08 |
| cells | about 50,000, at most 100,000 | 51,549 synthesized, 63,974 placed | 08 |
| DRC and LVS | no marker beyond a stock block's | 0 | 08 |
| coverage of lines and branches | 90% | 98.3% and 98.1% | 08 |
| mutants caught, all and control | 85% and 70% | 93.3% and 85.0% | 08 |
| stripes stay aligned after rst_n | interface rules | fails (open, S1) | stripe-align |

Slacks through the SRAMs rest on the kit's typical-only SRAM timing views and are estimates, and so are power and IR drop, which take the SRAMs' power from the stated figures.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, latencies, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfer rules and the cases where requests meet.
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supplies and clocks for the chip.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off.
- [runs/table.rst](runs/table.rst): every layout run that decided something, with its record.

## Running

The test command is `make check`, run from the root of a checkout. It runs the sign-off checks on the sources, the locked files, the testbench, its coverage and its mutants, then synthesis and the flow through global placement, an equivalence check of the placed netlist against the RTL, the constraint and tap checks on the placed layout, the floorplan check, the scan shift simulation and the target checks. Each step prints PASS or FAIL with its time, and the last line counts them. `.ci/run` installs what CI needs and runs the same command.

`make signoff` rebuilds the design from the RTL to GDS and the hand-off views, runs the whole sign-off and then the project's own checks on the routed netlist. Other targets are `make cases` (test cases from the reference model), `make synth`, `make layout`, `make handoff`, `make equivalence` and `make early`.

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, Verilator, OpenROAD, Yosys and KLayout. The tools used for synthesis, place and route, four-state simulation and equivalence, with their versions and the steps each runs, are listed in [tools/README.rst](tools/README.rst).
