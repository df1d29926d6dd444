Power-recovered grade signed off
================================

This run lays out the power-recovered grade with commit 8f03acc (feed nets named apart from their
buffers) by ``make g1200lp-handoff`` on 8 threads (DEF ``ea92887a...2b42``), and signs it off with
``signoff run signoff/tnr_g1200lp.toml --record`` from the working tree of that commit::

    SIGNOFF PASS tnr_g1200lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 20 figures are in ``runs/signoff.csv``. The main ones, at SS unless named:

=========================================== ==========================================
figure                                      run 24
=========================================== ==========================================
power at TT on the workload                 69.7 mW (release 1.2: 99.2)
macro, sequential, clock, combinational     41.0, 14.7, 6.8, 7.2 mW (leakage 1.4 within)
setup at SS                                 +20.9 ps
hold at SS and FF                           +18.7 ps, +6.0 ps
static IR drop, worst rail                  1.54%
cells synthesized, placed                   54,019, 58,093
=========================================== ==========================================

The own checks (``make g1200lp-own-checks``) were not run on this layout, and there has been no
clean-checkout record or release run of it.
