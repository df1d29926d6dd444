Hold buffers: what moves their count
====================================

Release 1.3's flow placed 930 hold buffers and the spare-cell base 1,228, 655 of them on register
paths against 293. A rerun of 1.3's flow at 4 threads had been noted at 1,207 (run 27). These
runs rebuilt both layouts at 8 and 4 threads in a separate clone of commit 3ed8a51, from one
synthesis of the grade's copy, counted the hold buffers by stage and cause, followed the paths
that take them, and tried a change of the flow.

Thread count
------------

The thread count does not move the count. At 8 and 4 threads every stage database of release
1.3, from ``1_floorplan.odb`` to ``8_final.odb``, is the same byte for byte, and the final DEF is
run 24's (``ea92887a...2b42``). The base at 4 threads gives run 27b's DEF (``713ac997...8c52``),
which was built at 8. The count of 1,207 was not reproduced, and the records do not say which
inputs or settings that rerun had.

By stage and cause
------------------

A buffer is counted in the first stage whose database holds it, and given the cause of the worst
fast-corner hold path through it on the final database (``flow/hold_buffers.tcl``). The routed
ECO placed none in either layout.

================= =========== ====== ====== ====== ======== =====
layout            stage       scan   SRAM   port   register total
================= =========== ====== ====== ====== ======== =====
1.3               clock tree  31     0      359    106      496
1.3               global rte  57     0      190    187      434
1.3               all         88     0      549    293      930
base              clock tree  40     0      307    382      729
base              global rte  70     0      156    273      499
base              all         110    0      463    655      1,228
================= =========== ====== ====== ====== ======== =====

Each hold repair was split by its endpoints' state just before it (hold at FF or SS, with the
input delays tightened as the flow does, against the 6 ps margin):

====== =========== ========================= ================== ================== ==============
layout stage       endpoints below margin    buffers at those   buffers at ends    of these on
                                                                that met           register paths
====== =========== ========================= ================== ================== ==============
1.3    clock tree  173                       416                80 (77 ends)       68
1.3    global rte  57                        104                330 (278 ends)     187
base   clock tree  276                       578                151 (145 ends)     139
base   global rte  18                        22                 477 (434 ends)     263
====== =========== ========================= ================== ================== ==============

410 of 1.3's 930 buffers and 628 of the base's 1,228 sit on endpoints that already met the
margin. At 1.3's global route stage no register endpoint missed, yet the repair put 187 buffers
on register paths::

    [INFO RSZ-0046] Found 57 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% |  -5.012 |  -5.012 | u_block_pipe.u_fdct_ref.tbuf_q\[566\]$_DFF_P_/SI
     final |     168 |     434 |            0 |    +0.2% |   6.175 |   0.000 | u_block_pipe.u_idct.row_op_m_q\[2\]\[10\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 434 hold buffers.

The padded endpoints had 6.0 to 23.1 ps of hold at FF before that repair (median 12.3 ps) and
26.2 ps after it. The band is dense: 4,250 endpoints lie between 12 and 15 ps and 5,985 between
15 and 20 ps, and the repair picks a few hundred of them. Repeating the global route stage's
repair on the same database with only the missed endpoints gave 60 buffers for 1.3 (434 with the
padding) and 21 for the base (499), with hold at FF at +6.2 ps in each.

Paths
-----

On 1.3's final database at FF, with the constraints' derates and before the common path credit:

========= ======= ========= ================ ======================== ========= ================
cause     buffers endpoints buffers a path   launch, capture, diff.   credit    least setup
                            (most)           ps                       (median)  through them
========= ======= ========= ================ ======================== ========= ================
port      549     139       5 (7)            133.5, 166.0, 32.5       0         +18.5 ps
register  293     215       1 to 2 (4)       130.5, 157.4, 30.5       9.0 ps    +27.3 ps
scan      88      87        1 (2)            130.2, 155.2, 25.6       16.5 ps   about +670 ps
========= ======= ========= ================ ======================== ========= ================

No register-path buffer sits between two flops on one leaf. For 234 of the 293, the two clock
paths share only the top 3 of 8 tree levels. The port-path buffers are real misses at the clock
tree stage (352 of 359), on inputs whose budgets count from the mean clock arrival with the 5 ps
extra of ``port_hold_extra``.

The base's extra register buffers lie on two groups, ``u_cur_window.read_data`` to ``u_out.next_q``
(124 endpoints, 248 buffers) and ``u_out`` to ``u_out`` (212). Their flops stand where 1.3 has them
(median within 0.5 um), each group behind a clock gate of its own. In 1.3 both gates hang on one
leaf and share 6 of 8 levels. In the base they part below the second level and share 2 of 7,
which took the common path credit from 18.1 to 5.2 ps, and these endpoints went from about +14 ps
to a median of -4.4 ps before repair. These are real misses.

Cause
-----

The count moves with the layout, for two reasons:

1. The router's hold repair, on the placement and global-routing estimates, also pads endpoints
   that meet the 6 ps margin, up to about 17 ps above it. The padded endpoints are picked from a
   band of about ten thousand, so a small change of the tree or placement moves the count by
   hundreds. The margin of 6 ps already covers the flow's extraction against sign-off (runs 08 and
   09), so the padding is a second allowance on top of it.
