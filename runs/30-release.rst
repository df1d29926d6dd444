Release run of release 1.4
==========================

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit a4d0681, with an
empty HOME, on 8 threads a layout. It ran beside the record run 29 (same code, commit 6bb5727 with
documents added) and ended with status 0 after 8,658 s. All six configurations passed the release
bars, with nothing open and each figure within the record:

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr-eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp-eco02: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every record check passed, every own check passed on all six netlists, and the tests of patched
lines gave the results of run 29 (24, 39 and 82 faults, with 1, 2 and 2 listed survivors). The
DEFs are those of runs 11, 12, 16, 24, 27b and 28. Commit a4d0681 is release 1.4.
