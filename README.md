# Causeway-TNR

Causeway-TNR is the temporal noise reducer of a broadcast camera processor. It denoises video one 256-column stripe at a time with an overlapped 8x8 DCT Wiener filter: every block of the current frame is transformed together with a motion-shifted block of the previous denoised frame, each coefficient is pulled toward the reference by a gain that falls as their difference rises above the noise, and the blocks are transformed back, windowed and overlap-added into the output stripe. The block is one flat ASAP7 macro of 54,155 cells after synthesis (58,609 placed, with the clock tree, 333 hold buffers and 850 spare cells and ties) and ten SRAM macros, closed at 1.2 GHz in a die of 190.944 x 127.44 um. Two instances on interleaved stripes cover 3840x2160 at 60 frames per second in 4:2:2, at 69.15 mW each at TT on the workload. Each SRAM clock pin is gated by its macro's access, the noise tables can be locked against writes (NT_LOCK), and 50 islands of spare cells serve later metal revisions.

![Routed compact derivative with the spare islands marked](doc/compact.png)

The routed block (run 35, commit 1ad093b) with its 50 spare islands marked in green: the reference pair and the current pair at the south-west, the open-row store at the south-east, the noise tables in the north-east, centred over the open rows as far as the east edge, and the west, north and east pin edges.

## Status

**Causeway-TNR 1.5, the compact derivative (`tnr_compact`), is released at commit f98823d (tag `v1.5`, set in the local repository), and it is the only configuration that the project builds, signs off and hands over.** Releases 1.0 to 1.4 have two defects that release 1.5 mends (review findings D1 and D2, below), so they are no longer built, signed off or handed over; their files stay in the tree and run at commit f98823d (section Earlier releases).

