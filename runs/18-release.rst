Release 1.2
===========

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 6e54ac0, the
release commit of 1.2, with an empty HOME. It rebuilt and signed off release 1.0, ECO 01 (release
1.1) and speed grade 1200 (release 1.2) at the release bars, each followed by the own checks on
its netlist, and ended with status 0 after 103 minutes. The clone's tree was unchanged at the end.

The DEFs equal those of run 17 by SHA-256: ``2981b019...df8e`` for 1.0 (run 11),
``6305079b...9745`` for 1.1 (run 12) and ``735d5679...2b90e`` for the grade (run 16).

The sign-off's verdicts::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr-eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 410 s
    PASS  slack        36 of 36 items passed, 457 s
    PASS  frozen       4 of 4 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tnr_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in all three, so every figure lies within the record of run 17, and
nothing was pending. Every own check passed on all three netlists, with the results of run 17,
and the log holds no FAIL line.

Not checked
-----------

Nothing was left out. The figures through the SRAMs rest on their typical-only views.
