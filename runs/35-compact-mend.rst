Compact derivative: mended reference pairing and snapshot status
================================================================

This run lays out the compact derivative once more, from a copy of its own that mends two
defects of the RTL that releases 1.0 to 1.4 share, and signs it off as ``tnr_compact``. The
floorplan, settings and stage scripts are run 33e's. It was built in the working tree on 8
threads and signed off there with ``--record`` at commit 89b4036, and the layout was built again
from a clean checkout of commit 3431507, before the testbench patch, with ``make compact-signoff``,
which gave the same DEF (``980dacb7...``) and SIGNOFF PASS.

Defects
-------

A reference mark that is paired late, or a mark ahead that passes a stripe, moves the reference
stream to a new stripe. ``tnr_ref_in`` raises ``stripe_start`` one cycle later, and only then does
``tnr_ref_window`` clear the row count of the new stripe's parity. In the cycle between, the
sequencer read the count of the stripe two before, so a block whose lookup fell in that cycle
(7 cycles after its fetch slot, and again 32 cycles later for the next block) judged all its rows
present and was blended with the rows left in the slots. The window now reads the count of a
parity as 0 while ``stripe_start`` is high for it, which adds a mux to the count and no cycle to
any ready decision.

A snapshot request carried the sequencer's ``idle`` and ``busy``, in which the snapshot's own
stripe counts from its cur_tuser (``cur_active``, ``cur_pending`` and the sequencer's
``snap_pending_q``), so the snapshot of a skipped stripe returned BUSY. The request now carries
the status of the earlier stripes, and the register side sets BUSY and clears IDLE for the
snapshot's own stripe only when the ENABLE that the snapshot reads is 1. A snapshot with
ENABLE = 1 returns what it returned before.

Test
----

The derivative's testbench patch checks both defects in two of its twelve runs, as parts after
or before their own stripes (checks document, section Checks on the compact derivative):
refskip reads STATUS after skipped and enabled stripes and sweeps a mark ahead over offsets -4
to 39 of block 13's fetch, and heights sweeps a late pairing over the same offsets in block rows
0 and 4. On a copy with the testbench patch but without the two RTL patches, in the simulator
at 833 ps::

    ERROR at cycle 3940 (3286.370 ns): STATUS reads 00000102 after the snapshot of skipped stripe 0, expected 00000101 (SNAP_COUNT 1, BUSY 0, IDLE 1)
    ERROR at cycle 368244 (307115.913 ns): stripe 41 row 0 column 49: expected value 133 underrun 1 tuser 08 tlast 0, got value 137 underrun 1 tuser 08 tlast 0
    tnr_tb: UNDERRUNS reads 8773, the model gives 8775
    tnr_tb: refskip has 78 errors
    BENCH FAIL

    ERROR at cycle 346676 (289128.201 ns): stripe 30 row 0 column 48: expected value 09c underrun 1 tuser 1c tlast 0, got value 09d underrun 1 tuser 1c tlast 0
    tnr_tb: UNDERRUNS reads 22876, the model gives 22880
    tnr_tb: heights has 168 errors
    BENCH FAIL

Only the offsets 7 and 39 go wrong, in both block rows; the other ten runs pass there. With
the mend every run passes, in the simulator and in the sign-off's Verilator bench.

patch-faults-compact plants 8 faults in the mend's lines. Six were caught at once. The
snapshot's IDLE without its ENABLE term and the earlier stripes' status without the output
still leaving survived every run, so refskip gained two reads: STATUS after CTRL = 0 behind
the enabled stripe's snapshot (0x202, the fault gives 0x203), and a skipped stripe sent while
only the enabled stripe's output still leaves (0x302, the fault gives 0x301). All 8 are now
caught.

Layout and sign-off
-------------------

The patched copy synthesized to 54,155 cells (54,282 for ECO 02's copy), with the clock met by
the synthesis estimate with 20 ps to spare. The whole layout took 4 minutes. Global routing ended
with 2 tracks of overflow on 2 gcell edges (one on M2 and one on M4, tightest area at (80.9,
115.1) um, 99%), where 33e ended with none; detailed routing cleared them, with no router or DRC
violation. The routed ECO repaired one endpoint below the hold margin::

    eco: 0 marked nets, setup missed 0, hold missed 1
    eco: extracted: ff setup WNS 184.7 TNS 0.0, hold WNS 6.2 TNS 0.0

The sign-off, run with ``--record``, passed in both modes at every corner and rewrote the
derivative's rows of ``runs/signoff.csv``::

    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clean checkout of 3431507, signed off against 33e's rows, had found every figure within the
record (setup 30.2 against 31.9 ps, power 69.15 against 69.06 mW).

Sign-off figures at SS unless named, with ``make hold-buffers clock-report`` on the routed
database:

=========================================== ================== ==================
figure                                      33e                35
=========================================== ================== ==================
cells synthesized, logic, placed            54,282, 53,960,    54,155, 53,802,
                                            58,935             58,609
utilization of the core, of the rows        73.1%, 67.7%       72.9%, 67.5%
power at TT on the workload, mW             69.06              69.15
macro, sequential, clock, combinational     41.0, 14.7, 6.1,   41.0, 14.6, 6.3,
                                            7.2                7.2
leakage (inside the groups), mW             1.4                1.4
setup at SS, ps                             +31.9              +30.2
hold at SS, TT, FF, ps                      +21.3, +11.3, +5.9 +21.6, +11.4, +5.8
static IR drop, VDD and VSS                 1.78%, 1.43%       1.77%, 1.44%
SLVT share                                  9.5%               9.5%
port registers against the mean             8.0 ps             7.1 ps
clk skew                                    22.3 ps            25.0 ps
clock buffers, gates, wire                  954, 255,          1,142, 255,
                                            41,327 um          41,913 um
hold buffers                                487                333
on scan, SRAM, port and register paths      45, 0, 302, 140    23, 0, 278, 32
spare islands, cells with ties              50, 850            50, 850
farthest cell from an island; 95% within    25.6 um; 12.0 um   24.8 um; 11.9 um
global-route overflow, final                0                  2
wire                                        374,510 um         370,336 um
=========================================== ================== ==================

The worst setup path is in the current transform's column stage (``u_fdct_cur``
``col_op_q_q[7]`` to ``col_even_sum_q[19]``, +30.2 ps). The worst hold at FF is a scan hop inside
lane 0 (``coef_d_q[3][12]`` to ``coef_d_q[3][0]``, +5.8 ps). The hold-buffer count fell by 154,
most of them on register paths (140 to 32): the tree that the tree builder grew for this netlist
has 188 more buffers, and the register groups that run 32 found parted high in 33e's tree are not
among the worst hold endpoints here. The cause was not traced further.

Own checks
----------

``make compact-own-checks`` passed every own check on this run's netlist, layout, views and
sign-off, in the working tree and in the clean checkout, and patch-faults-compact caught 8 of 8
faults: check-floorplan (11 items, placed cells
10,405 um2, 67.5% of the rows), coef-path, coef-path-tables and coef-path-netlist (15 cycles),
xreset, scan-shift (eight chains), check-targets (69.5% at the start, SLVT 9.5%), stripe-align,
clones, views-check (ports within 8.4 ps of the sign-off), mutant-lockstep, mutant-proof,
crossing-counts (12 counts in range at 833 ps), read-capture, read-capture-faults (6 of 6 faults
caught) and spare-stage-faults (4 of 4 cases as expected).

Not checked here
----------------

The derivative was not laid out at another thread count. The global-route overflow was not
traced to its cells, because detailed routing cleared it and the trials of run 31 judged the
floorplan, not this netlist.
