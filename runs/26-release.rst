Release 1.3
===========

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 0be73f6, with an
empty HOME, on 8 threads a layout. It rebuilt and signed off release 1.0, ECO 01 (release 1.1),
speed grade 1200 (release 1.2) and the power-recovered grade (release 1.3) at the release bars,
each followed by the own checks on its netlist, and ended with status 0 after 76 minutes. The
continuous-integration run of the same commit (``.ci/run`` in another fresh clone, 14 steps
passed) ran beside it for its first 12 minutes. The clone's tree was unchanged at the end.

The verdicts::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr-eco01: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_g1200lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the run's figures with ``runs/signoff.csv`` and passed (21, 21, 22 and
22 items), and ``signoff/pending`` is empty. The DEFs, by SHA-256, are those of runs 11, 12, 16
and 24 (``2981b019...df8e``, ``6305079b...9745``, ``735d5679...2b90e``, ``ea92887a...2b42``), so
every figure of run 25 holds for this commit. Every own check passed on all four netlists, the
read-capture runs (12 of 12) and planted faults (6 of 6) of the power-recovered grade included.

Commit 0be73f6 is release 1.3 (tag ``v1.3``).
