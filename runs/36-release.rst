Release run of release 1.5
==========================

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit f98823d, with an
empty HOME, on 8 threads a layout, alone on the machine. It ended with status 0 after 8,003 s.
All seven configurations passed the release bars, with the locked limits compared, nothing
open and each figure within the record:

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr-eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp-eco02: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all seven netlists, spare-stage-faults gave 4 of 4 cases as expected on
the base and on the derivative, and the tests of patched lines gave 24, 39, 82 and 8 faults with
1, 2, 2 and 0 listed survivors. The DEFs are those of runs 11 (``2981b019``), 12 (``6305079b``),
16 (``735d5679``), 24 (``ea92887a``), 27b (``713ac997``), 28 (``bfca3c4a``) and 35
(``980dacb7``), so releases 1.0 to 1.4 are unchanged. Commit f98823d is release 1.5.

A first attempt in a clone under the build cache was stopped after release 1.0, because the
locked limits lie beside the project's own folder and that clone could not compare them
(``not applicable: lock``). No separate record run was made: the derivative's rows come from run
35, and the other rows of ``runs/signoff.csv`` are unchanged since run 29.
