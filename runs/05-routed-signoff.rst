Routed groups of sign-off pass
==============================

This run is the layout flow as committed in 10d31ba, from synthesis to the merged GDS, with the ECO's
database filled. Every stage ran in one make call on 8 threads:

========================= ======= =========================================================
Stage                     Time    Result
========================= ======= =========================================================
Floorplan, scan, grid     4 s
Placement                 18 s    54,352 cells, 3.5% SLVT, setup +41.9 ps at SS
Clock tree and repair     37 s    7,263 hold buffers, tree skew 29.9 ps at SS
Global route and repair   15 s    no overflow, tightest gcell 93% in the reference channel
Detailed route            22 s    0 violations
ECO                       15 s    337 hold buffers, 0 violations
Fill, DEF and netlist     4 s     481,038 fill cells
GDS merge                 19 s    the four fakeram masters kept as empty cells
========================= ======= =========================================================

Sign-off ran the groups slack, electrical, clocks, routing and antenna (13 minutes)::

    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  clocks       16 of 16 items passed, 752 s
    figures: wire_length_um=3.5986e+05 period_ns=1 setup_slack_ns=0.042834 hold_slack_ns=0.0071

The antenna check is not applicable, because the technology LEF states no antenna rules.

Timing by stage
---------------

The flow's own figures are on estimated wires up to global routing and on its extraction after
that. Sign-off's are on its own extraction, and its TT corner is listed too.

================== ============ ============ ============ ============
Point              Setup SS     Hold SS      Setup FF     Hold FF
================== ============ ============ ============ ============
After the tree     +36.3        +19.8        +239.4       +10.0
After global route +28.6        +16.9        +243.1       +10.0
After detail route +31.9        +0.3         +256.7       -1.0
After the ECO      +31.9        +22.3        +256.7       +9.1
Sign-off           +42.8        +23.3        +265.9       +7.1
================== ============ ============ ============ ============

TNS is 0 everywhere but at FF hold after detailed routing (-1.0 ps). Sign-off's hold at TT is
+15.0 ps, and shift mode has the same hold figures and more setup slack. The clock latency is
234 ps, skew 32.8 ps, port skew 13.5 ps and the largest clock slew at TT 27.2 ps. Paths through
the fakerams rest on their typical-only views and are estimates.

What was not run
----------------

DRC and LVS on the merged GDS, the power, drop and grid checks and the function and logic groups
were not part of this run. On the same placement, the equivalence check of the placed netlist with
its port buffers ended EQUIVALENT, and the early sign-off of the placed DEF passed.
