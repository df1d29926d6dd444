# Causeway-TNR

Causeway-TNR is the temporal noise reducer of a broadcast camera processor. It denoises video one 256-column stripe at a time with an overlapped 8x8 DCT Wiener filter: every block of the current frame is transformed together with a motion-shifted block of the previous denoised frame, each coefficient is pulled toward the reference by a gain that falls as their difference rises above the noise, and the blocks are transformed back, windowed and overlap-added into the output stripe. Three instances on interleaved stripes cover 3840x2160 at 60 frames per second in 4:2:2. The block is one flat ASAP7 macro of 51,826 cells after synthesis (55,869 placed, with the clock tree and 918 hold buffers) and ten SRAM macros, closed at 1.0 GHz.

![Routed layout](doc/layout.png)

The picture shows the routed block (run 10, commit 010e1da): the reference window's four SRAMs and the current window's two at the south-west, the open-row store at the south-east, the noise tables in the north, and the west, north and east pin edges.

## Status

**Causeway-TNR 1.1 is released at commit 8c3a48a (tag `v1.1`), and is release 1.0 with ECO 01, the read select for the second noise table.** NT_INDEX gains the fields TABLE (bit 8) and SINGLE (bit 9), so that each noise table can be written and read on its own. Nothing else changes at the ports ([doc/interface.rst](doc/interface.rst), section Changes in release 1.1). The ECO is a scripted stage on release 1.0's final routed database: it adds 80 cells in free sites (six scan flops on their neighbours' clock leaves and chains), moves, removes and resizes no start cell, and routes 201 nets again ([eco/01-table-select/README.rst](eco/01-table-select/README.rst), run 12 in [runs/12-eco01.rst](runs/12-eco01.rst)).

`make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of 8c3a48a (run 14, [runs/14-release.rst](runs/14-release.rst)), ended in SIGNOFF PASS at the release bars for release 1.0 (29 checks) and for ECO 01 (30 checks), each with its figures within the record, nothing pending and every own check passing on both netlists.

`make signoff SIGNOFF_FLAGS=--record`, run from a fresh checkout of commit bf3c6f1 (run 13, [runs/13-record.rst](runs/13-record.rst)), rebuilt release 1.0 with the same DEF as run 11 and ECO 01 with the same DEF as run 12, and ended in SIGNOFF PASS for both configurations (28 checks for 1.0, 29 for the ECO, both modes at every corner) with every own check passing on both netlists and `signoff/pending` empty.

| Target | Limit | Measured in 1.1 | Run |
|---|---|---|---|
| clk at 1.0 GHz, setup at SS (0.63 V, 100 C) | slack >= 0 | +36.0 ps (ECO paths +527.8 ps) | 12 |
| hold at SS and FF | slack >= 0 | +21.4 ps at SS, +6.9 ps at FF (ECO paths +45.9 and +15.9 ps) | 12 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 1.0 ns | slack, crossings and constrained checks pass | 12 |
| port budgets and pins | as in 1.0 | sdc and slack pass; ports, pins, pin order and outline frozen | 12 |
| placement of 1.0 | no start cell moved, removed or resized | frozen check passes: 0, 0 and 0 | 12 |
| ECO size | at most 100 cells added, 250 nets rerouted | 80 added, 201 rerouted | 12 |
| static IR drop per rail | 3% | 1.59% VDD, 1.61% VSS | 12 |
| SLVT share of cells | 35% | 2.0% | 12 |
| register fanout after repair | 24 | electrical check passes, the select split to 24 or fewer | 12 |
| clock slew at TT | 60 ps | 27.1 ps | 12 |
| coefficient path | 18 cycles | 15 cycles on the RTL and at the ports of the routed netlist | 12 |
| sample latency | 16 stripe rows | 12.01 rows (d = 3 cycles) | 12 |
| throughput at LANES = 2 | 500 samples per 1,000 cycles | 500 | 12 |
| cells | about 50,000, at most 100,000 | 51,845 synthesized, 55,949 placed | 12 |
| die area | at most 30,486 um2 | 30,485 um2 (1.0's outline) | 12 |
| DRC and LVS | no marker beyond a stock block's | 0 | 12 |
| coverage of lines and branches | 90% | 98.5% and 98.2% | 12 |
| mutants caught, all and control | 85% and 70% | 93.3% and 95.0% | 12 |
| both tables readable and writable apart | interface rules | regs, rstclk and rstcfg runs pass, bit-exact with the tables apart | 12 |
| hand-off views read back | within 10 ps of sign-off at the ports | views-check passes, largest difference 5.2 ps | 12 |

Release 1.0 stays buildable and signed off. Its RTL, testbench, constraints and models are unchanged, `make layout` rebuilds its routed database with the DEF of run 11 (SHA-256 2981b019...df8e), and `make handoff` gives its views in `build/handoff/`. The ECO's patches are applied to a copy in `build/eco01/src`, and 1.1's views come from `make eco01-handoff` in `build/eco01/handoff/`. `make signoff` signs off both: release 1.0 with `signoff/tnr.toml` and its own checks, then ECO 01 with `signoff/tnr_eco01.toml` and the same own checks on the ECO's netlist.

![ECO 01 cells](doc/eco01.png)

The picture shows the ECO's cells (highlighted) between the two noise tables in the north of the block (run 12): the TABLE and SINGLE registers and their decode above the even table, the read-word mux beside the sequencer's read register, and the write and address gates at the odd table's pin edge.

### Release 1.0

**Causeway-TNR 1.0 is released at commit 23d99bb (tag `v1.0`).** `make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of that commit (run 11, [runs/11-release.rst](runs/11-release.rst)), ended in SIGNOFF PASS at the release bars with 29 checks passed, its figures equal to the record, nothing pending and every own check passing. It rebuilt the same layout as run 10.

