Spare-cell base: placement, clock tree and sign-off
====================================================

This run lays out the power-recovered grade (release 1.3) anew with spare islands and signs off
the result as ``tnr_g1200lp-spare``. It was built in the working tree, on 8 threads a layout,
from the grade's synthesized netlist (54,019 cells), with ``grades/1200lp-spare/settings.tcl``
read over the grade's settings. It was laid out twice: first with the grade's clock tree steps
(27a), then with the register tree evened out after the SRAM clock step (27b, the base of release
1.4). Each was signed off in full.

Islands
-------

The placement stage put 56 islands on a 20 um grid of 10 by 7 points, 14 points lying in macro
keep-outs even after a move of up to 5 um, right after the first global placement::

    spares: 56 islands of 16 cells and a tie cell on a grid of 10 by 7, 14 points in macro keep-outs
    spares: 952 spare cells listed in build/spare/layout/spares_4_place.txt

A first pitch of 22 um gave 32 islands (544 cells), and 20 um with the points spread evenly over
the core gave 43 (731 cells, at 20.9 by 23.0 um). The grid now keeps the pitch itself and centres
itself on the core, which gives 56 islands:

============== ======== ===============================================
kind           cells    master
============== ======== ===============================================
inverter       112      INVx1, INVx2
NAND2, NOR2    112 each NAND2x1, NOR2x1
AOI21, OAI21   56 each  AOI21x1, OAI21x1
AOI22          56       AOI22x1
XOR2, XNOR2    56 each  XOR2x1, XNOR2x1
AND2, OR2      56 each  AND2x2, OR2x2
buffer         56       BUFx8
scan flop      112      SDFHx1
tie cell       56       TIELOx1
============== ======== ===============================================

That is 896 spare cells and 56 tie cells, 1.6% of the 59,418 placed cells. Half of the
standard-cell area has an island within 8 um, 95% within 13 um, and all of it within 34 um (at
the west edge beside the SRAM columns). Every later stage found its spare list equal to the
placement stage's (``spares: 952 spare cells unchanged after 5_cts`` and so on to ``8_final``).

The first full layout stopped in the clock tree stage: the scan restitch took every scan flop's SI
off its net, the spare flops' too, and the tie net's dont_touch stopped it::

    [ERROR ODB-0372] Attempt to disconnect iterm spare_0_sdfh_0/SI of dont_touch net spare_0_low

The restitch now passes over the spare flops by name, as its count of scan flops does.

Clock tree
----------

The review point from release 1.3 was read on both grades' layouts (``cts.log``, the sinks of
``4_place.odb`` and the leaves of ``5_cts.odb``, in copies) with the tree builder run alone on
each:

- The tree builder's settings and limits are the same in both (``-max_skew 50``, a slew aim of
  32.6 ps, at most 24 pins a buffer). Run alone on each database it repeats each log exactly:
  1,218 buffers, 1,098 leaves and 9 levels in 1.2, 1,042, 959 and 8 in 1.3. Swapping only the 155
  cfg_clk sink positions between the databases swaps the result (17 buffers on 3 levels against
  10 on 2). The fewer, larger buffers of 1.3 follow the sinks' placement, mostly at the ungated
  root (255 leaves of 11 sinks against 158 of 17). Straight after the build the port registers
  lie within 8.4 ps (1.2) and 8.8 ps (1.3) of the mean.
- The late port registers come from the flow's SRAM clock step. In 1.3 each of the twelve climbing
  SRAM clock gates is fed by a BUFx12f, and the feeds end on shared nets high in the west half
  of the tree: three on ``clknet_1_0_0_clk`` above all 210 clk port registers and four on
  ``clknet_2_0__f_clk`` above 195 of them. Nothing evened the tree out afterwards, so the port
  registers moved from +4.4 ps about the mean after the build to +12.9 ps after routing.
- The input-port hold buffers rose with that shift (394 to 549), not with the spread among the
  port registers, which grew only from 4.9 to 6.4 ps (standard deviation). ref_tdata took 321
  buffers on 60 capture registers, against 181 in 1.2, while those registers moved from +3.6 to
  +17.9 ps about the mean at SS. The input budget counts from the mean arrival, so each
  picosecond of lateness needs a picosecond more path delay.

