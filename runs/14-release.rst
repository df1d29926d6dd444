Release 1.1
===========

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8c3a48a, the
release commit of Causeway-TNR 1.1 (tag ``v1.1``), with an empty HOME. It rebuilt release 1.0 and
ECO 01 as run 13 did, and signed both off at the release bars. Both DEFs have the SHA-256 of run
13 (``2981b019...df8e`` for 1.0, ``6305079b...9745`` for the ECO), so every layout figure of runs
11 and 12 stands. The command ended with status 0 after 65 minutes.

The sign-off's verdicts at the release bars::

    PASS  slack        36 of 36 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 348 s
    PASS  frozen       5 of 5 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tnr-eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared each configuration's figures with its rows of ``runs/signoff.csv``
(run 13) and found them within bounds. Nothing is pending, and neither bench has an extra
testbench that a release leaves out.

Own checks
----------

Every own check of ``make signoff`` passed on both netlists, with the results of run 13: the
floorplan check, the coefficient path on the RTL and the routed netlist (15 cycles), the
four-state reset check, the scan shift through all eight chains, the targets, the stripe
alignment, the clone trace, the view read-back, the 48 lockstep runs of mutants 3, 29, 91 and 108
and the proof for mutant 91. The log holds no FAIL line.

Not run
-------

As in runs 11 to 13, antenna does not apply, current density is not judged, every figure through
the SRAMs rests on their typical-only views, and the DRC deck ran on 66 of 330 windows.
