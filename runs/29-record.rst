Six configurations from a clean checkout
========================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6bb5727, with an
empty HOME, on 8 threads a layout. It rebuilt and signed off release 1.0, ECO 01 (release 1.1),
speed grade 1200 (release 1.2), the power-recovered grade (release 1.3), and release 1.4's
spare-cell base and ECO 02, each followed by its own checks, and the tests of patched lines for
releases 1.1, 1.3 and 1.4. It ended with status 0 after 8,327 s (139 minutes). The release run of
the next commits (run 30) ran beside it for most of that time, so the time is not a figure of
the flow alone.

The DEFs, by SHA-256:

==================== ======================== =================================
configuration        DEF                      same as
==================== ======================== =================================
1.0                  ``2981b019...df8e``      run 11
1.1 (ECO 01)         ``6305079b...9745``      run 12
1.2 (grade)          ``735d5679...2b90e``     run 16
1.3 power-recovered  ``ea92887a...2b42``      run 24
1.4 base             ``713ac997...8c52``      run 27b
1.4 ECO 02           ``bfca3c4a...f6``        run 28
==================== ======================== =================================

The verdicts::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200lp-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200lp-eco02: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on all six netlists, spare-stage-faults on the base included. The tests of
patched lines::

    patch-faults: 23 caught, 0 proved power-only, 1 listed survivors and 0 failed of 24 faults in 7 s
    patch-faults: 14 caught, 23 proved power-only, 2 listed survivors and 0 failed of 39 faults in 83 s
    patch-faults: 56 caught, 24 proved power-only, 2 listed survivors and 0 failed of 82 faults in 83 s

The rows of ``runs/signoff.csv`` came out byte for byte as committed, so the rows of the base and
of ECO 02 that runs 27b and 28 wrote in the working tree are those of a clean checkout too. The
figures of release 1.4 are therefore run 27b's and run 28's, repeated by this run.
