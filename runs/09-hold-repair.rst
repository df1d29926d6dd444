Hold repair at its causes
=========================

Run 08's routed design held 9,052 hold buffers, about one cell in seven, against the
specification's estimate of 50,000 placed cells. This run finds where they sit, removes the two
causes that account for nearly all of them, and derives the hold margins from the flow's own
extraction against sign-off's.

The figures after the fix come from commit 77ac55b, which holds the RTL with stripe numbers and
main's layout changes of e325adb. The figures before it come from e325adb itself, the same RTL
and flow without the changes below, and the run 08 column from run 08's frozen design, rebuilt
from 58ba454. Each was built by ``make synth layout`` on 8 threads, and sign-off ran the slack
and electrical groups in both modes at every corner.

Counting the hold buffers
-------------------------

``make hold-buffers`` sorts every hold buffer of the routed database by the endpoint of the worst
FF hold path through it: an SI pin (scan hop), an SRAM input, a path from or to a port, or any
other register pin. On run 08's database it reported::

    stage 8_final, 63824 cells, 9052 hold buffers
    scan        6993
    sram        1488
    port         219
    register     352
    scan hops 14186, 9489 between flops on different clock nets

The stages inserted 7,881 of them at the tree, 1,301 at global routing and none at the ECO. The
7,263 and 337 of the earlier records were counted on run 05's placement.

Scan hops
---------

The chains were stitched by location after the first global placement, before the tree existed,
so two of every three hops joined flops on different leaf nets. Such a hop sees the skew between
the leaves and loses the common-path credit below their branch point. One of the worst at FF::

    137.45 ^ u_block_pipe.u_idct.ubuf_q[78]$_DFF_P_/CLK     (gate row 0, column 3)
    169.64 v u_block_pipe.u_idct.ubuf_q[758]$_DFF_P_/SI     clock-to-output 32.05
    155.12 ^ u_block_pipe.u_idct.ubuf_q[758]$_DFF_P_/CLK    (gate row 4, column 5)
     10.00   clock uncertainty,  -9.50 common path,  5.22 hold
      8.80   slack, with the repair's margin at 10

A flop's 32 ps clock-to-output covers the hold time and the uncertainty on one leaf, so the
chains are now stitched again once the tree stands (``flow/scan_restitch.tcl``). Each clock's
flops are taken in the order of a walk down its tree, nearest subtree first, and cut into the
same chains as before, one clock each and never ending on a synchronizer's first stage. On run
08's placement the hops across leaf nets fell from 9,489 to 1,097, and the tree stage's hold
buffers from 7,881 to 1,899 at the old margin. The scan wire grew from about 8,600 um to
12,000 um, against 360,000 um of signal wire.

SRAM inputs
-----------

Each SRAM leaf was a copy of the nearest register leaf, driven from the same net. It drives 25 fF
and its own wire, so the SRAM was clocked about 30 ps after the flops that write it, on top of
the 50 ps hold of the fakeram pins::

    124.71 ^ u_ref_window.wdata_q[4]$_DFFE_PP_/CLK
    155.57 ^ u_ref_window.wdata_q[4]$_DFFE_PP_/QN
    193.93 ^ hold4606/Y                 three hold buffers
    212.38 v u_ref_window.g_bank[2].u_sram.u_ram/wd_in[4]
    153.48 ^ u_ref_window.g_bank[2].u_sram.u_ram/clk    (sram_clock_leaf_10, 32.35)
     50.00   library hold time

Setup into and out of every SRAM had over 500 ps to spare at SS, so each SRAM leaf is now moved
up the tree one buffer at a time until the worst hold slack into its macro, at either corner,
reaches the hold margin. The leaves ended two or three buffers up, and on run 08's placement the
SRAM hold buffers of the tree stage fell from 1,405 to 78.

Hold margins
------------

``make hold-margin`` compares the flow's hold slack on its own extraction with sign-off's,
endpoint by endpoint, over the endpoints within 50 ps, and splits them by whether the path starts
at an input port. Sign-off reads less than the flow, a little on average and more at the tail.
The first pass is this RTL with the input-port allowance below left out (42bce1b).

