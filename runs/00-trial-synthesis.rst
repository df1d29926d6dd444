Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL at LANES = 2 (commit 97d992e, synthesis script as committed
there, LVT base with SLVT allowed, SS libraries, 10% extra late derate as placement margin) gave:

=================================== ==========================
Figure                              Value
=================================== ==========================
Cells                               52,257 (10 of them macros)
Registers                           14,261
Cell and macro area                 14,561 um2
SLVT share                          4.2%
Setup estimate at SS                -32 ps (under the extra 10% derate)
=================================== ==========================

Unit counts from trial synthesis of each unit alone: the block pipeline (two forward transforms,
two blend lanes, two noise tables, the inverse transform) has 35,240 cells, the control, window,
overlap-add and output units about 14,100, and the register file 1,366.

Lane count
----------

LANES sets the coefficients per cycle through each transform. The plan allows 2 or 4, chosen to
come nearest 50,000 placed cells. At 4, each transform needs a second row and column unit and the
lanes double, which adds about 30,000 cells to the block pipeline and gives about 85,000 in all.
At 2 the placed design has 54,352 cells (run 05), 9% over the estimate, so LANES stays 2. The
throughput is then 0.5 samples a cycle, 500 Msamples/s against the 352 that one instance needs,
and the testbench measures 500 stripe samples per 1,000 cycles on the workload run.

LANES = 4 is not supported by the RTL: the block pipeline and the sequencer are written for two
lanes only.

First placement
---------------

The first placement of this netlist (floorplan at 50% core utilization, scan flops swapped in,
eight chains stitched, 5% OCV and the clock uncertainty in) met the bar of -50 ps with room:

================================== ========
Figure                             Value
================================== ========
Cells after repair                 54,104
Setup WNS at SS, ideal clocks      +44.4 ps
TNS                                0
SLVT share                         2.3%
================================== ========

The worst endpoints were the sequencer's slot-base adder (u_sequencer.next_slot_base_q, fed by the
snapshot's ROWS), the inverse transform's weight and window products (u_idct.weight_q,
window_lo_q, col_even_sum_q), the forward transform's odd column sums (u_fdct_cur.col_odd_hi_q)
and blend lane 1's product stage (st13_phi_q), all within 15 ps of each other. No RTL change was
needed for the trial netlist.