The block was first signed off at commit 010e1da. `make signoff SIGNOFF_FLAGS=--record`, run from a fresh checkout of that commit (run 10, [runs/10-stripe-numbers-signoff.rst](runs/10-stripe-numbers-signoff.rst)), rebuilt the design from the RTL to GDS and the hand-off views and ended in SIGNOFF PASS in both modes at every corner, with 28 checks passed and six not applicable. Every own check passed, the stripe-alignment check included, and `signoff/pending` is empty. Its figures are in `runs/signoff.csv`, which the next whole run compares with.

The RTL was frozen at commit 875f824 and changed once after that, for design review finding S1: a stripe lost in rst_n left the reference and vector streams one stripe behind. The streams now carry a 4-bit stripe number, and the reference and vector stripes are paired by it (commits 2e8742a and ad1f461, reviewed as findings A1 to A5 in [doc/design_review.rst](doc/design_review.rst)). The die stayed at the frozen 213.84 x 142.56 um (30,485 um2, core 209.52 x 138.24 um), and the starting utilization of the new scan netlist is 54.3%. Run 09 then removed the causes of most hold buffers (scan hops across clock leaves and late SRAM clocks), from 9,052 to 918. LANES is 2, set from the counted cells (run 00). Any other value stops elaboration with a message, because the block pipeline and the sequencer implement two lanes only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk at 1.0 GHz, setup at SS (0.63 V, 100 C) | slack >= 0 | +36.0 ps | 10 |
| hold at SS and FF | slack >= 0 | +21.4 ps at SS, +6.9 ps at FF | 10 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 1.0 ns | slack, crossings and constrained checks pass | 10 |
| uncertainty 30 ps (clk) and 150 ps (cfg_clk) for setup, 10 ps for hold | as stated | sdc check passes | 10 |
| port budgets: 400 ps cur_ and mv_, 500 ps ref_, 400 ps outputs, 2.0 ns reg_ | from the mean clock arrival | sdc and slack pass, port registers within 18.1 ps | 10 |
| starting utilization | 54% | 54.3% on the frozen die | 10 |
| signal routing on M1 to M7, power on M8 and M9 | as stated | routing passes, signals on M2 to M7 | 10 |
| static IR drop per rail | 3% | 1.59% VDD, 1.60% VSS | 10 |
| SLVT share of cells | 35% | 2.0% | 10 |
| register fanout after repair | 24 | electrical check passes | 10 |
| clock slew at TT | 60 ps | 27.1 ps | 10 |
| coefficient path | 18 cycles | 15 cycles on the RTL and at the ports of the routed netlist | 10, 11 |
| sample latency | 16 stripe rows | 12.01 rows (d = 3 cycles) on the RTL and the routed netlist | 10 |
| throughput at LANES = 2 | 500 samples per 1,000 cycles | 500 | 10 |
| cells | about 50,000, at most 100,000 | 51,826 synthesized, 55,869 placed | 10 |
| die area | at most 30,486 um2 | 30,485 um2 | 10 |
| DRC and LVS | no marker beyond a stock block's | 0 | 10 |
| coverage of lines and branches | 90% | 98.3% and 98.0% | 10 |
| mutants caught, all and control | 85% and 70% | 93.3% and 95.0% | 10 |
| stripes stay aligned after rst_n | interface rules | stripe-align passes | 10, 11 |
| hand-off views read back | within 10 ps of sign-off at the ports | views-check passes, largest difference 5.6 ps | 11 |

