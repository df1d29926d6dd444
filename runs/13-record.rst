Release 1.0 and ECO 01 from a clean checkout
============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit bf3c6f1, with an
empty HOME. It rebuilt release 1.0 from the RTL to GDS and the hand-off views, signed it off with
``signoff/tnr.toml`` and ran the own checks on its routed netlist, then made the patched copy,
synthesized it, applied the ECO stage to 1.0's routed database, built 1.1's views, signed the ECO
off with ``signoff/tnr_eco01.toml`` and ran the own checks on the ECO's netlist. The command
ended with status 0 after 63 minutes.

Both DEFs equal those of the runs before: release 1.0's has the SHA-256 of run 11
(``2981b019...df8e``), and the ECO's that of run 12 (``6305079b...9745``), as the sign-off's
reports give them. ``runs/signoff.csv`` was written again for both configurations and came
out byte for byte as committed, so every figure of runs 11 and 12 stands.

The sign-off's verdicts::

    N/A   frozen       the configuration freezes nothing
    PASS  slack        36 of 36 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 857 s
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1410 s
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 430 s
    PASS  frozen       5 of 5 items passed, 478 s
    PASS  gatesim      24 of 24 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record was not applicable in either, because the run wrote the figures it would compare.

Own checks
----------

Every own check passed on both netlists, and the log holds no FAIL line:

=================== =============================== ===============================
check               release 1.0                     ECO 01
=================== =============================== ===============================
check-floorplan     11 of 11, 55.9% placed          11 of 11, 56.9% on the final DEF
coef-path           15 cycles (RTL and netlist)     15 cycles (RTL and netlist)
xreset              PASS                            PASS
scan-shift          8 chains, 14,303 flops          8 chains, 14,309 flops
check-targets       54.3% start, SLVT 2.0%          54.3% start, SLVT 2.0%
stripe-align        PASS                            PASS
clones              0 new names                     0 new names
views-check         PASS                            PASS
mutant-lockstep     48 of 48 runs                   48 of 48 runs
mutant-proof        proved by k-induction           proved by k-induction
=================== =============================== ===============================

The ECO stage took 55 s here and reported a design area of 16,480 um2, 10 um2 above 1.0's
16,470.

Not run
-------

As in runs 11 and 12: antenna does not apply, current density is not judged, every figure through
the SRAMs rests on their typical-only views, and the DRC deck ran on 66 of 330 windows.
