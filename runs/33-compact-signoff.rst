Compact derivative: sign-off
============================

These runs lay out the compact derivative with the floorplan of run 31 (31g) and the hold repair
of run 32, and sign it off as ``tnr_compact``. Each was built in the working tree on 8 threads
from ECO 02's synthesized netlist. 33a failed the IR drop check, three trials at global route
(33b to 33d) looked for another way to free M6, and 33e, with the M6 straps offset over the noise
tables, is the derivative of release 1.5.

33a: the drop over the noise tables
-----------------------------------

33a passed every check but one::

    FAIL  ir           0 of 2 items passed, 1394 s
    SIGNOFF FAIL tnr_compact (not signed off): 28 passed; failed: ir

The drop was 6.93% on VDD and 7.28% on VSS, against 0.85% and 0.95% on the first layout of run
31 (31a). The worst instances were the two noise tables (0.651 V on VDD); the worst standard cell
was at 0.6926 V, a drop of 1.1%. The tables are 6 um tall at y = 103.68 um and take their supply
from the core's M6 straps over them through their own M5 straps. At a pitch of 8.64 um and the
released offset of half a pitch, the M6 pairs stood at y = 101.52 and 110.16 um, so none crossed
the tables. The rest of 33a's figures were within the limits: setup +30.5 ps at SS, hold +21.4
and +5.4 ps, 69.10 mW, 449 hold buffers, skew 23.7 ps, port registers within 7.2 ps of the mean.

Trials for M6
-------------

Three trials kept the tables and hold repair of 33a and went only to global route:

===== ============================================ ========= ======== ===== ============================
trial M6 straps                                    overflow  global   usage tightest area, um
                                                             route
===== ============================================ ========= ======== ===== ============================
33b   released, 0.288 um at 4.32 um                3, 3      +18.1    23.6% (148.2, 58.1), 95%
33c   0.160 um at 4.32 um                          1, 1      +20.7    23.4% (148.2, 58.1), 94%
33d   33c with a target density of 0.65            2, 2      stopped  22.8% (158.5, 69.5), 98%
33e   0.288 um at 8.64 um, offset 6.48 um          5, 0      +21.3    23.3% (148.2, 58.1), 98%
===== ============================================ ========= ======== ===== ============================

Each M6 pair at the released pitch leaves the transposition buffer's region short of M6 tracks,
and narrower straps did not free enough. 33e keeps 31g's pitch of 8.64 um with the offset set so
that a pair stands at y = 103.68 and 104.06 um, over both tables, and its global route ends
without overflow, as the base's does. The setting is ``m6_offset`` (half a pitch by default, so
released grids are unchanged).

33e: sign-off
-------------

33e was signed off with ``--record``, which wrote the derivative's 20 rows of
``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 1395 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures at SS unless named, with ``make hold-buffers clock-report`` on the routed
database. The base's are run 27b's.

=========================================== ================== ==================
figure                                      base (27b)         33e
=========================================== ================== ==================
die area                                    30,485 um2         24,334 um2
utilization of the core at start, placed    55.1%, 58.2%       69.5%, 73.1%
placed cells against the rows               n/a                10,434 of 15,416
                                                               um2 (67.7%)
power at TT on the workload, mW             69.07              69.06
macro, sequential, clock, combinational     41.0, 14.7, 6.2,   41.0, 14.7, 6.1,
                                            7.2                7.2
leakage (inside the groups), mW             1.4                1.4
setup at SS, ps                             +23.2              +31.9
hold at SS, TT, FF, ps                      +21.1, +11.2, +6.3 +21.3, +11.3, +5.9
static IR drop, VDD and VSS                 1.52%, 1.54%       1.78%, 1.43%
SLVT share                                  9.2%               9.5%
port registers against the mean             9.5 ps             8.0 ps
clk skew                                    27.2 ps            22.3 ps
clock buffers, gates, wire                  1,050, 255,        954, 255,
                                            43,631 um          41,327 um
hold buffers                                1,228              487
on scan, SRAM, port and register paths      110, 0, 463, 655   45, 0, 302, 140
cells synthesized, placed                   54,019, 59,418     54,282, 58,935
spare islands, cells with ties              56, 952            50, 850
farthest cell from an island                30.5 um            25.6 um
global-route overflow, last round, final    1, 0               5, 0
wire                                        n/a                374,510 um
=========================================== ================== ==================

The worst setup path is in lane 1's divider (``u_lane1.div_rem_q[10][1]`` to
``div_quo_q[11][1]``, +31.9 ps), then the current transform's column stage (``u_fdct_cur``
``col_op_a_q[4]`` to ``col_even_sum_q[25]``, +34.8 ps) and lane 0's divider (+35.0 ps). The base's
worst, the reference input's capture from ref_tvalid (+23.2 ps), is not among the derivative's
five worst setup endpoints; the reference input's first is its ready register, tenth. The worst hold at FF is
inside lane 1 (``coef_d_q[7][7]`` to ``coef_d_q[8][4]``, +5.9 ps), then inside the inverse
transform and on ``u_cur_window.read_data[7]`` to ``u_out.next_q[7]`` (+6.1 ps each), one of the two
register groups of run 32 that the tree parts high. The routed ECO repaired one endpoint below the
margin with 9 hold buffers::

    eco: 0 marked nets, setup missed 0, hold missed 1
    eco: extracted: ff setup WNS 179.9 TNS 0.0, hold WNS 6.2 TNS 0.0

Release 1.0's layout was rebuilt twice from the changed stage scripts, with its DEF
(``2981b019...df8e``) unchanged each time.

Own checks
----------

``make compact-own-checks`` ran every own check of the spare-cell base on 33e's netlist, layout,
views and sign-off (checks document, section Checks on the compact derivative). The checks that
read the layout all passed: check-floorplan (11 items, placed cells 10,434 um2, 67.7% of the
rows), coef-path and coef-path-netlist (15 cycles), xreset, scan-shift (eight chains, 156 flops on
chain 7 with LOCK), check-targets (69.5% at the start, SLVT 9.5%), stripe-align, clones (100 spare
flops left out) and views-check, whose ports agree with the sign-off within 5.8 ps::

    SS      input_hold                  29.5  mv_data[13]                   35.3  mv_data[13]                  5.8  ok
    views-check: PASS, ports within 10 ps and insertion within 25 ps

spare-stage-faults on 33e's placed database gave 4 of 4 cases as expected, and the checks of the
copy passed too: mutant-lockstep (48 of 48 runs, no output differing), mutant-proof (proved by
k-induction), crossing-counts (12 counts in range at 833 ps), read-capture (12 of 12 runs) and
read-capture-faults (6 of 6 faults caught).

With the starting-utilization target set to 68.5%, check-targets failed as it should::

    FAIL starting_utilization: 69.5% of a 186.62 x 123.12 um core (die 190.94 x 127.44 um), sized at 54%,
      target 68.5%, frozen die, more than half a point from 68.5%

The spare prefix was also checked on 33e's routed layout: ``tests/spare_cells/plant.tcl`` with
``SPARE_FLOP=spare_0_sdfh_0`` clocked the flop from ``clknet_leaf_47_clk``, which failed clones and
check-floorplan, and spliced it into chain 0, which failed check-floorplan and scan-shift
(``trace: error, chain 0 after 343 flops reaches spare flop spare_0_sdfh_0``), while the good copy
passed all three.

Not checked here
----------------

The derivative was not laid out at another thread count. The hold-buffer count is 487 at 8
threads, and run 32 showed that the flow gives the same databases at 4 and 8 threads on release
1.3 and the base.
