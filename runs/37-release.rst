Release run of the derivative alone
===================================

Releases 1.0 to 1.4 have defects D1 and D2, which release 1.5 mends in its own copy. Commits
83a6e12 to 67f6996 stop building, signing off and handing them over: ``make signoff`` is now the
derivative's sign-off, ``make handoff`` its views and ``make check`` its checks, and the tests of
patched lines plant the faults of all four patch lists in the derivative's copy. This run shows
that the derivative still signs off at the release bars from a clean checkout after that change,
with the same layout.

It is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 67f6996 under the
project's parent folder, so that the locked limits were compared, with an empty HOME, on 8
threads a layout. CI's ``.ci/run`` ran beside it for its first 8 minutes. It ended with status 0
after 1,777 s, against 8,003 s for the seven configurations of run 36.

Result
------

The run built release 1.0's synthesis and layout as the reference of the frozen check, then the
derivative's copy, synthesis, layout and views, and signed the derivative off::

    PASS  frozen       2 of 2 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 945 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tnr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's DEF is run 35's (``980dacb7...``) and the reference DEF is release 1.0's of run
11 (``2981b019...``). Every figure lay within the record, so ``runs/signoff.csv`` is unchanged.
Antenna is not applicable because the kit has no antenna rules.

Every own check passed (``make compact-own-checks``): views-check with the ports within 8.4 ps of
the sign-off, read-capture 12 of 12 runs, read-capture-faults 6 of 6, crossing-counts 12 counts
in range at 833 ps, the proof of mutant 91 and spare-stage-faults 4 of 4. The tests of patched
lines now take every list::

    patch-faults: 64 caught, 24 proved power-only, 2 listed survivors and 0 failed of 90 faults in 82 s

==================================== ================================ ================================
figure                               run 36 (seven configurations)    run 37 (derivative alone)
==================================== ================================ ================================
configurations signed off            7                                1
derivative's checks passed           30                               30
derivative's DEF                     ``980dacb7``                     ``980dacb7``
faults planted in the derivative     8 (its own patches)              90 (every patch of its copy)
listed survivors in the derivative   0                                2 (the open-row gates' fall
                                                                      terms)
time                                 8,003 s                          1,777 s
==================================== ================================ ================================

The fault ``write-even-single-stuck-1`` (a write to both tables with TABLE = 1 that misses table
0) was listed as a survivor of release 1.1's held testbench. On the derivative's copy the regs run
catches it, so the first planting of all four lists (in the working tree, before commit 50435b7)
failed it as "listed as a survivor, but regs fails"; its entry now names that run.

Figures of the sign-off that the README did not give before: lines 98.5% and branches 98.4%
covered, mutants 93.3% caught (28 of 30) and 95.0% of the control mutants (19 of 20), with
survivors 3, 29 and 91, clock slew 25.4 ps, mean clk arrival at the registers 246.6 ps at SS,
and 41,319 markers of the stock rules that the DRC deck does not judge, with the judged rules
clean.

CI
--

``.ci/run`` in a fresh clone of commit 67f6996 with an empty HOME passed its 11 steps in 497 s
(``make check`` 9 steps: compact-signoff-checks 235 s, compact-early 155 s). That clone lay under
the build cache, so the lock check was not applicable there.

Not checked here
----------------

No release 1.0 to 1.4 configuration was signed off; they last signed off in run 36. The reference
layout of release 1.0 was built but not judged beyond the frozen check's reading of its ports.
