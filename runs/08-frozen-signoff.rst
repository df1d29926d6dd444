Whole sign-off at the frozen outline
====================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit 6b1cb73: the
frozen RTL (875f824), the outline at 54% starting utilization (e363756) and the strengthened grid
(222331e), rebuilt from the RTL to GDS and the hand-off views, then the whole sign-off in both
modes at every corner and the project's own checks on the routed netlist. It took 30 minutes on
the machine's 15 cores, of which the layout flow took under 3.

The sign-off's verdict::

    PASS  slack        36 of 36 items passed, 505 s
    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  lvs          7 of 7 items passed, 759 s
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures. ``runs/signoff.csv`` from
this run is committed, so the next whole run compares with it.

Figures
-------

================================= ================ ================
figure                            run 05 (50%)     this run (54%)
================================= ================ ================
die                               224.21 x 149.58  213.84 x 142.56
placed cells                      64,342           63,974
setup slack, SS                   +42.8 ps         +48.6 ps
hold slack, FF                    +7.1 ps          +7.9 ps
clock skew, clk                   32.8 ps          28.7 ps
clock slew at TT                  27.2 ps          23.4 ps
IR drop, worst rail               4.90%            1.62%
power (workload)                  82.3 mW          82.5 mW
router violations                 0                0
================================= ================ ================

The coefficient path's worst stage is stage 2 of the blend lane (squarer partial products,
u_lane0.st2_hl_q) at +63.3 ps. The deck's unjudged markers rose from 41,137 to 53,299, mostly in
two rules of the V6 and V7 via layers that stock blocks also break, because the M7 straps doubled.

Own checks
----------

The floorplan check passed 11 of 11, the coefficient path measured 15 cycles, the four-state
reset check and the scan shift through all eight chains passed on the routed netlist, the
starting utilization read 54.2% and the SLVT share 4.7%. The stripe-alignment check failed as
expected (design review S1), so ``make signoff`` ended with status 2. That check is the one open
item in ``signoff/pending``.

Not run
-------

Antenna is not applicable, because the ASAP7 technology LEF gives no antenna rules. Current
density is not judged. Every slack, power and drop figure through the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.
