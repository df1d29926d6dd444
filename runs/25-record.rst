Four configurations from a clean checkout, with the feed buffers
================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 682802a, with an
empty HOME, on 8 threads a layout. It rebuilt and signed off release 1.0, ECO 01 (release 1.1),
speed grade 1200 (release 1.2) and the power-recovered grade (release 1.3), each followed by the
own checks on its netlist, and ended with status 0 after 83 minutes. Nothing else ran beside it.

The DEFs, by SHA-256:

==================== ======================== =================================
configuration        DEF                      same as
==================== ======================== =================================
1.0                  ``2981b019...df8e``      run 11
1.1 (ECO 01)         ``6305079b...9745``      run 12
1.2 (grade)          ``735d5679...2b90e``     run 16
power-recovered      ``ea92887a...2b42``      run 24
==================== ======================== =================================

The verdicts::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_g1200lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of all four configurations in ``runs/signoff.csv`` came out byte for byte as committed,
so run 24's rows of the power-recovered grade are now those of a clean checkout too.

The power-recovered grade
-------------------------

Sign-off figures, at SS unless named:

=========================================== ============================================
figure                                      run 25
=========================================== ============================================
power at TT on the workload                 69.7 mW (release 1.2: 99.2)
setup at SS                                 +20.9 ps, u_fdct_ref row_op_p_q[0] to
                                            row_even_sum_q[21]
hold at SS, TT and FF                       +18.7, +11.0, +6.0 ps
static IR drop, VDD and VSS                 1.53%, 1.54% (release 1.2: 1.91%, 1.92%)
clk insertion, mean; cfg_clk insertion      238 ps; 93 ps
clk skew; port registers against the mean   38.2 ps; 21.4 ps (limit 41.65)
clock slew at TT                            27.1 ps
SLVT share                                  8.4%, 4,875 of 58,093 cells
cells synthesized, placed                   54,019, 58,093
coverage of lines and branches; mutants     98.5%, 98.1%; 93.3% (control 95.0%)
DRC stock-rule markers                      52,449 (judged rules clean)
=========================================== ============================================

The hold buffers and the clock network, from ``make hold-buffers clock-report`` on the routed
databases of the grade (run 16's DEF) and of the power-recovered grade (this run):

=========================================== ======================= =======================
figure                                      release 1.2             power-recovered
=========================================== ======================= =======================
hold buffers                                920                     930
on scan, SRAM, port and register paths      104, 22, 394, 400       88, 0, 549, 293
clock buffers                               1,247                   1,064 (12 of them feeds)
clock gates                                 240                     255 (12 SRAM, 3 open-row)
clock wire                                  43,072 um               43,091 um
clock network power at TT                   6.9 mW                  6.8 mW
=========================================== ======================= =======================

Every SRAM clock gate is an ICGx8DC within 4 um of its macro's clock pin, with 32 ps of slew at
SS, +339.6 ps of enable setup slack at SS or more, and +20.3 ps of hold into its macro at SS or
more. The clock network has 183 fewer buffers for the same wire: the tree builder chose fewer
and larger buffers (259 BUFx3 became 33, 15 BUFx24 became 60). This run does not show why; the
clock network's power fell by 0.1 mW.

Power by group and by unit (``scripts/power_table.py``, release 1.2 from this run's sign-off of
the grade):

================ ========== ========= ==========
group            1.2, mW    1.3, mW   change, mW
================ ========== ========= ==========
macro            70.1       41.0      -29.1
sequential       15.0       14.7      -0.3
clock network    6.9        6.8       -0.1
combinational    7.2        7.2       -0.0
total            99.2       69.7      -29.5
of which leakage 1.4        1.4       -0.0
================ ========== ========= ==========

============================= ========== ========= ==========
unit (kit models only)        1.2, mW    1.3, mW   change, mW
============================= ========== ========= ==========
u_block_pipe                  17.4       15.7      -1.7
u_ref_window                  14.0       3.8       -10.2
u_cur_window                  7.3        2.4       -4.9
u_overlap_add                 14.5       2.0       -12.5
(top) clock tree buffers      6.4        6.3       -0.1
(top) unnamed logic           6.4        6.3       -0.0
(top) SRAM clock leaves       0.2        0.0       -0.2
(top) SRAM clock gate feeds   0.0        0.2       +0.2
other units                   3.1        3.1       +0.0
============================= ========== ========= ==========

The twelve SRAM clock gates take 0.073 mW and the three open-row port gates 0.005 mW. Each macro
is now clocked in the cycles of its enable alone: 74.4% for the noise tables, 24.7 to 24.8% for
the current window, 20.6 to 20.8% for the reference banks and 4.6% for the open-row register
files, against 100% in release 1.2.

Own checks
----------

Every own check passed on all four netlists. On the power-recovered grade:

=================== ===============================================================
check               result
=================== ===============================================================
check-floorplan     11 passed, 57.7% placed on the final DEF, limit 70%
coef-path           15 cycles against 18, and 15 with the tables apart
coef-path-netlist   15 cycles at the ports of the routed netlist, clk at 834 ps
xreset              no unknown output
scan-shift          eight chains, 2,022 flops on each clk chain, 155 on chain 7
check-targets       starting utilization 55.1%, SLVT 8.4%
stripe-align        stripe D blended with its own stream, no beat wrong
clones              14,309 registers on both sides, no new name
views-check         ports within 6.8 ps of the sign-off, clk insertion within 2.8 ps
mutant-lockstep     48 of 48 runs at 833 ps, no output differing
mutant-proof        proved by k-induction
crossing-counts     12 counts within the document's range at 833 ps
read-capture        12 of 12 runs pass, no read-capture assertion fails
read-capture-faults 6 of 6 planted faults caught by their assertions
=================== ===============================================================
