Speed grade 1200 trial
======================

This run synthesizes release 1.1's RTL (release 1.0's sources with ECO 01's patches) with the
grade's constraints, clk at 833 ps, and places it on release 1.0's floorplan, to read the paths
before any RTL change. It was made by ``make g1200-synth g1200-place`` from a working tree whose
grade files were then committed unchanged as 18d4088, on 8 threads.

Synthesis
---------

=================================== ========================== ==========================
Figure                              Release 1.1 at 1.0 GHz     Grade at 833 ps
=================================== ========================== ==========================
Cells                               51,855                     53,985
Registers                           14,309                     14,309
Cell and macro area                 14,553 um2                 14,748 um2
SLVT share                          3.8%                       10.3%
Setup estimate at SS                -73 ps (ideal clocks)      +4 ps
=================================== ========================== ==========================

Synthesis reported::

    Note: [FLOW-040] 53985 cells, 14309 of them registers, area 14747.5; the clock of 833 ps is
    met with 4 ps to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_block_pipe.u_idct.col_op_m_q[1][1] to
    u_block_pipe.u_idct.col_odd_sum_q[24]

The synthesis script is 1.0's, with its extra 10% late derate as placement margin. At 833 ps it
maps the same RTL with more SLVT (10.3% against 3.8%) and larger cells than at 1.0 ns, where it
stopped once 1.0 ns was met, and the 4% more cells come with that. Its latest path lies in the
inverse transform's column sums, the class that the plan named first. Release 1.1's column is its own synthesis with
1.0's constraints (``make eco01-synth``), whose cell count includes 10 macros and tie cells, as the
grade's does; sign-off counts 53,975 for the grade.

Floorplan and placement
-----------------------

The floorplan stage kept 1.0's frozen die of 213.84 x 142.56 um, the macro rows and the pins::

    floorplan: frozen die 213.84 x 142.56 um, core 209.52 x 138.24 um, starting utilization 55.0%

The starting utilization, with every flop counted as its scan twin, is 55.0% against 54.3% for
release 1.0 and the plan's estimate of about 56%. Placement with scan, repair and 5% OCV, and the
clock uncertainty, gave with ideal clocks::

    worst slack max 8.02
    tns max 0.00
    place: 56181 cells, LVT 51686, SLVT 4495 (8.0%)

The worst endpoints of the placed report (``4_place_timing.txt``) were:

=========================================================== ========= ============================
Endpoint                                                    Slack     Class in the plan
=========================================================== ========= ============================
u_block_pipe.u_fdct_cur.col_even_sum_q[25]                  +8.02 ps  transform sums
u_block_pipe.u_fdct_cur.col_odd_lo_q[24]                    +14.78 ps transform sums
u_block_pipe.u_idct.row_odd_sum_q[30]                       +15.18 ps transform sums
u_ref_in.rows_left_q[5]                                     +15.95 ps none (row count)
u_ref_in.ref_tready                                         +19.16 ps ready decisions
u_block_pipe.u_lane1.div_quo_q[11][1]                       +19.30 ps blend lanes, divider step
=========================================================== ========= ============================

Decision
--------

Placed timing at SS already meets the period, so it is well within the 5% of the period (42 ps)
that the plan allows before the whole flow. No class of path asked for an RTL change at this
stage: the transforms' widest sums, the lanes' stages and the ready decisions all met with
ideal clocks, and the clock gates' enables cannot be judged before the tree. The grade therefore
goes to the whole flow with release 1.1's RTL unchanged, and each class is judged on the routed
design and at sign-off (run 16). The floorplan is left as 1.0's, since neither the placed paths
nor a congestion map asked for a change.

The plan's figures for these classes were 1.0's slacks on a layout synthesized for 1.0 ns, less
167 ps. They overstate the loss, because synthesis and repair at 1.0 ns stop at 1.0 ns.

Not checked
-----------

The trial ran no sign-off check. Hold and the clock gates were not judged at placement.
