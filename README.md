# Causeway-TNR

Causeway-TNR is the temporal noise reducer of a broadcast camera processor. It denoises video one 256-column stripe at a time with an overlapped 8x8 DCT Wiener filter: every block of the current frame is transformed together with a motion-shifted block of the previous denoised frame, each coefficient is pulled toward the reference by a gain that falls as their difference rises above the noise, and the blocks are transformed back, windowed and overlap-added into the output stripe. Three instances on interleaved stripes cover 3840x2160 at 60 frames per second in 4:2:2. The block is one flat ASAP7 macro of 51,826 cells after synthesis (55,869 placed, with the clock tree and 918 hold buffers) and ten SRAM macros, closed at 1.0 GHz. Speed grade 1200 is the same function closed at 1.2 GHz in the same outline and pins, so that two instances do the work of three (release 1.2). The power-recovered grade is speed grade 1200 with each SRAM clock pin gated by its macro's access, at 69.7 mW at TT on the workload against 99.2 mW, so that two instances fit the chip's 160 mW for the noise reducer (release 1.3). Release 1.4 is that grade laid out anew with 56 islands of spare cells, and ECO 02, a lock for the noise tables, made on it in metal alone from 21 of those spares. Release 1.5 is release 1.4's function, with the table lock in the RTL and two defects of the earlier releases mended, laid out anew in an outline a fifth smaller (24,334 um² against 30,485 um²).

![Routed layout](doc/layout.png)

The picture shows the routed block (run 10, commit 010e1da): the reference window's four SRAMs and the current window's two at the south-west, the open-row store at the south-east, the noise tables in the north, and the west, north and east pin edges.

## Status

**Causeway-TNR 1.5, the compact derivative (`tnr_compact`), is released at commit f98823d (tag `v1.5`, set in the local repository).** It is release 1.4's function with the table lock in the RTL and two defects of releases 1.0 to 1.4 mended (D1, a late reference pairing that blended a block with older rows, and D2, a skipped stripe's snapshot that reported BUSY), in a die of 190.944 x 127.44 um. `make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of f98823d (run 36, [runs/36-release.rst](runs/36-release.rst)), ended in SIGNOFF PASS at the release bars for all seven configurations (releases 1.0 to 1.3 with 29, 30, 30 and 30 checks, the spare-cell base, ECO 02 and the derivative with 30 each), with the locked limits compared, nothing open, every figure within the record and every own check passing, the tests of patched lines included. It rebuilt the DEFs of runs 11, 12, 16, 24, 27b, 28 and 35, so releases 1.0 to 1.4 are unchanged. The figures of release 1.5 below come from run 35 ([runs/35-compact-mend.rst](runs/35-compact-mend.rst)), signed off with `--record` in the working tree of commit 89b4036, whose rows of `runs/signoff.csv` the release run compared.

Release 1.4 is commit a4d0681 (tag `v1.4`): the spare-cell base (`tnr_g1200lp-spare`) and ECO 02, the table lock made on it in metal alone (`tnr_g1200lp-eco02`). `make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of a4d0681 (run 30, [runs/30-release.rst](runs/30-release.rst)), ended in SIGNOFF PASS at the release bars for all six configurations (releases 1.0 to 1.3 with 29, 30, 30 and 30 checks, the base and ECO 02 with 30 each), with nothing open, every figure within the record and every own check passing. `make signoff SIGNOFF_FLAGS=--record` from a fresh checkout of commit 6bb5727 (run 29, [runs/29-record.rst](runs/29-record.rst)) signed off the same six with `runs/signoff.csv` unchanged. Both rebuilt the DEFs of runs 11, 12, 16, 24, 27b and 28.

The figures of release 1.4 come from runs 27b and 28 ([runs/27-spare-base.rst](runs/27-spare-base.rst), [runs/28-eco02.rst](runs/28-eco02.rst)), repeated exactly by runs 29 and 30. Both configurations keep the power-recovered grade's limits: 69.07 mW at TT on the workload against at most 80, setup +23.2 ps (base) and +24.3 ps (ECO 02) at SS, hold +6.3 ps at FF. ECO 02 adds no cell and changes 44 nets on 13 metal and via masks. Releases 1.0 to 1.3 stay as released.

