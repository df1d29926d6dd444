Speed grade 1200 through sign-off
=================================

This run takes the trial's netlist (run 15, release 1.1's RTL with the grade's constraints)
through the whole flow on release 1.0's floorplan, and signs the routed design off with the
grade's configuration (``signoff/tnr_g1200.toml``, no ``--record``). It was built by
``make g1200-handoff`` on 8 threads from the files of commit 18d4088, and the layout stages took
about five minutes. The grade's DEF has the SHA-256 ``735d5679...2b90e``.

The sign-off's verdict::

    PASS  equiv        6 of 6 items passed, 377 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  frozen       4 of 4 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 1139 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tnr_g1200: run once with --record, and commit it
    SIGNOFF FAIL tnr_g1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed, in both modes at every corner. The record had no row yet, and
the record run gives it (run 17).

Timing
------

========================================== ============ ============================================
Figure (sign-off)                          Value        Path
========================================== ============ ============================================
setup at SS, func                          +14.7 ps     mv_data[11] to u_mv_in.mv_ready
setup at SS, func, between registers       +25.1 ps     u_idct.row_op_a_q[2] to row_even_sum_q[26]
setup at SS, shift                         +247.0 ps    u_regs status crossing into underruns_q
hold at SS                                 +20.7 ps     scan hop into u_fdct_cur.col_part_col_q[2]
hold at FF                                 +6.0 ps      scan hop into u_idct.row_op_m_q[3][16]
clock slew at TT                           27.4 ps      limit 60 ps
port register skew at SS, clk              11.0 ps      limit 41.7 ps (5% of the period)
========================================== ============ ============================================

The worst setup slack at SS of each class that the plan names:

================================= ========= ===================================================
Class                             Slack     Worst path
================================= ========= ===================================================
ready decisions                   +14.7 ps  mv_data[11] to mv_ready (ref_tuser[1] to ref_tready +43.2)
inverse transform sums            +25.1 ps  row_op_a_q[2] to row_even_sum_q[26]
forward transform sums            +31.3 ps  u_fdct_cur.row_op_m_q[2][0] to row_odd_lo_q[17]
blend lanes                       +31.6 ps  u_fdct_cur.coef_q[1][0] to u_lane1.st1_mag_q[15]
other input ports                 +32.9 ps  ref_tvalid to u_ref_in.beat_data_q[4]
clock-gate enables                +184.9 ps u_clk_reset.sync_stage2_q to u_fdct_cur.u_gate
================================= ========= ===================================================

Every class meets, so the grade keeps release 1.1's RTL. The ready decisions are the worst
class, as the plan expected (finding G1). Their compare stays after the input with no register
before it, and the grade needs no decode table. The clock gates keep their combinational
enables, whose worst path starts at the synchronized reset and has 185 ps to spare, so no enable
is registered (finding G4).

The coefficient path's slack table on the flow's extraction (``coef_path_slack.txt``):

===== ===================================== ========
Stage Registers                             Slack
===== ===================================== ========
0     coef_q                                +141.5
1     st1 (difference and magnitude)        +27.5
2     st2 (partial squares, noise products) +44.7
3     st3 (square, noise level)             +72.9
4     st4 (divisor)                         +39.4
5     st5 (three times the divisor)         +106.7
6-10  divider steps                         +34.4 to +61.6
11    last divider step                     +47.1
12    st12 (G rounded and saturated)        +199.4
13    st13 (G D half products)              +46.9
14    st14 (full product)                   +92.5
15    st15 (blend)                          +108.8
===== ===================================== ========

The path stays at 15 cycles, with the three spare cycles unused (finding G3).

Hold repair and setup
---------------------

The routed database holds 920 hold buffers (``make hold-buffers``), about as many as release 1.0's
918, by the class of the endpoint that each serves: 104 on scan hops, 22 on SRAM inputs, 394 on
input-port paths and 400 between other registers.

Release 1.0 lost setup at SS from +48.6 to +36.0 ps with run 09's hold repair, and no cause was
found then. For the grade the same netlist was also laid out with every hold repair switched off
(``grades/1200/experiments/no_hold_repair.tcl``, through detailed routing), and the setup
slack of every endpoint within 100 ps was read on both routed databases with
``grades/1200/experiments/setup_paths.tcl``, which also counts the hold buffers on each path:

======================================================== =========== ============== =========
Endpoint (worst of the repaired layout first)            Repaired    No hold repair Hold bufs
======================================================== =========== ============== =========
u_mv_in.mv_ready from mv_data[11]                        +12.2 ps    +28.2 ps       1
u_idct.row_even_sum_q[26]                                +16.4 ps    +33.3 ps       0
u_idct.row_a_dif_q[16]                                   +17.1 ps    +24.9 ps       0
u_idct.row_odd_sum_q[26]                                 +20.8 ps    +14.4 ps       0
u_lane1.st1_mag_q[15]                                    +27.5 ps    +70.3 ps       2
whole block                                              +12.2 ps    +14.4 ps
======================================================== =========== ============== =========

Of the 817 endpoints within 100 ps in both, the 813 without a hold buffer on their worst path
moved by up to about 17 ps either way, with a median gain of 6.7 ps in the repaired layout. The
four with a hold buffer lost a median of 27 ps. So the hold repair costs setup in two ways. A
hold buffer that lands on a shared segment of a setup-critical path adds its delay directly,
which made the worst path of the grade (the input-port buffer of mv_data[11], repaired to its
11 ps target). Everywhere else the repair's sizing and legalization moves shift the other paths
by up to about 17 ps in either direction, which is the size of 1.0's fall from +48.6 to +36.0 ps,
whose worst path held no hold buffer. The second effect is not systematic, so no flow change
follows from it, and the first is within the grade's margin.

Power, drop and floorplan
-------------------------

=================================== ================= =================
Figure                              Release 1.0       Grade
=================================== ================= =================
power at TT on the workload         81.9 mW           99.2 mW
of it, the macros                   not kept          70.1 mW
IR drop VDD and VSS                 1.59% and 1.60%   1.91% and 1.92%
starting utilization                54.3%             55.0%
cell and macro area at the end      16,470 um2        16,733 um2 (57.8% of the core)
cells (sign-off's count)            51,826            53,975 synthesized
=================================== ================= =================

The worst drop lies at the odd noise table, as in 1.0. Global routing ended with one track of
overflow on one gcell edge, at (47.3, 124.3) um, which detailed routing cleared with no
violation left, as in 1.0. Neither the congestion map nor the placed paths asked for a
floorplan change, so the grade keeps 1.0's floorplan.

Not checked
-------------

The run without hold repair stopped after detailed routing and was not signed off. Every slack
through the SRAMs rests on their typical-only views and is an estimate, and so are the power and
drop figures. The DRC deck ran on 66 of the 330 windows and left 51,883 markers in 14 stock rules
unjudged.