The cause is in the flow, so the base fixes it: after the SRAM clock step, where a layout's
settings ask for it, the router's own command evens out the register tree by skew alone
(``PNR_TREE_EVEN`` in tools/tools.mk). Releases 1.0 to 1.3 leave the step off. In the base it
changed 918 clock cells and connections in two rounds::

    cts: SRAM clocks: ss setup WNS -15.1 TNS -64.5, hold WNS -29.7 TNS -1217.0
    [INFO CTS-0904] Round 1 kept: skew of clk 107.6 ps, ... hold slack -27.4 ps
    [INFO CTS-0904] Round 2 kept: skew of clk 106.5 ps, ... hold slack -27.2 ps
    cts: tree evened: ss setup WNS -1.1 TNS -1.7, hold WNS -20.8 TNS -314.0

The router's skew figure counts the SRAM clock gates, which are early on purpose.

Results
-------

Sign-off figures at SS unless named, with ``make hold-buffers clock-report`` on each routed
database. Release 1.3's figures are run 25's.

=========================================== ============== ============== ==============
figure                                      release 1.3    27a            27b, the base
=========================================== ============== ============== ==============
verdict                                     SIGNOFF PASS   PASS, but the  SIGNOFF PASS
                                                           record row
power at TT on the workload, mW             69.7           69.47          69.07
macro, sequential, clock, combinational     41.0, 14.7,    41.0, 14.6,    41.0, 14.7,
                                            6.8, 7.2       6.6, 7.2       6.2, 7.2
leakage (inside the groups), mW             1.4            1.4            1.4
setup at SS, ps                             +20.9          +24.5          +23.2
hold at SS, TT, FF, ps                      +18.7, +11.0,  +23.9, +13.0,  +21.1, +11.2,
                                            +6.0           +8.0           +6.3
static IR drop, VDD and VSS                 1.53%, 1.54%   1.52%, 1.54%   1.52%, 1.54%
port registers against the mean             21.4 ps        16.5 ps        9.5 ps
clk skew; clock slew at TT                  38.2; 27.1 ps  31.2; 26.7 ps  27.2; 25.7 ps
clk insertion, mean; cfg_clk                238; 93 ps     230; 102 ps    228; 102 ps
hold buffers                                930            1,438          1,228
on scan, SRAM, port and register paths      88, 0, 549,    169, 4, 576,   110, 0, 463,
                                            293            689            655
clock buffers, gates, wire                  1,064, 255,    1,050, 255,    1,050, 255,
                                            43,091 um      44,261 um      43,631 um
cells placed                                58,093         59,633         59,418
utilization of the core, sign-off           57.7%          58.3%          58.2%
=========================================== ============== ============== ==============

27a's record check failed only because ``runs/signoff.csv`` had no row for the base yet; 27b was
signed off with ``--record``, which wrote the base's rows. Evening the tree brought the port
registers to 9.5 ps about the mean (1.2: 11.0) and the input-port hold buffers to 463, between
1.2's 394 and 1.3's 549. The hold buffers on register paths are twice 1.3's, and the total is
higher. The study's reruns of 1.3's own flow at 4 threads gave 1,207 hold buffers against the
930 of its 8-thread build, so this count moves a great deal with small changes; it is not read as
the spares' cost. The spares' own cost at TT is within the power's noise between the two layouts
(their outputs are constant).

Worst paths
-----------

In release 1.3 the worst setup path was inside the reference transform (``u_fdct_ref``
``row_op_p_q[0]`` to ``row_even_sum_q[21]``, +20.9 ps). In the base the transform's paths have
more margin and the worst is the reference input's capture, ``ref_tvalid`` to
``u_ref_in.beat_data_q[34]`` (+23.2 ps), which the earlier port registers bring closer: their
input budget counts from a mean arrival that is now 10 ps earlier. 27a's worst path was again in
a transform (``u_fdct_cur`` ``col_op_m_q[3][0]`` to ``col_odd_lo_q[23]``, +24.5 ps). The worst
hold at FF is a scan hop in the inverse transform (``u_idct`` ``row_op_q_q[3]`` to
``row_op_p_q[2]``, +6.3 ps, both modes).

Not checked here
----------------

The base's own checks, with spare-stage-faults, are in the checks document (section Checks on
the spare-cell base). The tree-evening step was not tried on releases 1.0 to 1.3, whose layouts
keep their DEFs.