Release 1.3 is the power-recovered 1200 grade: release 1.2 at 69.7 mW at TT on the workload, against 99.2 mW and the goal of 80 mW. `make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of 0be73f6 (run 26, [runs/26-release.rst](runs/26-release.rst)), ended in SIGNOFF PASS at the release bars for release 1.0 (29 checks), ECO 01 (30), the 1200 grade (30) and the power-recovered grade (30), each with its figures within the record, nothing pending and every own check passing on all four netlists. It rebuilt the DEFs of runs 11, 12, 16 and 24.

`make signoff SIGNOFF_FLAGS=--record`, run from a fresh checkout of commit 682802a (run 25, [runs/25-record.rst](runs/25-record.rst)), rebuilt the same four layouts and ended in SIGNOFF PASS for each (28, 29, 29 and 29 checks, both modes at every corner), with every own check passing and the rows of `runs/signoff.csv` unchanged. The figures of release 1.3 below come from run 24 and were repeated exactly by runs 25 and 26.

The power-recovered grade is speed grade 1200 with each SRAM clock pin behind a clock gate of its own, enabled by the cycle's access, and the overlap-add's open-row port registers behind gates. It is built from the grade's copy with the patches of [grades/1200lp/README.rst](grades/1200lp/README.rst) and configured as `signoff/tnr_g1200lp.toml`. It keeps release 1.1's function, clk at 833 ps, and release 1.0's outline, ports, pin shapes and pin order, so two instances take 139.4 mW within the chip's 160 mW for the noise reducer.

The releases side by side (sign-off figures at SS unless named):

| Figure | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 base | 1.4 ECO 02 | 1.5 |
|---|---|---|---|---|---|---|---|
| release commit | 23d99bb (`v1.0`) | 8c3a48a (`v1.1`) | 6e54ac0 (`v1.2`) | 0be73f6 (`v1.3`) | a4d0681 (`v1.4`) | a4d0681 (`v1.4`) | f98823d (`v1.5`) |
| function | 1.0 | 1.0 with ECO 01 | 1.1's | 1.1's | 1.1's | 1.1's with the table lock | 1.1's with the table lock, in the RTL, and defects D1 and D2 mended |
| die | 213.84 x 142.56 um | the same | the same | the same | the same | the same | 190.944 x 127.44 um |
| clk | 1.0 GHz | 1.0 GHz | 1.2 GHz (833 ps) | 1.2 GHz (833 ps) | 1.2 GHz (833 ps) | 1.2 GHz (833 ps) | 1.2 GHz (833 ps) |
| SRAM clocks | free-running | free-running | free-running | gated by access | gated by access | gated by access | gated by access |
| cells synthesized, placed | 51,826, 55,869 | 51,845, 55,949 | 53,975, 58,417 | 54,019, 58,093 | 54,019, 59,418 (952 spare) | 54,282, 59,418 (931 spare) | 54,155, 58,609 (850 spare) |
| worst setup | +36.0 ps | +36.0 ps | +14.7 ps | +20.9 ps | +23.2 ps | +24.3 ps | +30.2 ps |
| worst hold at SS, FF | +21.4, +6.9 ps | +21.4, +6.9 ps | +20.7, +6.0 ps | +18.7, +6.0 ps | +21.1, +6.3 ps | +21.1, +6.3 ps | +21.6, +5.8 ps |
| power at TT on the workload | 81.9 mW | 81.9 mW | 99.2 mW | 69.7 mW | 69.07 mW | 69.07 mW | 69.15 mW |
| static IR drop VDD, VSS | 1.59%, 1.60% | 1.59%, 1.61% | 1.91%, 1.92% | 1.53%, 1.54% | 1.52%, 1.54% | 1.52%, 1.54% | 1.77%, 1.44% |
| SLVT share | 2.0% | 2.0% | 9.0% | 8.4% | 9.2% | 9.2% | 9.5% |
| hold buffers (on SRAM inputs) | 918 | 1.0's 918 and 2 of the ECO | 920 (22) | 930 (0) | 1,228 (0) | the base's | 333 (0) |
| sign-off run of the figures | 10 | 12 | 16 | 24, repeated by 25 and 26 | 27b, repeated by 29 and 30 | 28, repeated by 29 and 30 | 35 |

### Release 1.5

Release 1.5 is the compact derivative (`signoff/tnr_compact.toml`, [grades/compact/README.rst](grades/compact/README.rst)): release 1.4's function with the table lock in the RTL, laid out anew on base layers of its own in a die of 190.944 x 127.44 um, 24,334 um² against release 1.0's 30,485 um² (80%). Two instances give back 12,302 um² of the chip. It is synthesized from a copy of its own: ECO 02's copy (release 1.3's patches with ECO 02's RTL and testbench patches) with the derivative's patches after ECO 02's, which mend two defects of releases 1.0 to 1.4 (review findings D1 and D2, below and in the integration notes) and add their tests to the testbench. Equivalence is judged against that copy's own synthesis. It includes the locked limits of the derivative as they are: every limit of the power-recovered grade, with the die area at most 24,388 um².

![Routed compact derivative with the spare islands marked](doc/compact.png)

The routed derivative (run 35, commit 1ad093b) with its 50 spare islands marked in green, at the same scale as the base's picture in the section on release 1.4: the reference pair and the current pair at the south-west, the open-row store at the south-east, and the noise tables in the north-east, centred over the open rows as far as the east edge.

| Target of release 1.5 | Limit | Compact derivative | Base (1.4) | Run |
|---|---|---|---|---|
| die area | at most 24,388 um² | 24,334 um² (190.944 x 127.44 um) | 30,485 um² | 35 |
| power at TT on the sustained workload | at most 80 mW | 69.15 mW | 69.07 mW | 35 |
| power by group: macro, sequential, clock, combinational (leakage inside) | | 41.0, 14.6, 6.3, 7.2 (1.4) | 41.0, 14.7, 6.2, 7.2 (1.4) | 35 |
| clk at 1.2 GHz, setup at SS | slack >= 0 | +30.2 ps | +23.2 ps | 35 |
| hold at SS, FF | slack >= 0 | +21.6, +5.8 ps | +21.1, +6.3 ps | 35 |
| static IR drop per rail | 3% | 1.77%, 1.44% | 1.52%, 1.54% | 35 |
| SLVT share of cells | 35% | 9.5% | 9.2% | 35 |
| port registers about the mean | 41.65 ps | 7.1 ps | 9.5 ps | 35 |
| clk skew | | 25.0 ps | 27 ps | 35 |
| cells | at most 108,600 | 53,802 logic, 58,609 placed | 53,677 logic, 59,418 placed | 35 |
| utilization of the core at start, placed | start held at 69.5% (measured), placed cells at most 70% of the rows | 69.5%, 72.9% of the core; 67.5% of the rows | 55.1%, 58.2% of the core | 35 |
| global-route overflow | no worse than the base's | 2 tracks on 2 gcell edges at the end, which detailed routing cleared (none in 33e, before the mend) | none at the end (1 in the last round) | 35, 33e, 27b |
| placed setup at SS with scan, clock gates, derates, uncertainty | within 5% of 833 ps | +29.0 ps | | 35 |
| hold buffers (scan, SRAM, port, register) | counted by cause | 333 (23, 0, 278, 32) | 1,228 (110, 0, 463, 655) | 35, 32 |
| spare islands, cells | base's kinds, 17 to 18 um | 50 at 17 um, 800 spares and 50 ties (1.45%) | 56 at 20 um, 952 (1.6%) | 35 |
| farthest cell from an island; 95% of the cell area within | reported | 24.8 um; 11.9 um | 30.5 um; 12.8 um | 35 |
| ports, edges and pin order | release 1.0's | 0 changes | 0 changes | 35 |
| equivalence | with the patched RTL's synthesis | pass | | 35 |
| throughput, latency | 528.8 Msamples/s, 16 rows | 600 Msamples/s, 12.01 rows | the same | 35 |
| late reference pairing and skipped-stripe status (D1, D2) | the interface document's rules | mended; heights and refskip pass, and fail without the mend | both defects present | 35 |

The outline is fixed by the die-area limit, so the starting utilization is the measured 69.5% (55.1% in the base) and placed cells are bounded by the rows instead of the core. The derivative's floorplan came from eight trials at placement and global route (run 31) and three more for the power grid (run 33): the reference channel keeps its released 20 um, since no trial's global route put its overflow there, the noise tables are centred over the open rows as far as the east edge, which moved their write logic into their channel and cleared the inverse transform's transposition buffer, and the M6 straps stand 8.64 um apart, offset so that a pair crosses the noise tables (33a, at the released offset, dropped 7.3% there). The area given back is 6,151 um² per instance.

The hold-buffer count of the base, a review point of 1.4, was traced in run 32. The thread count does not move it: release 1.3's flow at 4 and 8 threads gives the same database at every stage, and the earlier count of 1,207 was not reproduced. The router's hold repair padded endpoints that already met the margin, which placed 410 of 1.3's 930 buffers and 628 of the base's 1,228, picked from a band of about ten thousand endpoints, so small changes of the tree moved the count by hundreds. The derivative repairs only endpoints that miss the margin (a setting, off for releases 1.0 to 1.4, whose DEFs stay as they are): 333 hold buffers in run 35 and 487 in 33e, where the same floorplan with the padding took 1,011 (31g).

Run 35 ([runs/35-compact-mend.rst](runs/35-compact-mend.rst)) mends two defects of the RTL that releases 1.0 to 1.4 share, in the derivative's copy alone, and lays the derivative out once more with 33e's floorplan and settings. A reference mark paired late, or a mark ahead that passed a stripe, moved the reference stream on one cycle before the row count of the new stripe's parity was cleared, so a block looked up in that cycle was blended with the rows of the stripe two before instead of being an underrun (D1). A skipped stripe's snapshot returned BUSY set and IDLE clear (D2). The derivative's testbench checks both in its refskip and heights runs, which fail on the copy without the mend, and patch-faults-compact plants faults in every line that the mend adds. No ECO or metal change was made for the mend, so no ECO script of the derivative stands in the tree.

### Release 1.4

Release 1.4 is two signed-off configurations. The spare-cell base (`signoff/tnr_g1200lp_spare.toml`, [grades/1200lp-spare/README.rst](grades/1200lp-spare/README.rst)) is the power-recovered grade laid out anew with islands of spare cells; its base layers are the ones the chip tapes out. ECO 02 (`signoff/tnr_g1200lp_eco02.toml`, [eco/02-table-lock/README.rst](eco/02-table-lock/README.rst)) is the table lock, NT_LOCK at 0x18 with STATUS.LOCKED, made on the base's routed database from spare cells alone, as a metal revision. Both include the power-recovered grade's limits as they are.

![Routed base with the spare islands marked](doc/spare.png)

The routed base (run 27b, commit fc78c9f) with its 56 spare islands marked in green: each holds two inverters, two NAND2, two NOR2, an AOI21, OAI21, AOI22, XOR2, XNOR2, AND2, OR2, a BUFx8, two scan flops and a tie cell.

| Spare budget | Base | Used by ECO 02 |
|---|---|---|
| islands, on a 20 um grid | 56 | 5 (islands 30, 39, 40, 41, 50) |
| spare cells, with their tie cells | 896, 952 (1.6% of 59,418 placed) | 21 |
| inverters, NAND2, NOR2 | 112 each | 6, 2, 3 |
| AOI21, AOI22, AND2 | 56 each | 3, 1, 5 |
| OAI21, XOR2, XNOR2, OR2, BUFx8 | 56 each | none |
| scan flops (SDFHx1) | 112 | 1, the LOCK register |
| farthest used spare from the register port | | 23.5 um |
| masks that the revision changes | | M1 to M7 and V1 to V6 (13), 44 nets routed again |

| Target of release 1.4 | Limit | Base | ECO 02 | Run |
|---|---|---|---|---|
| power at TT on the sustained workload | at most 80 mW | 69.07 mW | 69.07 mW | 27b, 28 |
| clk at 1.2 GHz, setup at SS | slack >= 0 | +23.2 ps | +24.3 ps | 27b, 28 |
| hold at SS, FF | slack >= 0 | +21.1, +6.3 ps | +21.1, +6.3 ps | 27b, 28 |
| hold at FF on ECO 02's new links, both modes | slack >= 0 | | +16.5 ps or more | 28 |
| static IR drop per rail | 3% | 1.52%, 1.54% | 1.52%, 1.54% | 27b, 28 |
| SLVT share of cells | 35% | 9.2% | 9.2% | 27b, 28 |
| port registers about the mean | 41.65 ps | 9.5 ps (1.3: 21.4) | 9.5 ps | 27b, 28 |
| cells | at most 108,000 planned | 53,677 logic, 59,418 placed | the base's | 27b, 28 |
| outline, ports, pins, pin order | release 1.0's (base), the base's (ECO) | 0 changes | 0 changes | 27b, 28 |
| base layers | the base's | | 0 changes | 28 |
| cells added, removed, moved, resized | 1, 1, 0, 0 (the renamed flop) | | 1, 1, 0, 0 | 28 |
| nets rerouted | the edit list's 44 | | 44 | 28 |
| equivalence | with the patched RTL's synthesis | pass | pass | 27b, 28 |
| spares untouched by every stage | listed after each stage | unchanged | 931 unchanged | 27b, 28 |

The base's utilization: 55.1% at the start, as release 1.3 (the spares are placed after global placement), and 58.2% of the core placed against 1.3's 57.7%. Its worst setup path is now the reference input's capture from ref_tvalid (+23.2 ps), where 1.3's was inside the reference transform (+20.9 ps); the port registers' earlier clock brings the input paths closer.

The clock tree, a review point of 1.3, was read on both grades' layouts: the tree builder's fewer and larger buffers follow the sinks' placement and cost nothing at the ports, but the flow's SRAM clock step loaded shared nets high in the west half of the tree with the climbing gates' feeds, which clocked the port registers 12.9 ps late and raised the input-port hold buffers from 394 to 549. The base evens the tree out after that step: its port registers lie within 9.5 ps of the mean, clock skew is 27 ps (1.3: 38), and 463 hold buffers sit on input-port paths ([runs/27-spare-base.rst](runs/27-spare-base.rst)). The total of hold buffers rose to 1,228, mostly on register paths, a count that moved by a third between reruns of 1.3's own flow.

The tests of patched lines (own check patch-faults) plant 82 faults in the lines that ECO 01, release 1.3's gate patches and ECO 02 add: in release 1.4 56 fail a testbench run, 24 are proved power-only, and two stay listed (the open-row gates' fall terms, power only, proof undecided). Findings M1 to M3 of the review are in [doc/design_review.rst](doc/design_review.rst).

### Release 1.3

Power before and after, by the sign-off's groups (TT, workload; release 1.2 and release 1.3 both from run 25):

| group, mW | release 1.2 | release 1.3 | change |
|---|---|---|---|
| macro | 70.1 | 41.0 | -29.1 |
| sequential | 15.0 | 14.7 | -0.3 |
| clock network | 6.9 | 6.8 | -0.1 |
| combinational | 7.2 | 7.2 | 0.0 |
| total | 99.2 | 69.7 | -29.5 |
| of which leakage | 1.4 | 1.4 | 0.0 |

The macro row is the saving that the plan expected (29 mW): each macro is now clocked only in the cycles of its access, 74% for the noise tables, 25% for the current window, 21% for the reference banks and 4.6% for the open-row register files. By unit (kit models only), the overlap-add fell by 12.5 mW, the reference window by 10.2, the current window by 4.9 and the block pipeline's noise tables by 1.7; the twelve SRAM clock gates take 0.073 mW and the three open-row port gates 0.005 mW. The clock network has 1,064 buffers (12 of them the gates' feeds) and 255 gates, against 1,247 and 240, with 43,091 um of wire against 43,072. Hold buffers on SRAM inputs fell from 22 to none, and the hold buffers on input-port paths rose from 394 to 549 ([runs/25-record.rst](runs/25-record.rst)).

How it got there: run 19 gated the macro clocks and kept the SRAM clock step's balance, which left 102 hold buffers on SRAM inputs; run 20 sized the gates before they climbed; run 21 made each gate clear the hold margin by 15 ps more, and failed only the port skew (50.7 ps against 41.65), because gates that had climbed put their wire to the macros on tree nets that the port registers share; since commit 85ecb5d a climbing gate has a feed buffer of its own, and run 24 signed off (runs 19 to 24 in [runs/table.rst](runs/table.rst)). Findings P1 to P5 of the power recovery's review are in [doc/design_review.rst](doc/design_review.rst).

| Target of release 1.3 | Limit | Measured | Run |
|---|---|---|---|
| power at TT on the sustained workload | at most 80 mW | 69.7 mW | 24, 25 |
| clk at 1.2 GHz, setup at SS (0.63 V, 100 C) | slack >= 0 | +20.9 ps | 24, 25 |
| hold at SS and FF | slack >= 0 | +18.7 ps at SS, +6.0 ps at FF | 24, 25 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 833 ps | slack, crossings and constrained checks pass | 25 |
| port budgets of release 1.2 | from the mean clock arrival | sdc and slack pass, port registers within 21.4 ps (limit 41.65) | 25 |
| outline, ports, pins, pin order | release 1.0's | frozen check passes: 0 changes | 25 |
| static IR drop per rail | 3% | 1.53% VDD, 1.54% VSS | 25 |
| SLVT share of cells | 35% | 8.4% | 25 |
| clock slew at TT | 60 ps | 27.1 ps | 25 |
| SRAM clock gates | beside the pin, within the clock slew, no hold buffer on SRAM inputs | within 4 um, 32 ps at SS, 0 hold buffers on SRAM inputs | 25 |
| coefficient path | 18 cycles | 15 cycles on the RTL, with the tables apart and at the ports of the routed netlist | 25 |
| sample latency, throughput | 16 stripe rows; 528.8 Msamples/s | 12.01 rows; 600 Msamples/s | 25 |
| cells | about 54,000, at most 108,000 | 54,019 synthesized, 58,093 placed | 25 |
| die area | at most 30,486 um2 | 30,485 um2 | 25 |
| DRC and LVS | no marker beyond a stock block's | 0 | 25 |
| coverage of lines and branches | 90% | 98.5% and 98.1% | 25 |
| mutants caught, all and control | 85% and 70% | 93.3% and 95.0% | 25 |
| testbench at the grade's clock | the held testbench of 1.1, unchanged | 12 runs pass on the RTL and on the synthesized and routed netlists | 25 |
| read-capture assertions | each register that takes macro read data | 12 of 12 runs pass; 6 of 6 planted faults caught | 25 |
| counts across the clocks | interface document, section Access rules | crossing-counts passes at 833 ps | 25 |
| hand-off views read back | within 10 ps of sign-off at the ports | views-check passes, largest difference 6.8 ps | 25 |

![Power-recovered grade, routed](doc/g1200lp.png)

The picture shows the power-recovered grade's routed block (run 25, the same DEF as run 24): release 1.0's macro rows and pin edges, with the cells placed anew.

### Release 1.2

**Causeway-TNR 1.2 is released at commit 6e54ac0 (tag `v1.2`), and is speed grade 1200: release 1.1's function with clk at 1.2 GHz (833 ps), in release 1.0's outline with its ports, pin shapes and pin order.** Two instances carry 3840x2160 4:2:2 at 60 frames per second, 528.8 Msamples/s each against the 600 that two lanes give at 1.2 GHz. The grade is built beside releases 1.0 and 1.1, which stay as released, from a copy of the sources with ECO 01's patches and the grade's own constraints and settings ([grades/1200/README.rst](grades/1200/README.rst)). It needed no RTL change: synthesized for 833 ps and placed on 1.0's floorplan, every class of path met with ideal clocks (run 15, [runs/15-g1200-trial.rst](runs/15-g1200-trial.rst)), and the routed design signed off with every class met (run 16, [runs/16-g1200-signoff.rst](runs/16-g1200-signoff.rst)).

`make signoff SIGNOFF_FLAGS=--release`, run from a fresh checkout of 6e54ac0 (run 18, [runs/18-release.rst](runs/18-release.rst)), ended in SIGNOFF PASS at the release bars for release 1.0 (29 checks), ECO 01 (30 checks) and the 1200 grade (30 checks), each with its figures within the record, nothing pending and every own check passing on all three netlists. The figures in the tables below come from run 16 and were repeated exactly by runs 17 and 18.

`make signoff SIGNOFF_FLAGS=--record`, run from a fresh checkout of commit 9e70529 (run 17, [runs/17-record.rst](runs/17-record.rst)), rebuilt release 1.0 and ECO 01 with the DEFs of runs 11 and 12 and the grade with that of run 16, and ended in SIGNOFF PASS for all three configurations (28, 29 and 29 checks, both modes at every corner), with every own check passing on all three netlists and `signoff/pending` empty. Its figures of the grade are in `runs/signoff.csv`, which the next whole run compares with.

The grades side by side (sign-off figures at SS unless named):

| Figure | 1.0 GHz grade (release 1.1) | 1200 grade (release 1.2) |
|---|---|---|
| clk period | 1.0 ns | 833 ps |
| port budgets outside, clk | 400 ps cur_, mv_ and outputs, 500 ps ref_ | 333 ps and 417 ps (the same shares) |
| crossings and resets bound | 1.0 ns | 833 ps |
| RTL | release 1.0's with ECO 01 | the same |
| cells synthesized, placed | 51,845, 55,949 | 53,975, 58,417 |
| SLVT share | 2.0% | 9.0% |
| worst setup at SS | +36.0 ps | +14.7 ps (mv_data[11] to mv_ready) |
| worst hold at SS and FF | +21.4 ps, +6.9 ps | +20.7 ps, +6.0 ps |
| hold buffers | 918 (1.0) | 920 |
| power at TT on the workload | 81.9 mW (1.0) | 99.2 mW |
| static IR drop VDD, VSS | 1.59%, 1.61% | 1.91%, 1.92% |
| snapshot after cur_tuser | 15 to 19 clk cycles | 17 to 22 clk cycles |
| coefficient path, sample latency | 15 cycles, 12.01 rows | 15 cycles, 12.01 rows |

| Target of the 1200 grade | Limit | Measured | Run |
|---|---|---|---|
| clk at 1.2 GHz, setup at SS (0.63 V, 100 C) | slack >= 0 | +14.7 ps, +25.1 ps between registers | 16 |
| hold at SS and FF | slack >= 0 | +20.7 ps at SS, +6.0 ps at FF | 16 |
| cfg_clk at 200 MHz, asynchronous to clk | crossings bounded by 833 ps | slack, crossings and constrained checks pass | 16 |
| port budgets: 333 ps cur_ and mv_, 417 ps ref_, 333 ps outputs, 2.0 ns reg_ | from the mean clock arrival | sdc and slack pass, port registers within 11.0 ps | 16 |
| outline, ports, pins, pin order | release 1.0's | frozen check passes: 0 changes | 16 |
| starting utilization in 1.0's outline | about 56% (plan) | 55.0%, 57.8% of the core at the end | 15, 16 |
| signal routing on M1 to M7, power on M8 and M9 | as stated | routing passes | 16 |
| static IR drop per rail, macros at 1.2 times 1.0's power | 3% | 1.91% VDD, 1.92% VSS | 16 |
| SLVT share of cells | 35% | 9.0% | 16 |
| register fanout after repair | 24 | electrical check passes | 16 |
| clock slew at TT | 60 ps | 27.4 ps | 16 |
| coefficient path | 18 cycles | 15 cycles on the RTL, with the tables apart and at the ports of the routed netlist | 16 |
| sample latency | 16 stripe rows | 12.01 rows (d = 3 cycles) on the RTL and the netlists | 16 |
| throughput | 500 samples per 1,000 cycles, 528.8 Msamples/s | 500, 600 Msamples/s | 16 |
| cells | about 55,000, at most 110,000 | 53,975 synthesized, 58,417 placed | 16 |
| die area | at most 30,486 um2 | 30,485 um2 | 16 |
| DRC and LVS | no marker beyond a stock block's | 0 | 16 |
| coverage of lines and branches | 90% | 98.5% and 98.2% | 16 |
| mutants caught, all and control | 85% and 70% | 93.3% and 95.0% | 16 |
| testbench at the grade's clock | the held testbench of 1.1, unchanged | 12 runs pass on the RTL and on the synthesized and routed netlists | 16 |
| counts across the clocks | interface document, section Access rules | crossing-counts passes at 833 ps | 16 |
| hand-off views read back | within 10 ps of sign-off at the ports | views-check passes, largest difference 4.9 ps | 16 |

![Speed grade 1200, routed](doc/g1200.png)

The picture shows the grade's routed block (run 16): the same macro rows and pin edges as release 1.0, with the cells placed anew.

### Release 1.1

**Causeway-TNR 1.1 was released at commit 8c3a48a (tag `v1.1`), and is release 1.0 with ECO 01, the read select for the second noise table.** NT_INDEX gains the fields TABLE (bit 8) and SINGLE (bit 9), so that each noise table can be written and read on its own. Nothing else changes at the ports ([doc/interface.rst](doc/interface.rst), section Changes in release 1.1). The ECO is a scripted stage on release 1.0's final routed database: it adds 80 cells in free sites (six scan flops on their neighbours' clock leaves and chains), moves, removes and resizes no start cell, and routes 201 nets again ([eco/01-table-select/README.rst](eco/01-table-select/README.rst), run 12 in [runs/12-eco01.rst](runs/12-eco01.rst)).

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

Release 1.0 stays buildable and signed off. Its RTL, testbench, constraints and models are unchanged, `make layout` rebuilds its routed database with the DEF of run 11 (SHA-256 2981b019...df8e), and `make handoff` gives its views in `build/handoff/`. The ECO's patches are applied to a copy in `build/eco01/src`, and 1.1's views come from `make eco01-handoff` in `build/eco01/handoff/`. `make signoff` signs off release 1.0 with `signoff/tnr.toml` and its own checks, then ECO 01 with `signoff/tnr_eco01.toml` and the same own checks on the ECO's netlist, then the 1200 grade. Runs 17 and 18 signed 1.0 and 1.1 off again with the same DEFs and figures, and with the new own checks (crossing-counts, and coef-path-tables with the tables apart on 1.1).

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

These hold for all releases unless they name one.

- Releases 1.0 to 1.4 have two defects, mended in release 1.5 alone (review findings D1 and D2, integration notes, section Defects of releases 1.0 to 1.4): a block looked up in the cycle after its reference stripe is paired late, or after a mark ahead has passed its stripe, is blended with the rows of the stripe two before instead of being an underrun, and a skipped stripe's snapshot returns BUSY set and IDLE clear. Their benches do not check either case.
- The tests of D1 sweep one block (block 13) over offsets -4 to 39 of its fetch, and the defect shows at offsets 7 and 39 alone. After a late pairing the rest of the reference is held until the stripe's last block row, so every block of such a stripe is an underrun: blocks blended with their own rows after a late pairing, whose set depends on fetch times that the interface does not give, are not checked.
- patch-faults-compact plants faults only in the lines that the derivative's own patches add; the earlier patches' lines, the same as in ECO 02's copy, are planted by patch-faults-eco02 on ECO 02's testbench, not on the derivative's.
- crossing-counts holds the snapshot count at 833 ps to the 17 to 22 clk cycles that it measures, while the interface document gives the bound of 17 to 23.
- Three mutants of the draw survive (3, 29 and 91), in every release, since the grades have 1.1's RTL and the power-recovered grade's patches change only its clocking. Each is shown to change nothing at the ports, 91 by a proof and 3 and 29 by lockstep runs and a written argument ([doc/checks.rst](doc/checks.rst), Mutant survivors). `make signoff` reruns the lockstep runs and the proof on each release's RTL, for both grades at 833 ps, and the proof of 91 on the power-recovered grade's sequencer leaves its read-capture assertion to simulation (the assertions are removed before the proof).
- The mutant draw of 1.1 put no mutant in the lines that ECO 01 adds. The own check patch-faults now plants faults in every patched line of releases 1.1, 1.3 and 1.4. Three stay listed as survivors: in 1.1, a write to both tables with TABLE = 1 and SINGLE = 0 that misses table 0 (1.1's testbench is held; 1.4's catches it), and in 1.3 and 1.4 the open-row gates' terms that open them as their enables fall, stuck at 0, which can only cost power but whose proofs by plain k-induction are undecided. Faults on the gates' test-enable terms are proved power-only with scan_en low, and no check plants them in shift mode ([doc/checks.rst](doc/checks.rst), Tests of patched lines).
- The grade's worst setup path, mv_data[11] to mv_ready, has +14.7 ps at SS and carries an input-port hold buffer. Run 16 found that the hold repair costs setup on the few paths where a hold buffer sits on a setup-critical segment (a median of 27 ps on four of 817 endpoints), and otherwise moves endpoints by up to about 17 ps either way through its sizing and legalization moves, which is the size of 1.0's fall from +48.6 to +36.0 ps in run 09. No flow change follows, because the second effect is not systematic.
- Hold at FF is +6.9 ps in 1.0 and 1.1 and +6.0 ps in both grades, above the flow's derived 6 ps margin by little. 394 of the grade's 920 hold buffers are on input-port paths, against 429 in 1.0 and 549 of 930 in 1.3.
- In 1.3 the port registers of clk spread 21.4 ps about the mean arrival at SS, against 11.0 ps in 1.2 (limit 41.65), and the clock skew is 38 ps against 31. Run 27 found the cause in the flow's SRAM clock step (the climbing gates' feeds load shared nets high in the tree), and the 1.4 base evens the tree out after that step (9.5 ps, skew 27 ps); 1.3 stays as released. The tree builder's 183 fewer and larger buffers in 1.3 follow the sinks' placement and cost nothing at the ports.
- The 1.4 base has 1,228 hold buffers against 1.3's 930, 655 of them on register paths (1.3: 293). Run 32 found two causes: the router's hold repair pads endpoints that already meet the margin (628 of the base's buffers), and two register groups of the base (`u_cur_window` to `u_out`) whose clock gates hang on branches that part high in the tree lose about 13 ps of common-path credit and miss hold for real. The earlier count of 1,207 at 4 threads was not reproduced: 4 and 8 threads give the same databases. Releases 1.0 to 1.4 keep the padding and their DEFs. The derivative repairs only missed endpoints (333 buffers in run 35); the second cause is left, and no flow step keeps such groups on one branch.
- Release 1.3 with the hold repair kept to missed endpoints lost 5.1 ps of setup at SS in the slack check (+15.8 ps), on an input capture that took a fourth hold buffer; the derivative has +30.2 ps. The cause was not traced.
- In the derivative the west edge's pins step by 1.086 um instead of 1.16 um, and 76 of them stand over the reference pair on M6. The reference channel stays at 20 um, and no floorplan widened it or moved the open-row store, because no trial's overflow lay there. The tightest global-route cells (98%) lie over the inverse transform's transposition buffer, the place that overflowed in the trials.
- The derivative's M6 straps stand at 8.64 um with an offset that puts a pair over the noise tables, which take their supply from it. At the released offset the tables dropped 7.3% (run 33a). A floorplan that moves the tables needs the offset set again; no check but the sign-off's IR drop sees a table without a strap pair.
- The derivative's starting-utilization target is its measured 69.5%, held to half a point, because the die-area limit sets its outline. It guards against drift, not against a specified figure.
- The derivative's hold at FF is +5.8 ps, the least of all releases (1.4: +6.3 ps), on a scan hop inside lane 0 (run 35; 33e had +5.9 ps on lane 1 and on `u_cur_window.read_data` to `u_out.next_q`, one of the register groups that the tree parts high, run 32). It rests on the flow's 6 ps margin, which the routed ECO stage repairs to.
- The derivative's tightest global-route cells reach 99% of what detailed routing fills with ease, against the base's 92%, and its global route ended with 2 tracks of overflow on 2 gcell edges (run 35), where 33e, before the mend, ended with none. Detailed routing cleared them without violations, and the overflow was not traced to its cells.
- No metal revision of the derivative has been made from its spares, and none of the earlier releases' ECOs was replayed on it.
- ECO 02's route changed 13 masks (M1 to M7 and V1 to V6): the router took M5 to M7 for some of the 44 changed nets. Keeping the old wires and lowering the changed nets' guides did not keep it lower, and a scratch route spliced into the DEF was not tried.
- ECO 02's frozen goals allow one cell added and one removed, where the plan asked for none: the sign-off's figures compare instance names, and the spare flop renamed to LOCK's synthesized name counts once each way. base_layers, which compares masters and places, finds no change, and the ECO stage's own spare list shows the other 931 spare cells unchanged.
- The 1.4 base's spare islands leave a strip at the west edge beside the SRAM columns up to 34 um from the nearest island (30.5 um by the reach report of the rebuilt base); 95% of the standard-cell area has one within 13 um. The derivative's islands at 17 um leave no cell farther than 25.6 um.
- 1.3's setup margin moved between layouts of nearly the same netlist: +8.8 ps in run 21 and +20.9 ps in run 24, so a change of the flow or netlist may take back about 12 ps. The 1.4 base has +23.2 ps, on an input path.
- 1.3's read-capture assertions run in the RTL simulations only; the gate-level simulations carry none, so a stale read on a gated macro in a netlist is seen only where it changes the outputs.
- 1.3's saving rests on the kit's macro models, which charge each macro clock pin per clock edge, and on the stated macro powers; a real SRAM's clock power while deselected may differ.
- The grade uses none of the plan's RTL changes (split transform sums, rebalanced lane stages, a decoded ready compare), because no placed or routed path asked for them. Its margins are therefore thinner than 1.0's, and a netlist change that costs more than about 15 ps on the ready decisions would need the decoded compare of the plan.
- The held testbench rounds its half period to the picosecond, so when given 0.833 ns it runs clk at 834 ps. The crossing counts are measured by their own bench at exactly 833 ps.
- The grade's starting-utilization target in check-targets is its measured 55.0%, held to half a point, where the plan estimated about 56%. It guards against drift, not against a specified figure.
- The DRC deck's unjudged stock-rule markers are 53,062 in 1.0, 53,070 in 1.1, 51,883 in the grade and 52,449 in 1.3, on 66 of 330 windows. The judged rules are clean.
- The coefficient-path netlist check follows only the first 8 blocks of the workload case, and for the later blocks the per-stage slack table stands in.
- For 1.1 the starting utilization is read from 1.0's floorplan database, because the ECO keeps that floorplan, and the floorplan check reads the ECO's final DEF with fill left out.
- Every slack through the SRAMs, and the power and IR figures, rest on the kit's typical-only SRAM views and the stated macro powers, and are estimates.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, latencies, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfer rules and the cases where requests meet.
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supplies and clocks for the chip.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/checks.rst](doc/checks.rst): the project's own checks beside sign-off.
- [runs/table.rst](runs/table.rst): every layout run that decided something, with its record.
- [eco/01-table-select/README.rst](eco/01-table-select/README.rst): ECO 01, its patches, its layout stage and how to build it.
- [grades/1200/README.rst](grades/1200/README.rst): speed grade 1200, its sources, constraints and settings, and how to build it.
- [grades/1200lp/README.rst](grades/1200lp/README.rst): the power-recovered 1200 grade (release 1.3), its patches, layout settings and build.
- [grades/1200lp-spare/README.rst](grades/1200lp-spare/README.rst): the spare-cell base (release 1.4), its settings and build.
- [eco/02-table-lock/README.rst](eco/02-table-lock/README.rst): ECO 02, the table lock, its patches, its metal-only layout stage and how to build it.
- [grades/compact/README.rst](grades/compact/README.rst): the compact derivative (release 1.5), its settings and build.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the routed database: the GDS (`tnr.gds`), the abstract (`tnr.lef`), timing models at SS and FF (`tnr_ss.lib`, `tnr_ff.lib`), the routed netlist (`tnr.v`), the parasitics (`tnr.spef`), the constraints of each mode (`tnr_func.sdc`, `tnr_shift.sdc`) and the per-stage slack table of the coefficient path. For release 1.1, `make eco01-handoff` builds the same files into `build/eco01/handoff/` from the ECO database, and for release 1.2 `make g1200-handoff` builds them into `build/g1200/handoff/` from the grade's routed database, with the grade's constraints, and for release 1.3 `make g1200lp-handoff` builds them into `build/g1200lp/handoff/` from the power-recovered grade's routed database, each timing model in a session with one corner loaded. For release 1.4, `make spare-handoff` builds the base's views into `build/spare/handoff/` and `make eco02-handoff` ECO 02's into `build/eco02/handoff/`. For release 1.5, `make compact-handoff` builds the derivative's views into `build/compact/handoff/`. `make handoff` still builds release 1.0's. [doc/integration.rst](doc/integration.rst) gives the corner and source of each, how the chip reads it, the read-back comparison with the sign-off, and the rules for the stripe reader and the register master.

## Running

The test command is `make check`, run from the root of a checkout. It runs the sign-off checks on the sources, the locked files, the testbench, its coverage and its mutants, then synthesis and the flow through global placement, an equivalence check of the placed netlist against the RTL, the constraint and tap checks on the placed layout, the floorplan check, the scan shift simulation and the target checks. It also runs the lock, design and bench checks of ECO 01's, the 1200 grade's, the power-recovered grade's, the spare-cell base's, ECO 02's and the compact derivative's configurations on their copies, and the read-capture checks of the power-recovered grade. Each step prints PASS or FAIL with its time, and the last line counts them. `.ci/run` installs what CI needs and runs the same command.

Run one `make signoff` at a time: two side by side exceed 48 GB at their peaks (run 34). `make signoff` rebuilds release 1.0 from the RTL to GDS and the hand-off views, runs its whole sign-off and then the project's own checks on the routed netlist (`make signoff-base`), then does the same for ECO 01 on the patched copy and the ECO database (`make eco01-signoff`), then for the 1200 grade on its copy and its own layout (`make g1200-signoff`), then for the power-recovered grade (`make g1200lp-signoff`, which also runs the read-capture checks), then for release 1.4's spare-cell base (`make spare-signoff`, with spare-stage-faults) and ECO 02 on it (`make eco02-signoff`), and last for release 1.5's compact derivative (`make compact-signoff`, with spare-stage-faults). ECO 01's, the power-recovered grade's, ECO 02's and the derivative's runs end with the tests of their patched lines (`make patch-faults-eco01`, `patch-faults-g1200lp`, `patch-faults-eco02`, `patch-faults-compact`). It fails if any of them does. The own checks include `make crossing-counts`, which measures the counts that cross between clk and cfg_clk at the ports. Other targets are `make cases` (test cases from the reference model), `make synth`, `make layout`, `make handoff`, `make equivalence`, `make early`, and for the ECO `make eco01-src`, `make eco01-synth`, `make eco01-layout`, `make eco01-handoff` and `make eco01-own-checks`, and for the grade `make g1200-src`, `make g1200-synth`, `make g1200-layout`, `make g1200-handoff`, `make g1200-own-checks` and `make g1200-picture`, and for the power-recovered grade `make g1200lp-src`, `make g1200lp-synth`, `make g1200lp-layout`, `make g1200lp-handoff`, `make g1200lp-own-checks`, `make g1200lp-read-capture` and `make g1200lp-picture`, and for release 1.4 `make spare-layout`, `make spare-handoff`, `make spare-own-checks`, `make spare-stage-faults`, `make spare-picture`, `make eco02-src`, `make eco02-synth`, `make eco02-layout`, `make eco02-report`, `make eco02-handoff` and `make eco02-own-checks`, and for release 1.5 `make compact-src`, `make compact-synth`, `make compact-grt`, `make compact-layout`, `make compact-handoff`, `make compact-own-checks` and `make compact-picture`.

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the OpenROAD flow in `$FLOW_HOME`, Verilator, OpenROAD, Yosys and KLayout. The tools used for synthesis, place and route, four-state simulation and equivalence, with their versions and the steps each runs, are listed in [tools/README.rst](tools/README.rst).
