Power-recovered grade: gates fed by buffers of their own
========================================================

This run lays out the power-recovered grade with commit 85ecb5d (a climbing gate is fed by a
buffer of its own) by ``make g1200lp-handoff`` on 8 threads, and signs it off with
``signoff run signoff/tnr_g1200lp.toml --record``.

On the flow's extraction the layout met what run 21 missed:

================================================ ================================================
figure (flow's extraction)                       run 23
================================================ ================================================
setup at SS, hold at FF                          +17.1 ps, +6.3 ps
port registers against the mean clk arrival, SS  within 22.9 ps
hold buffers (scan, SRAM, port, other)           930 (88, 0, 549, 293)
clock network                                    1,064 buffers (12 feeds), 255 gates, 43,091 um
worst enable setup slack of a gate, SS           +339.6 ps
================================================ ================================================

The sign-off's parasitics check failed at every corner: the twelve feed nets had no or partial
parasitics. Each feed buffer and its net carried the same name (``sram_clock_feed_N``), which
the SRAM clock leaves of releases 1.0 to 1.2 never did (buffer ``sram_clock_leaf_N``, net
``sram_clock_N``). The run was stopped after the LVS check, which passed, and the feed nets are
now named ``sram_gate_clock_N`` (commit 8f03acc). Run 24 lays the copy out again.
