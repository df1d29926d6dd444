Causeway-TNR design review
==========================

The architecture was reviewed against the requirements before design work
started, and each finding below was shown with a failing case. Findings R1 to
R13 come from that review of the plan, S1 to S3 from a second review of the
stream and register rules, A1 to A5 from the review of the stripe numbers
that fixed S1, E1 to E3 from the review of ECO 01, the read select for
the second noise table, G1 to G5 from the review of speed grade 1200,
clk at 1.2 GHz, P1 to P5 from the review of the grade's power recovery
(release 1.3), M1 to M3 from the review of the spare-cell base and the
metal-only ECO 02 (release 1.4), and C1 to C5 from the review of the compact
derivative (release 1.5). D1 and D2 are defects of releases 1.0 to 1.4,
which release 1.5 mends and for which the earlier releases are no longer
built, signed off or handed over. The last column names the testbench run or the check
that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ref_tready set only by the write queue, an always-valid reference
       source fills the 20-row ring by cycle 1,000, and row 20 overwrites row 0
       long before block row 0 starts at cycle 4,352. Every block then reads a
       wrong reference and none is flagged.
     - serious
     - A reference row is taken only once its slot has been fetched by the
       last block row that reads it. The source lead is specified.
     - workload
   * - R2
     - A gain rounded to 12 bits reaches 4096 whenever D2 >= 8191 N (N = 256,
       D = 2000) and always at N = 0. It wraps to 0 and a moving edge shows
       the old frame.
     - serious
     - 13 quotient bits, rounded half up and saturated at 4095. D = 0 gives
       G = 0.
     - model check, heights
   * - R3
     - One block-mean register fed all lanes. The next block's sum is ready at
       t + 32 while the last coefficients of this block form N at t + 33 to
       t + 35.
     - serious
     - Each sum travels with its block in a two-entry queue for each lane
       pair.
     - workload, heights
   * - R4
     - At LANES = 4, 67 blocks take 1,088 cycles, exactly the time of four
       input rows. Blocks at x = 0 and 264 reach no output column.
     - serious
     - 65 blocks a row, 2,080 cycles at LANES = 2 and 1,056 at LANES = 4.
     - workload
   * - R5
     - A table load during processing lands over 128 to 256 stripe rows at
       positions set by the synchronizer phase, which the model cannot
       reproduce.
     - serious
     - Table accesses only while idle, reg_err otherwise.
     - regs
   * - R6
     - After rst_n in mid-stripe, stale vectors shift every later stripe for
       good. A stripe started just after the reset loses its ``cur_`` beats
       but keeps its reference and vectors.
     - serious
     - A stripe mark in mv_data bit 15, the first ``ref_`` and ``mv_`` beat
       held until its cur_tuser, both dropped up to their marks after rst_n,
       and a stated first edge.
     - rstclk
   * - R7
     - A 3 ns rst_n pulse reaches the cfg_clk domain only 3 times in 5, so a
       pending table access is replayed, matched to the wrong acknowledge or
       left waiting.
     - serious
     - Resets stretched to three periods of the other clock, a new request
       only after reg_req was low, and a minimum pulse of four periods.
     - rstclk, rstcfg
   * - R8
     - A clock gate that latched 0 from an unknown enable keeps the flops
       behind it at their power-up values through the synchronous reset.
     - serious
     - The synchronized reset is ORed into every gate enable.
     - four-state reset simulation
   * - R9
     - With no gap between stripes, the tail of one stripe runs after the
       next stripe's snapshot, and a new ENABLE or ROWS reshapes it.
     - serious
     - Two snapshots selected by stripe parity.
     - rowschange
   * - R10
     - A 25 fF SRAM clock pin added to a register leaf after the tree is built
       raises its TT slew from 50 to 116 ps (limit 60) and delays its
       registers by about 50 ps at SS.
     - serious
     - Every SRAM clock pin is a sink of the tree build with its own leaf
       buffer.
     - clock and slack checks of the routed layout
   * - R11
     - Normalizing S took about 925 ps at SS before wires, and the radix-4
       step needed a 3S add that fit no cycle.
     - minor
     - No normalization, because D2 <= S. S and 3S in one carry-save stage
       and one add.
     - placed timing at SS, coefficient-path slack table
   * - R12
     - The last band's drain waited for the band before it, leaving about 130
       cycles. Slots indexed by the row number collided at H = 16 and at
       H = 4 mod 8.
     - minor
     - Drain once the band two before has left. Slots allocated by a count
       that runs on across stripes.
     - heights, rowschange
   * - R13
     - The open-row words are full, so an underrun block lost its flag on its
       lower four rows.
     - minor
     - One flag per 4-column group beside the store.
     - refshort, latemv
   * - S1
     - A stripe whose cur_tuser is lost during rst_n leaves ``ref_`` and
       ``mv_`` one stripe behind, because the streams carry no stripe number.
     - serious
     - A 4-bit stripe number on every stream, with reference and vector
       stripes paired by number modulo 16.
     - stripe-align
   * - S2
     - A vector that arrives after its block was fetched was taken by the next
       block, and the rest of the stripe used its neighbour's vectors.
     - serious
     - Vectors are counted by block. A missing vector at fetch is an
       underrun, and a late one is discarded.
     - latemv
   * - S3
     - A register write acknowledged just after a stripe start could land in
       either snapshot, and no rule said which.
     - minor
     - The window is stated, and STATUS holds SNAP_COUNT.
     - rowschange
   * - A1
     - A reference stripe ends short, its next mark is taken early, and rst_n
       clears it. Later marks then pass the waiting stripe and are dropped
       whole, and it pairs with a reference 16 stripes later. A source that
       skips a stripe on one stream does the same.
     - serious
     - Marks are compared modulo 16. A mark 1 to 12 behind is dropped, one 1
       to 3 ahead is held and the waiting stripe runs as an underrun.
     - refshort, refskip
   * - A2
     - The first stripe is lost in the power-up reset, and each stripe skipped
       while the tables load drops only its own number. Stripe 16 then pairs
       with the lost stripe's reference.
     - serious
     - A skipped stripe drops the stale stripes before its own number, then
       its own.
     - powerup
   * - A3
     - After cfg_rst_n, a skipped stripe runs for the reset ROWS of 2160 and
       swallows the cur_tuser of the next 134 stripes of 16 rows.
     - serious
     - A skipped stripe ends at the next cur_tuser.
     - rstcfg
   * - A4
     - The first stripe enabled after a skipped one drops the skipped stripe's
       beats first, so its early block rows are flagged.
     - minor
     - A skipped stripe drops its own beats from its own snapshot.
     - rowschange, powerup
   * - A5
     - With 6-bit and 5-bit vector fields, a horizontal -40 reads as +24 and is
       clamped to +8 without a flag.
     - minor
     - The source saturates to -32 to 31 and -16 to 15 before packing.
     - model check, clamp
   * - E1
     - Every NT_DATA write still went to both tables, so table 1 always
       equalled table 0. Write entry 5, then read it with TABLE = 1: an RTL
       whose select is tied to 0 or inverted returns the same word and passes
       every testbench run, gate simulation and equivalence check.
     - serious
     - NT_INDEX gains SINGLE, with which a write goes to table TABLE alone.
       The specification states that lane 0 reads table 0 and lane 1 table 1,
       and the model keeps two tables.
     - regs (tables loaded apart and read back, a stripe with the tables
       apart), rstclk, rstcfg
   * - E2
     - The ECO stage had no repair step. The read mux select drives 28 loads
       against the fanout limit of 24, and the new reg_wdata paths into the
       TABLE flop are of the class that had the worst hold of 1.0.
     - minor
     - Fanout, slew and hold repair on the ECO's own nets only, to the input
       hold margin of 11 ps on the new reg_wdata paths and 6 ps elsewhere.
     - sign-off of the ECO database (run 12)
   * - E3
     - The start database is filled, so no site is free for a new cell unless
       something is removed, and the frozen placement check compares logic
       cells only.
     - minor
     - The ECO removes the fill where its cells go and refills afterwards.
       Taps and every logic cell stay in place.
     - sign-off of the ECO database (run 12)
   * - G1
     - The ready decisions miss their input budgets at the grade's clock.
       ref_tuser[2] had +56.9 ps of input setup slack at SS in 1.0 with
       500 ps outside, and mv_data[11] about +62 ps with 400 ps. At 833 ps
       they lose 83 and 100 ps. A register before the compare would take a
       second marked beat early.
     - serious
     - The grade's constraints give the inputs 1.0's share of the period
       (333 ps on ``cur_`` and ``mv_``, 417 ps on ``ref_``). No register is
       added before the compare. Synthesis at 833 ps meets the paths without
       an RTL change: mv_data[11] to mv_ready ends at +14.7 ps and
       ref_tuser[1] to ref_tready at +43.2 ps at SS.
     - grade sign-off, input budgets at SS (run 16); stripe-align and the
       refshort, refskip and powerup runs on the grade's netlist (gatesim)
   * - G2
     - A snapshot returns 15 to 19 clk cycles after its cur_tuser at 1.0 GHz.
       The handshake waits on cfg_clk edges, so the count rises at a faster
       clk, and the testbench would run at 1.0's clock ratio unless the
       grade's design.json gives its period.
     - serious
     - Counts that cross between the clocks are given for each grade in the
       interface document (17 to 23 clk cycles at 1.2 GHz). The grade's
       design.json sets clk to 0.833 ns, which every testbench run and gate
       simulation of the grade takes, and the own checks run at the same
       period.
     - crossing-counts at 0.833 ns; grade bench and gatesim (run 16)
   * - G3
     - The routed slack table of the coefficient path had 15 of 16 stages
       under 135 ps at 1.0 ns, so at a shorter period they would miss by 66
       to 151 ps with only the three spare cycles for the lanes.
     - serious
     - Grade at 833 ps. Synthesis at 833 ps builds the stages with faster
       adders and SLVT, and every stage meets with the path at 15 cycles
       (worst stage +27.5 ps on the routed table), so no spare cycle is used.
     - the grade's coefficient-path slack table; coef-path on the RTL and
       coef-path-netlist on the routed netlist, 18 cycles or fewer (run 16)
   * - G4
     - An enable registered next to its clock gate would close the inverse
       transform's gate on the edge where in_valid first rises after idle,
       and coefficient 0 of the first block after rst_n would be lost.
     - serious
     - The grade registers no enable: every gate keeps release 1.1's
       combinational enable, whose worst setup slack at SS is +184.9 ps. A
       registered enable, if one is ever needed, is built from the valid one
       stage earlier.
     - rstclk and rstcfg, bit-exact on the grade's RTL and on its
       synthesized and routed netlists (run 16)
   * - G5
     - The limits file's comment on the cell ceiling counted from 1.0's
       51,826 cells, while the grade derives from 1.1 (51,845).
     - minor
     - The comment cites 1.1.
     - none needed
   * - P1
     - The plan had each gated macro clock balanced with the registers that
       drive the macro, which is the state before run 09, when the SRAM
       inputs missed hold by 18 to 33 ps and took 1,488 buffers, with the
       gate's delay on top. The SRAM clock step found macro clock pins only
       on the clock port's net, so behind a gate it would find none.
     - serious
     - The SRAM clock step finds each macro clock pin through its gate, sizes
       the gate for the pin within the clock slew limit, hangs it in place of
       the leaf that it picks beside the macro, and moves it up the tree until
       hold into the macro clears the margin. The DEFs of releases 1.0, 1.1
       and 1.2 stay as they were.
     - hold buffers on SRAM inputs (3 against release 1.2's 22 in run 21,
       none in run 25, where climbing gates have feeds of their own) and hold
       at SS and FF in the sign-offs of runs 21, 24 and 25; the DEF checksums
       of runs 11, 12 and 16 in runs 22 and 25
   * - P2
     - The noise tables' enable is the register access or the lane read, and
       the lane read is high in every cycle with a read, so no cycle without
       a read can be dropped from it.
     - minor
     - The enable is not changed; the tables save by the gate alone.
     - power by unit before and after (runs 21 and 25)
   * - P3
     - The plan's power table listed leakage as a row of its own, though the
       other groups already hold it, so its rows summed to more than the
       total.
     - minor
     - Leakage is shown as part of the rows above it.
     - none needed; the run records show it so (runs 19 and 21)
   * - P4
     - A wrapper sees only the clock, enable, address and read data, not the
       register that captures the data, so an assertion there would check
       nothing. With the clock stopped, the models hold their read data
       instead of showing X.
     - minor
     - A labelled assertion at each capture register (the windows' read data,
       the overlap-add's open-row register, the lanes' noise operands, the
       sequencer's table answer) states that its macro was accessed on the
       edge before. Each fails once on a changed copy.
     - read-capture and read-capture-faults (six faults, each caught); the
       assertions in every sign-off bench run of the RTL. The gate-level
       simulations carry no RTL assertion.
   * - P5
     - The register groups on a clock that never stops hold 2.4 mW at
       1.2 GHz and the overlap-add's pipeline is busy 74% of the workload,
       so gating them saves about 1 mW and adds enable paths at a grade with
       +14.7 ps of setup margin.
     - minor
     - Only the open-row port's registers, active in about 9% of cycles, get
       gates.
     - power by unit and the open-row registers' power before and after
       (run 19); the enable slack of every gate at SS (runs 21 and 25)
   * - M1
     - Spares were exempt only from scan stitching. The placement stage's
       constraint check lists the spare flops' tied clock pins as unclocked
       registers and stops, the clone check fails on registers without a
       synthesized name, and the floorplan check fails its scan items on
       flops with a tied scan enable and on scan flops in no chain. In ECO 02
       the used flop keeps its spare name, so the clone check fails there too.
     - serious
     - Every spare's name begins with ``spare_``. The placement stage's
       constraint check, the scan restitch, the clone check, the floorplan
       check's scan items and the scan-shift trace leave out exactly that
       prefix and still fail on a spare that is clocked or on a chain. The
       used spare flop is renamed to the patched RTL's synthesized register
       name.
     - spare-stage-faults (constraint check and spare list, clocked, chained
       and moved spares) and the planted inputs of tests/spare_cells (clone,
       floorplan and scan-shift checks); clones and scan-shift on the base's
       and ECO 02's netlists (run 28)
   * - M2
     - With LOCK in CTRL bit 1, the write that stops the block (CTRL = 0)
       clears the lock, a write of all ones locks the tables unnoticed, and a
       refusal for the lock looks like one for a busy block.
     - serious
     - LOCK is bit 0 of a register of its own, NT_LOCK at 0x18, and STATUS
       bit 2 shows LOCKED.
     - regs (lock written while enabled, kept by the stop write, locked writes
       refused with the latency of a refusal for ENABLE, unlock, STATUS
       read), rstclk and rstcfg; sign-off bench of ECO 02 (run 28)
   * - M3
     - The spare gates are dont_touch, and rewiring a pin of a dont_touch
       instance stops the edit. Lowering the top routing layer on a routed
       database stops at the old guides, and the router also moves
       neighbouring wires, with hold at FF at +6.0 ps.
     - minor
     - Each used spare and its tie net have dont_touch cleared first. Only
       the changed nets are routed again, and the frozen table bounds the nets
       rerouted.
     - frozen (base_layers, no change) and nets_rerouted 44 of 44; hold at FF
       in both modes in ECO 02's sign-off (run 28). The route was not held to
       the lower metal: it changed M1 to M7.
   * - C1
     - The base's 16,857 um2 of placed cells end at 73.4% of the compact
       core of 22,977 um2. The floorplan check fails above 70% of the core,
       the target check holds the starting utilization at 54% to 55%, and
       global placement at the released density of 0.60 stops below the
       rows' starting density of 62%. The rise in routing demand was counted
       for global wires only.
     - serious
     - Placed cells are bounded at 70% of the row area, the starting
       utilization is the derivative's measured 69.5% held to half a point,
       the target density is 0.68 from the trials, and a trial fails on more
       global-route overflow than the base's.
     - check-floorplan utilization (67.7% of the rows) and check-targets
       (69.5%) on the derivative (run 33), each seen to fail on a lowered
       bound or target (runs 31 and 33); trials against the base's overflow,
       none left by the chosen floorplan (run 31)
   * - C2
     - At the base's 20 um pitch the smaller core gets 36 islands (1.0% of
       the cells), none in the current window's channel, with the farthest
       cell 43 um from a spare.
     - serious
     - Islands at 17 um, with the island count and the farthest distance
       reported at placement and at the final stage.
     - spare reach report (50 islands, 95% of the cell area within 12.0 um,
       farthest 25.6 um) and spare-stage-faults on the derivative (run 33)
   * - C3
     - 1.5 times a die height of 127.44 um is 442.5 width steps, which rounds
       up to 191.376 um and 24,388.96 um2, over the limit.
     - minor
     - The die is 190.944 x 127.44 um (24,334 um2, ratio 1.498).
     - die_area_um2 goal of the sign-off (24,334 of 24,388) and the
       floorplan check's outline item (run 33)
   * - C4
     - Each reference column is two 42 um banks and their halos, 87.4 um, so
       the band above the reference pair is 35.8 um, not 39 um, and it holds
       the base's worst setup paths.
     - minor
     - The plan gives 35.8 um above the reference pair and 39.1 um above the
       current pair.
     - the trials' worst paths against the base's (run 31) and the
       derivative's sign-off paths (run 33)
   * - C5
     - The lower row has only about 8.5 um to give: the reference channel can
       widen to about 28 um before the open-row store no longer fits, and the
       channels check holds every pair to one width. The channel also takes
       the west pins that come down over the reference pair.
     - minor
     - The reference channel has a width setting of its own, defaulting to
       the released width. It stays at 20 um, since no trial's global route
       put its overflow there. The open-row store would move to the
       north-east before the outline grows.
     - DEF checksums of releases 1.0 to 1.3 and the base (runs 33 and 34); the channels
       item, seen to fail on a setting of 24 um (run 31); the trials'
       congestion reports (run 31)
   * - D1
     - A reference mark that is paired late, or a mark ahead that passes a
       stripe, moves the reference stream on one cycle before the row count
       of the new stripe's parity is cleared. A block looked up in that
       cycle, 7 cycles after its fetch slot, reads the count of the stripe
       two before, and is blended with that stripe's rows instead of being
       an underrun. UNDERRUNS misses it.
     - serious
     - The reference window reads the count of a parity as 0 while
       stripe_start is high for it (release 1.5). Releases 1.0 to 1.4 keep
       the defect and are no longer handed over.
     - heights (late pairing at offsets -4 to 39 of block 13's fetch, block
       rows 0 and 4) and refskip (a mark ahead at the same offsets) on the
       derivative's copy, both failing without the mend; patch-faults-compact
       (runs 35 and 37)
   * - D2
     - A snapshot request carries the sequencer's BUSY, in which the
       snapshot's own stripe counts from its cur_tuser, so a skipped stripe's
       snapshot returns BUSY = 1 and IDLE = 0, and STATUS reads 0x102 on an
       idle block where 0x101 is due.
     - minor
     - The request carries the status of the earlier stripes, and the
       register side adds the snapshot's own stripe only when the snapshot
       reads ENABLE = 1 (release 1.5). Releases 1.0 to 1.4 keep the defect
       and are no longer handed over.
     - refskip's STATUS reads after a skipped and an enabled stripe on the
       derivative's copy, failing without the mend; patch-faults-compact
       (runs 35 and 37)
