Three releases from a clean checkout
====================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9e70529, with an
empty HOME. It rebuilt and signed off release 1.0 (``signoff/tnr.toml``), then ECO 01 on 1.0's
routed database (``signoff/tnr_eco01.toml``), then speed grade 1200 from its copy through its own
layout (``signoff/tnr_g1200.toml``), each followed by the own checks on its netlist. The command
ended with status 0 after 112 minutes.

The three DEFs equal those of the runs before, by SHA-256:

============ ======================== ======================
release      DEF                      same as
============ ======================== ======================
1.0          ``2981b019...df8e``      run 11
1.1 (ECO 01) ``6305079b...9745``      run 12
1.2 (grade)  ``735d5679...2b90e``     run 16
============ ======================== ======================

``runs/signoff.csv`` was written again for all three configurations. The rows of 1.0 and 1.1
came out byte for byte as committed, and the grade's 20 rows were added. The grade's figures are
those of run 16 (setup +14.7 ps at SS, hold +6.0 ps at FF, 99.2 mW).

The sign-off's verdicts::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 568 s
    PASS  slack        36 of 36 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  frozen       4 of 4 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1604 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record was not applicable in any of them, because the run wrote the figures it would compare.

Own checks
----------

Every own check passed on all three netlists, and the log holds no FAIL line. The new checks of
this release ran on each: ``crossing-counts`` on 1.0 and 1.1 at 1.0 ns and on the grade at
833 ps (12 counts within their ranges each), and ``coef-path-tables`` on 1.1 and the grade
(15 cycles with the tables apart). On the grade:

=================== ===========================================================
check               result
=================== ===========================================================
check-floorplan     11 passed, 57.8% of the core on the final DEF
coef-path           15 cycles against 18, and 15 with the tables apart
coef-path-netlist   15 cycles at the ports of the routed netlist
xreset              780 clk and 125 cfg_clk samples, no unknown output
scan-shift          eight chains, all 14,309 scan flops
check-targets       starting utilization 55.0%, SLVT 9.0%
stripe-align        passes at 833 ps
clones              no new register name
views-check         passes, ports within 10 ps and insertion within 25 ps
mutant-lockstep     48 of 48 runs at 833 ps, no output differing
mutant-proof        proved
crossing-counts     12 counts within their range at 833 ps
=================== ===========================================================

Not checked
-----------

Nothing was left out. The figures through the SRAMs rest on their typical-only views, as in the
runs before.
