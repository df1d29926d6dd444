Whole sign-off with stripe numbers
==================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit 010e1da. It
holds the RTL with stripe numbers on the streams (design review S1, with A1 to A5 of the
amendment's review), the hold repair of run 09 and the frozen die of 213.84 x 142.56 um. The
design was rebuilt from the RTL to GDS and the hand-off views, and then went through the whole
sign-off in both modes at every corner and the project's own checks on the routed netlist. The
command ended with status 0 after 42 minutes on the machine's 15 cores.

The sign-off's verdict::

    PASS  mutants      2 of 2 items passed, 1584 s
    PASS  slack        36 of 36 items passed, 619 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  lvs          7 of 7 items passed, 868 s
    PASS  drc          3 of 3 items passed, 1600 s
    PASS  ir           2 of 2 items passed, 1826 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply in a run that writes the figures. ``runs/signoff.csv`` from this
run is committed, so the next whole run compares with it.

Figures
-------

================================= ================ ================
figure                            run 08           this run
================================= ================ ================
synthesized cells                 51,549           51,826
placed cells                      63,974           55,869
hold buffers                      9,052            918
starting utilization              54.2%            54.3%
setup slack, SS                   +48.6 ps         +36.0 ps
hold slack, SS                    +12.8 ps         +21.4 ps
hold slack, FF                    +7.9 ps          +6.9 ps
clock skew, clk                   28.7 ps          41.3 ps
clock slew at TT                  23.4 ps          27.1 ps
port register skew, clk, SS       14 ps            18.1 ps
IR drop, worst rail               1.62%            1.60%
power (workload, TT)              82.5 mW          81.9 mW
SLVT share                        4.7%             2.0%
router violations                 0                0
coverage, lines and branches      98.3%, 98.1%     98.3%, 98.0%
mutants, all and control          28/30, 17/20     28/30, 19/20
================================= ================ ================

The worst setup path runs inside the inverse transform, from
``u_block_pipe.u_idct.row_part_phase_q[0]`` to ``weight_q[15]``, as in run 09. The new path from
ref_tuser through the stripe-number compare to ref_tready has 171 ps of slack at TT. The worst
hold path at FF is a scan hop in the register block
(``u_regs.snap_status_underruns_q[2]`` to ``response_underruns_q[1]/SI``) at +6.9 ps, above the
6 ps to which the flow repairs. Clock skew rose because the SRAM leaves now sit higher in the tree
than the register leaves, which is what removed their hold buffers. The deck's unjudged stock
markers were 53,062, against 53,299 in run 08.

The three mutant survivors are 3, 29 and 91, each shown to change nothing at the ports (Causeway-TNR
own checks, section Mutant survivors).

Own checks
----------

Every own check passed: the floorplan check 11 of 11, the coefficient path at 15 cycles (limit
18) on the block pipeline's RTL, and on the routed netlist the four-state reset check, the scan shift through all eight chains, the
targets (starting utilization 54.3% on the frozen die, SLVT share 2.0%) and the stripe alignment
check, whose stripe D is now blended with its own reference and vectors::

    PASS coef_path: 15 cycles, limit 18
    PASS xreset
    PASS scan_shift 8 chains
    PASS starting_utilization: 54.3% of a 209.52 x 138.24 um core (die 213.84 x 142.56 um), sized at 54%, target 54%, frozen die
    PASS slvt_share: 2.0%, 1137 SLVT of 55869 cells, at most 35%
    PASS stripe_align: stripe D blended with its own reference and vectors

``signoff/pending`` is empty.

The coefficient path was measured afterwards at the ports of this run's routed netlist as well,
with ``make coef-path-netlist``, which was added to the own checks after this run. It gave the
same 15 cycles. The sample latency on the routed netlist comes from the sign-off's gate-level
runs of this run, each of which printed d = 3 cycles (12.01 stripe rows).

Not run
-------

Antenna does not apply, because the ASAP7 technology LEF gives no antenna rules. Current density
is not judged. Every slack, power and drop figure through the SRAMs rests on the kit's
typical-only SRAM views and is an estimate. The DRC deck ran on 66 of the die's 330 windows, as
the sign-off draws them.
