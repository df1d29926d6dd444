Release 1.0
===========

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh checkout of commit 23d99bb, the
release commit of Causeway-TNR 1.0 (tag ``v1.0``). It holds the design of run 10 unchanged and
adds the coefficient path check on the routed netlist, the clone trace and the read-back of the
hand-off views to the own checks. The rebuilt DEF and synthesized netlist are identical to run
10's (same SHA-256 in the sign-off's report), so every layout figure of run 10 stands. The
command ended with status 0 after 37 minutes.

The sign-off's verdict at the release bars::

    PASS  slack        36 of 36 items passed, 473 s
    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of run 10 and found them
equal. Nothing is pending, and the bench has no extra testbench that a release leaves out.

Own checks
----------

Every own check of ``make signoff`` passed::

    PASS coef_path: 15 cycles, limit 18
    PASS coef_path_top: 15 cycles, limit 18
    PASS xreset
    PASS scan_shift 8 chains
    PASS starting_utilization: 54.3% of a 209.52 x 138.24 um core (die 213.84 x 142.56 um), sized at 54%, target 54%, frozen die
    PASS slvt_share: 2.0%, 1137 SLVT of 55869 cells, at most 35%
    PASS stripe_align: stripe D blended with its own reference and vectors
    clones: 0 new names, 0 traced, 0 synthesized registers gone (0 of them replaced by clones)
    views-check: PASS, ports within 10 ps and insertion within 25 ps

The floorplan check passed 11 of 11.

Not run
-------

As in run 10, antenna does not apply, current density is not judged, and every figure through
the SRAMs rests on their typical-only views and is an estimate.