Slacks through the SRAMs rest on the kit's typical-only SRAM timing views and are estimates, and so are power and IR drop, which take the SRAMs' power from the stated figures.

### Open and weak points

These hold for both releases unless they name one.

- Three mutants of the draw survive (3, 29 and 91), in 1.0 and in 1.1, in logic that the ECO does not change. Each is shown to change nothing at the ports, 91 by a proof and 3 and 29 by lockstep runs and a written argument ([doc/checks.rst](doc/checks.rst), Mutant survivors). `make signoff` now reruns the lockstep runs and the proof on both releases' RTL.
- The mutant draw of 1.1 put no mutant in the lines that the ECO adds. Hand-made faults in that logic (select tied or inverted, each write enable held, SINGLE lost, TABLE or SINGLE without reset) each failed a run, but they were run once and are not part of a check ([eco/01-table-select/tests.rst](eco/01-table-select/tests.rst)).
- A NT_DATA request taken at the first cfg_clk edge after a short rst_n pulse completes with reg_err after 3 cfg_clk cycles, not the 1 cycle that the interface document's latency table gives, because the clk reset has not yet crossed. Release 1.0 does the same. The rstclk run checks reg_err for that access and the 1-cycle refusal once the reset has crossed.
- Setup at SS fell from +48.6 ps (run 08) to +36.0 ps with the hold repair. The worst path, inside the inverse transform, holds no hold buffer, and no cause beyond the repairs' different moves was found (run 09).
- Hold at FF is +6.9 ps, above the flow's derived 6 ps margin. 429 hold buffers remain on input-port paths, whose registers sit on leaves about 16 ps after the mean clock arrival.
- The DRC deck's unjudged stock-rule markers are 53,062 in 1.0 and 53,070 in 1.1. The judged rules are clean.
- The coefficient path measures 15 cycles on the RTL and at the ports of the routed netlist, but the netlist check follows only the first 8 blocks of the workload case. For the later blocks of the routed design the per-stage slack table stands in. On the patched RTL of 1.1 the RTL check's testbench leaves TABLE and SINGLE unconnected, which the simulator reads as 0.
- For 1.1 the starting utilization is read from 1.0's floorplan database, because the ECO keeps that floorplan, and the floorplan check reads the ECO's final DEF with fill left out.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, latencies, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfer rules and the cases where requests meet.
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supplies and clocks for the chip.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off.
- [runs/table.rst](runs/table.rst): every layout run that decided something, with its record.
- [eco/01-table-select/README.rst](eco/01-table-select/README.rst): ECO 01, its patches, its layout stage and how to build it.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the routed database: the GDS (`tnr.gds`), the abstract (`tnr.lef`), timing models at SS and FF (`tnr_ss.lib`, `tnr_ff.lib`), the routed netlist (`tnr.v`), the parasitics (`tnr.spef`), the constraints of each mode (`tnr_func.sdc`, `tnr_shift.sdc`) and the per-stage slack table of the coefficient path. For release 1.1, `make eco01-handoff` builds the same files into `build/eco01/handoff/` from the ECO database, and `make handoff` still builds release 1.0's. [doc/integration.rst](doc/integration.rst) gives the corner and source of each, how the chip reads it, the read-back comparison with the sign-off, and the rules for the stripe reader and the register master.

## Running

The test command is `make check`, run from the root of a checkout. It runs the sign-off checks on the sources, the locked files, the testbench, its coverage and its mutants, then synthesis and the flow through global placement, an equivalence check of the placed netlist against the RTL, the constraint and tap checks on the placed layout, the floorplan check, the scan shift simulation and the target checks. It also runs the lock, design and bench checks of ECO 01's configuration on the patched copy. Each step prints PASS or FAIL with its time, and the last line counts them. `.ci/run` installs what CI needs and runs the same command.

`make signoff` rebuilds release 1.0 from the RTL to GDS and the hand-off views, runs its whole sign-off and then the project's own checks on the routed netlist (`make signoff-base`), and then does the same for ECO 01 on the patched copy and the ECO database (`make eco01-signoff`). It fails if either does. Other targets are `make cases` (test cases from the reference model), `make synth`, `make layout`, `make handoff`, `make equivalence`, `make early`, and for the ECO `make eco01-src`, `make eco01-synth`, `make eco01-layout`, `make eco01-handoff` and `make eco01-own-checks`.

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, Verilator, OpenROAD, Yosys and KLayout. The tools used for synthesis, place and route, four-state simulation and equivalence, with their versions and the steps each runs, are listed in [tools/README.rst](tools/README.rst).