The figures below come from run 35 ([runs/35-compact-mend.rst](runs/35-compact-mend.rst)), signed off with `--record` in the working tree of commit 89b4036, whose rows of `runs/signoff.csv` the later runs compare with. `make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of commit 67f6996, where the derivative is the only configuration built (run 37, [runs/37-release.rst](runs/37-release.rst)), ended in SIGNOFF PASS at the release bars (30 checks, both modes, every corner) with the same DEF (SHA-256 980dacb7...), the locked limits compared, every figure within the record, every own check passing and the tests of patched lines over every patch of the copy. Run 36 ([runs/36-release.rst](runs/36-release.rst)) had signed off all seven configurations from a fresh checkout of f98823d with the same DEF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk at 1.2 GHz (833 ps), setup at SS (0.63 V, 100 C) | slack >= 0 | +30.2 ps | 35 |
| hold at SS, FF | slack >= 0 | +21.6, +5.8 ps | 35 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 833 ps | slack, crossings and constrained checks pass | 35 |
| port budgets: 333 ps cur_ and mv_, 417 ps ref_, 333 ps outputs, 2.0 ns reg_ | from the mean clock arrival | sdc and slack pass, port registers within 7.1 ps of the mean (limit 41.65) | 35 |
| power at TT on the sustained workload | at most 80 mW | 69.15 mW | 35 |
| power by group: macro, sequential, clock, combinational (leakage 1.4 inside) | | 41.0, 14.6, 6.3, 7.2 mW | 35 |
| static IR drop per rail | 3% | 1.77% VDD, 1.44% VSS | 35 |
| SLVT share of cells | 35% | 9.5% | 35 |
| clk skew | | 25.0 ps | 35 |
| clock slew at TT | 60 ps | 25.4 ps | 37 |
| die area | at most 24,388 um² | 24,334 um² (190.944 x 127.44 um) | 35 |
| ports, edges and pin order | release 1.0's | frozen check passes: 0 changes | 35 |
| cells | at most 108,600 | 54,155 synthesized, 53,802 logic, 58,609 placed | 35 |
| utilization at start; placed | start held at 69.5% (measured); placed cells at most 70% of the rows | 69.5%; 72.9% of the core, 67.5% of the rows | 35 |
| placed setup at SS with scan, clock gates, derates, uncertainty | within 5% of 833 ps | +29.0 ps | 35 |
| global-route overflow | none before detailed routing | not met: 2 tracks on 2 gcell edges, which detailed routing cleared without violations | 35 |
| hold buffers (scan, SRAM, port, register paths) | counted by cause | 333 (23, 0, 278, 32) | 35 |
| spare islands, cells | 17 to 18 um grid | 50 at 17 um, 800 spares and 50 ties (1.45%) | 35 |
| farthest cell from an island; 95% of the cell area within | reported | 24.8 um; 11.9 um | 35 |
| coefficient path | 18 cycles | 15 cycles on the RTL, with the tables apart and at the ports of the routed netlist | 35 |
| sample latency, throughput | 16 stripe rows; 528.8 Msamples/s | 12.01 rows; 600 Msamples/s | 35 |
| DRC and LVS | no marker beyond a stock block's | 0 on the judged rules; 41,319 markers of unjudged stock rules | 35, 37 |
| coverage of lines and branches | 90% | 98.5% and 98.4% | 37 |
| mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 95.0% (19 of 20) | 37 |
| equivalence | with the copy's own synthesis | pass | 35 |
| testbench | every run on the RTL and on the synthesized and routed netlists | 12 runs pass | 35 |
| late reference pairing and skipped-stripe status (D1, D2) | the interface document's rules | heights and refskip pass, and fail on the copy without the mend | 35 |
| tests of patched lines | every fault caught, proved power-only or listed | 90 faults: 64 caught, 24 proved power-only, 2 listed survivors | 37 |
| read-capture assertions | each register that takes macro read data | 12 of 12 runs pass; 6 of 6 planted faults caught | 35 |
| counts across the clocks | interface document, section Access rules | crossing-counts passes at 833 ps | 35 |
| hand-off views read back | within 10 ps of sign-off at the ports | views-check passes, largest difference 8.4 ps | 35 |

Slacks through the SRAMs rest on the kit's typical-only SRAM timing views and are estimates, and so are power and IR drop, which take the SRAMs' power from the stated figures.

## How it was closed

The derivative is the power-recovered grade's function with the table lock in the RTL, synthesized from a copy of its own ([grades/compact/README.rst](grades/compact/README.rst)): release 1.0's sources with the patches of ECO 01 (the read select of the second noise table), of the power-recovered grade (a clock gate on each SRAM clock pin and on the open-row port registers), of ECO 02 (the table lock) and its own two, which mend defects D1 and D2. Its outline is fixed by the die-area limit, so the starting utilization is the measured 69.5% and placed cells are bounded by the rows instead of the core.

The floorplan came from eight trials at placement and global route (run 31) and three more for the power grid (run 33): the reference channel keeps 20 um, since no trial's global route put its overflow there, the noise tables are centred over the open rows as far as the east edge, which moved their write logic into their channel and cleared the inverse transform's transposition buffer, and the M6 straps stand 8.64 um apart, offset so that a pair crosses the noise tables (33a, at another offset, dropped 7.3% there). The hold repair is kept to endpoints that miss the margin: the router's default padded endpoints that already met it, which took 1,011 buffers on the same floorplan (31g) against 487 in 33e and 333 in run 35 (run 32, [runs/32-hold-repair.rst](runs/32-hold-repair.rst)).

Run 35 mended two defects of the RTL in the derivative's copy and laid it out once more with 33e's floorplan and settings. A reference mark paired late, or a mark ahead that passed a stripe, moved the reference stream on one cycle before the row count of the new stripe's parity was cleared, so a block looked up in that cycle was blended with the rows of the stripe two before instead of being an underrun (D1). A skipped stripe's snapshot returned BUSY set and IDLE clear (D2). The testbench checks both in its refskip and heights runs, which fail on the copy without the mend. Findings C1 to C5, D1 and D2 are in [doc/design_review.rst](doc/design_review.rst).

## Earlier releases

Releases 1.0 to 1.4 have defects D1 and D2, which their testbenches do not check, so a chip built from their views gets wrong samples in a block looked up in the cycle after its reference stripe is paired late, and STATUS reads BUSY after a skipped stripe. They are no longer built, signed off or handed over, and a chip takes release 1.5's views. Run 36 signed all of them off at commit f98823d (tag `v1.5`), where `make signoff` still builds them; their figures are in the run records and in the README of that commit.

| Release | Commit | Configuration | Files kept outside the build |
|---|---|---|---|
| 1.0, 1.0 GHz | 23d99bb (`v1.0`) | `signoff/tnr.toml` | the RTL, testbench, constraints and models stay in use as the root of the derivative's copy; release 1.0's layout is still built (`make reference-layout`) as the reference of the frozen ports and pin order, and neither signed off nor handed over |
| 1.1, ECO 01 | 8c3a48a (`v1.1`) | `signoff/tnr_eco01.toml` | `eco/eco01.mk`, `eco/eco01_checks.mk`, `flow/eco01.tcl`, `flow/eco01_paths.tcl`, `flow/picture_eco01.tcl`; the patches stay in use |
| 1.2, speed grade 1200 | 6e54ac0 (`v1.2`) | `signoff/tnr_g1200.toml` | `grades/1200/g1200.mk`, `g1200_checks.mk`, `settings.tcl`, `experiments/`; the constraints and design.json stay in use |
| 1.3, power-recovered grade | 0be73f6 (`v1.3`) | `signoff/tnr_g1200lp.toml` | `grades/1200lp/g1200lp.mk`, `g1200lp_checks.mk`; the patches and settings stay in use |
| 1.4, spare-cell base | a4d0681 (`v1.4`) | `signoff/tnr_g1200lp_spare.toml` | `grades/1200lp-spare/spare.mk`, `spare_checks.mk`; the settings stay in use |
| 1.4, ECO 02 | a4d0681 (`v1.4`) | `signoff/tnr_g1200lp_eco02.toml` | `eco/eco02.mk`, `eco/eco02_checks.mk`, `flow/eco02.tcl`, `scripts/eco_layers.py`; the patches stay in use |

The locked limits of releases 1.0 to 1.3 (`signoff/tnr.limits.toml`, `tnr_g1200.limits.toml`, `tnr_g1200lp.limits.toml`) stay as locked; the derivative's limits include every limit of the power-recovered grade.

## Open and weak points

- The tests of D1 sweep one block (block 13) over offsets -4 to 39 of its fetch, and the defect shows at offsets 7 and 39 alone. After a late pairing the rest of the reference is held until the stripe's last block row, so every block of such a stripe is an underrun: blocks blended with their own rows after a late pairing, whose set depends on fetch times that the interface does not give, are not checked.
- crossing-counts holds the snapshot count at 833 ps to the 17 to 22 clk cycles that it measures, while the interface document gives the bound of 17 to 23.
- Hold at FF is +5.8 ps, on a scan hop inside lane 0 (run 35), 0.2 ps inside the flow's 6 ps margin at the sign-off's extraction. The routed ECO stage repairs to that margin with the flow's own extraction, which gave +6.2 ps.
- Global routing ended with 2 tracks of overflow on 2 gcell edges (run 35), where 33e, before the mend, ended with none. Detailed routing cleared them without violations, and the overflow was not traced to its cells. The tightest global-route cells reach 99% of what detailed routing fills with ease; they lie over the inverse transform's transposition buffer, the place that overflowed in the trials.
- The hold-buffer count has a second cause that is left: register groups whose clock gates hang on branches that part high in the tree (`u_cur_window` to `u_out`) lose about 13 ps of common-path credit (run 32). No flow step keeps such groups on one branch.
- The west edge's pins step by 1.086 um instead of release 1.0's 1.16 um, and 76 of them stand over the reference pair on M6. No floorplan widened the reference channel or moved the open-row store, because no trial's overflow lay there.
- The M6 straps stand at 8.64 um with an offset that puts a pair over the noise tables, which take their supply from it. A floorplan that moves the tables needs the offset set again; no check but the sign-off's IR drop sees a table without a strap pair.
- The starting-utilization target is the measured 69.5%, held to half a point, because the die-area limit sets the outline. It guards against drift, not against a specified figure.
- No metal revision has been made from the derivative's spares.
- Three mutants of the draw survive (3, 29 and 91). Each is shown to change nothing at the ports, 91 by a proof and 3 and 29 by lockstep runs and a written argument ([doc/checks.rst](doc/checks.rst), Mutant survivors); `make signoff` reruns them on the derivative's copy, and the proof of 91 leaves the sequencer's read-capture assertion to simulation.
- Two faults of the tests of patched lines stay listed as survivors: the open-row gates' terms that open them as their enables fall, stuck at 0, which can only cost power but whose proofs by plain k-induction are undecided. Faults on the gates' test-enable terms are proved power-only with scan_en low, and no check plants them in shift mode.
- The read-capture assertions run in the RTL simulations only; the gate-level simulations carry none, so a stale read on a gated macro in a netlist is seen only where it changes the outputs.
- The power saving of the SRAM clock gates rests on the kit's macro models, which charge each macro clock pin per clock edge, and on the stated macro powers; a real SRAM's clock power while deselected may differ.
- The RTL uses none of the plan's changes for 1.2 GHz (split transform sums, rebalanced lane stages, a decoded ready compare), because no placed or routed path asked for them; a netlist change that costs more than about 15 ps on the ready decisions would need the decoded compare.
- The testbench rounds its half period to the picosecond, so when given 0.833 ns it runs clk at 834 ps. The crossing counts are measured by their own bench at exactly 833 ps.
- The coefficient-path netlist check follows only the first 8 blocks of the workload case, and for the later blocks the per-stage slack table stands in.
- Release 1.0's layout is still built by `make signoff`, because the frozen check reads its ports and pin order; a fault in release 1.0's flow therefore stops the derivative's sign-off.
- Every slack through the SRAMs, and the power and IR figures, rest on the kit's typical-only SRAM views and the stated macro powers, and are estimates.
- Tags `v1.0` to `v1.5` are set only in the local repository.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, latencies, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfer rules and the cases where requests meet.
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supplies and clocks for the chip.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off.
- [runs/table.rst](runs/table.rst): every layout run that decided something, with its record.
- [grades/compact/README.rst](grades/compact/README.rst): the compact derivative, its patches, settings and build.
- [eco/01-table-select/README.rst](eco/01-table-select/README.rst), [grades/1200lp/README.rst](grades/1200lp/README.rst), [eco/02-table-lock/README.rst](eco/02-table-lock/README.rst): the patches that the derivative's copy takes, with their logic.
- [grades/1200/README.rst](grades/1200/README.rst), [grades/1200lp-spare/README.rst](grades/1200lp-spare/README.rst): the constraints and settings that the derivative takes from the 1200 grade and the spare-cell base.
- [tools/README.rst](tools/README.rst): the tools of synthesis, place and route, simulation and equivalence, their versions and the steps each runs.

## Hand-off views

`make handoff` (the same as `make compact-handoff`) builds the views into `build/compact/handoff/` from the routed database: the GDS (`tnr.gds`), the abstract (`tnr.lef`), timing models at SS and FF (`tnr_ss.lib`, `tnr_ff.lib`), each written in a session with one corner loaded, the routed netlist (`tnr.v`), the parasitics (`tnr.spef`), the constraints of each mode (`tnr_func.sdc`, `tnr_shift.sdc`) and the per-stage slack table of the coefficient path. [doc/integration.rst](doc/integration.rst) gives the corner and source of each, how the chip reads it, the read-back comparison with the sign-off, and the rules for the stripe reader and the register master.

## Running

The test command is `make check`, run from the root of a checkout. It runs the sign-off checks of the derivative on its copy (locked files, design, testbench, coverage and mutants), the read-capture assertions and the faults that they must catch, then synthesis and the flow through global placement, an equivalence check of the placed netlist against the copy's RTL, the sign-off's early check of constraints and taps on the placed layout, and the floorplan check, the scan shift simulation and the target checks on it. Each step prints PASS or FAIL with its time, and the last line counts them. `.ci/run` installs what CI needs and runs the same command.

`make signoff` (the same as `make compact-signoff`) rebuilds the derivative from its copy to GDS and the hand-off views, and release 1.0's layout for the frozen check, runs the whole sign-off of `signoff/tnr_compact.toml`, then the project's own checks on the routed netlist and final database (`make compact-own-checks`: check-floorplan, coef-path, coef-path-tables, coef-path-netlist, xreset, scan-shift, check-targets, stripe-align, clones, views-check, mutant-lockstep, mutant-proof, crossing-counts, read-capture, read-capture-faults and spare-stage-faults), and last the tests of patched lines (`make patch-faults-compact`), which plant faults in every line that the copy's patches add. It fails if any of them does. Add `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`, or `--release` for the release bars.

Other targets are `make cases` (test cases from the reference model), `make compact-src`, `make compact-synth`, `make compact-place`, `make compact-grt`, `make compact-layout`, `make compact-picture`, `make reference-layout`, the checks of `make check` by their step names (for example `make compact-equivalence`), and `make hold-buffers` and `make clock-report` with the derivative's layout folder (`LAYOUT_DIR=build/compact/layout`).

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, Verilator, OpenROAD, Yosys and KLayout. The tools used for synthesis, place and route, four-state simulation and equivalence, with their versions and the steps each runs, are listed in [tools/README.rst](tools/README.rst).