================================ ======== ================= ========
Sign-off below the flow          Median   0.1% of endpoints Most
================================ ======== ================= ========
Registers, run 08, SS            0.66 ps  4.17 ps           4.86 ps
Registers, run 08, FF            0.44 ps  3.09 ps           4.04 ps
Registers, first pass, SS        0.84 ps  2.97 ps           3.34 ps
Registers, first pass, FF        0.48 ps  2.85 ps           4.12 ps
Registers, after, SS             0.85 ps  2.84 ps           3.78 ps
Registers, after, FF             0.49 ps  3.12 ps           4.08 ps
Input ports, run 08, FF          2.70 ps                    5.37 ps
Input ports, first pass, SS      0.70 ps                    10.18 ps
Input ports, first pass, FF      5.05 ps                    7.11 ps
Input ports, after, SS           0.24 ps                    10.21 ps
Input ports, after, FF           6.81 ps                    9.21 ps
================================ ======== ================= ========

Between registers the difference never passed 4.9 ps, so the routed ECO now repairs hold to
6 ps, with 1 ps in hand, and the tree and global-route stages aim at the same 6 ps (they were at
10 and 3). On run 08 the placement estimate read no more than 4.8 ps above sign-off on all but
0.1% of the endpoints within 20 ps, so few endpoints are left to the ECO, which repaired none in
this run. A run at 5 ps, before main's keep-out of M5 at the macro pin edges was merged, left 10
router violations at the pins of ``u_overlap_add.g_open[1]`` and did not reach extraction, so it
was not judged.

Input paths differ more, because their budgets count from one register's clock arrival, which
the two extractions read apart with no common clock path to cancel it. In the first pass,
``cur_tdata[2]`` ended at +0.9 ps at FF against +7.9 ps on the flow's extraction. Each hold
repair, and the ECO's check, now runs with the minimum input delays 5 ps below the budget, so
input paths are repaired to 11 ps, which covers the 10.2 ps seen. The constraints are read again
after each repair, so reports and sign-off see the budgets as written. The worst input path now
ends at +12.3 ps at FF (``reg_wdata[10]``).

Results
-------

================================= ============= ============= =============
Figure                            Run 08        Before        After
================================= ============= ============= =============
Hold buffers                      9,052         9,001         918
On scan-in hops                   6,993         6,953         90
On SRAM inputs                    1,488         1,573         99
On port paths                     219           251           429
Between other registers           352           224           300
Placed cells (no taps or fill)    63,824        63,877        55,719
Design area at the ECO (um2)      17,144        17,113        16,470
Scan hops across leaf nets        9,489         9,632         926
Hold slack, func and shift, SS    +12.8 ps      +8.8 ps     +21.4 ps
Hold slack, func and shift, FF    +7.9 ps       +4.0 ps     +6.9 ps
Setup slack, func, SS             +48.6 ps      +44.6 ps  +36.0 ps
Setup slack, shift, SS            +232.7 ps     +284.0 ps  +283.7 ps
================================= ============= ============= =============

Sign-off's verdict for the run after the fix::

    PASS  electrical   19 of 19 items passed, 382 s
    PASS  slack        36 of 36 items passed, 383 s
    figures: period_ns=1 setup_slack_ns=0.036009 hold_slack_ns=0.006853

Setup at SS fell from +44.6 ps to +36.0 ps on the same RTL. The worst path, from
``u_block_pipe.u_idct.row_part_phase_q[0]`` to ``weight_q[15]``, holds no hold buffer, and its
launch leaf is 45 ps later than its capture leaf (261 against 216 ps). The first pass, on the
flow before main's layout changes, ended at +48.2 ps, and the run after the input-port allowance
on that flow at +30.5 ps, so the figure moves with the repairs' different moves rather than with
a cause found here.

The port class is what remains, and it grew with the 11 ps that input paths are now repaired to.
Input budgets have a zero minimum from the mean clock arrival, and the registers that take
``ref_tdata`` and ``mv_data`` hang on leaves about 16 ps after the mean, so each bit needs two
or three buffers. Clocking those 88 registers one buffer earlier, on leaves of their own, cut the
port buffers from 330 to 247 in a trial, but raised the scan and register classes by more,
because the same registers then launch early into their neighbours (851 against 714 in all).
That change was taken back.

Checks
------

The scan shift through all eight chains passed on the routed netlist (2,021 to 2,022 flops on
each clk chain, 153 on cfg_clk). The floorplan check passed 11 of 11 on the placed DEF, whose
chains are still the placement stitch. On the final DEF the restitched chains passed too, and the
utilization item, which counts the fill there, does not apply.

Not run
-------

Only the slack and electrical groups of sign-off ran on this commit. The clocks and routing
groups passed on the run just before main's layout changes were merged (77cbd3e: 16 of 16 and
6 of 6), which had the same tree and SRAM leaves, and were not run again. Every slack through
the SRAMs rests on the kit's typical-only views and is an estimate.