2. Register groups whose clock paths part high in the tree lose most of the common path credit of
   the 5% derates (13 ps on the base's two groups). Where the tree builder hangs two clock gates
   turns a hundred endpoints from met to missed.

Fix
---

The flow's three hold repairs (clock tree, global route and routed ECO stages) take the router's
option that keeps the repair to endpoints below the margin, where a layout's settings set
``hold_repair_misses_only`` (``PNR_HOLD_MISSES_ONLY`` in tools/tools.mk). The default is off,
which repeats releases 1.0 to 1.4 exactly: with the change and the setting off, 1.3's flow at 4
threads gave run 24's DEF. With the setting on:

============================================ ======================= =======================
figure                                       1.3 as released         1.3, setting on
============================================ ======================= =======================
hold buffers (scan, SRAM, port, register)    930 (88, 0, 549, 293)   487 (38, 0, 397, 52)
the same at 8 and at 4 threads               yes                     yes (``c62af605...f9ec``)
flow, setup at SS; hold at FF                +17.1; +6.3 ps          +13.7; +6.1 ps
sign-off slack check, setup at SS            +20.9 ps (run 24)       +15.8 ps
sign-off slack check, hold at SS, TT, FF     +18.7, +11.0, +6.0 ps   +18.6, +10.9, +5.9 ps
routed ECO                                   no repair               11 buffers on 11 ends
============================================ ======================= =======================

On the base the setting takes the count from 1,228 to 715 (42, 0, 323, 350), with +26.0 ps of
setup at SS and +5.8 ps of hold at FF in the slack check (run 27b: +23.2, +6.3). The second cause
is left there: a base built without the tree-evening step repeats 27a's 1,438 buffers and parts
the two clock gates in the same way, so the tree built on the base's placement parts them, not the
evening step. The compact derivative has the setting on (run 33). Releases 1.0 to 1.4 keep it
off and their DEFs.

Not checked
-----------

- Full sign-off of 1.3 or the base with the setting on: only the slack check was run.
- Why the tree builder parts the two clock gates on the base's placement, and a flow step that
  keeps groups that exchange data on a common branch.
- The cause of the 3.4 to 5.1 ps of setup that 1.3 lost with the setting on. Its worst path became
  the input capture ``ref_tdata[27]`` to ``u_ref_in.beat_data_q[27]``, which carries four hold
  buffers where 1.3 has three.
- The rule by which the router picks padded endpoints. The band of 6 to 23 ps is read from the
  counts.
