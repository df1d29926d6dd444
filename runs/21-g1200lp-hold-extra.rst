Power-recovered grade: gates clear the hold margin by 15 ps
===========================================================

This run lays out the power-recovered grade with commit 3db850a (a gate climbs until hold into
its macro clears the margin by 15 ps more) by ``make g1200lp-handoff`` on 8 threads, and signs it
off with ``signoff run signoff/tnr_g1200lp.toml --record``. Run 22 built the same DEF
(``5a39e00d...369e``) from a clean checkout and failed in the same way.

================================================ ================================================
figure                                           run 21
================================================ ================================================
power at TT on the workload                      69.5 mW (macro 41.0, sequential 14.6, clock 6.7,
                                                 combinational 7.2; leakage 1.4 within them)
setup at SS                                      +8.8 ps
hold at SS and FF                                +19.3 ps, +6.0 ps
static IR drop, worst rail                       1.54%
clock slew at TT                                 27.1 ps
hold buffers (scan, SRAM, port, other)           1,162 (92, 3, 698, 369)
clock network                                    1,052 buffers, 255 gates, 43,005 um of wire
worst enable setup slack of a gate, SS           +339.6 ps
port registers against the mean clk arrival, SS  50.7 ps (limit 41.65), 95 of 210 over: **fail**
================================================ ================================================

Every other check passed (28 of the 29 that apply). The SRAM hold buffers fell from 102 to 3.

Why the port registers were late
--------------------------------

The clock path of the latest port register, u_ref_in.beat_data_q[14], runs through
clknet_2_0__f_clk and clknet_3_1_0_clk, two and three levels below the root. Six SRAM clock gates
had climbed onto those two nets. A gate stands beside its macro, so each such net now carried
wire from the middle of the tree to the macro rows: 228 um on clknet_2_0__f_clk and 61 um on
clknet_3_1_0_clk. That load made every branch below those nets late, and the input ports'
registers of the reference stream lie below them (read off the final database and the flow's
extraction). The late registers also cost hold on the ports' paths, where a ref_tdata input
carried seven hold buffers.

So a gate that leaves its leaf is now fed by a buffer of its own (commit 85ecb5d): the feed
takes the parent buffer's place on the net above, and carries the wire to the macro alone; later
climbs move the feed. The trial with feeds had its port registers within 22.9 ps of the mean on
the flow's extraction (61.9 ps in run 20's layout by the same measure, against 54.6 ps at
sign-off) and 930 hold buffers, none on SRAM inputs.
