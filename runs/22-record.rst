Four configurations from a clean checkout, before the feed buffers
==================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 30ee169, with an
empty HOME, on 8 threads a layout. It rebuilt and signed off release 1.0, ECO 01 (release 1.1),
speed grade 1200 (release 1.2) and the power-recovered grade, each followed by the own checks on
its netlist, and ended with status 2 after 168 minutes, because the power-recovered grade failed
its clocks check. Another layout and sign-off ran beside it for part of that time.

The DEFs, by SHA-256:

==================== ======================== =================================
configuration        DEF                      same as
==================== ======================== =================================
1.0                  ``2981b019...df8e``      run 11
1.1 (ECO 01)         ``6305079b...9745``      run 12
1.2 (grade)          ``735d5679...2b90e``     run 16
power-recovered      ``5a39e00d...369e``      run 21
==================== ======================== =================================

So the SRAM clock step with gated macro clocks (commits 2a80bae to 3db850a) leaves releases 1.0,
1.1 and 1.2 as they were. The verdicts::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       15 of 16 items passed, 927 s
    SIGNOFF FAIL tnr_g1200lp (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The rows of 1.0, 1.1 and 1.2 in ``runs/signoff.csv`` came out byte for byte as committed; the
power-recovered grade's rows of this failed run were not committed.

Own checks
----------

Every own check passed on the netlists of 1.0, 1.1 and 1.2. On the power-recovered grade's
netlist of run 21 every own check passed as well: check-floorplan, coef-path and
coef-path-tables, coef-path-netlist, xreset, scan-shift, check-targets, stripe-align, clones,
views-check (ports within 10 ps and insertion within 25 ps of that sign-off), mutant-lockstep,
mutant-proof, crossing-counts, read-capture and read-capture-faults. The view read-back that
failed in run 19 passes on this tree.
