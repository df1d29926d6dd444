Power recovery: where release 1.2's power goes, and the first gated layout
==========================================================================

This run first reads release 1.2's power, then lays out and signs off the first power-recovered
copy of the grade (``grades/1200lp``: ECO 01's patches, the grade's constraints, and the patches
01 macro clock gates, 02 open-row port gates and 03 read-capture assertions in their concurrent
form), built by ``make g1200lp-handoff`` on 8 threads from the files of commit f159fd5 and
signed off with ``signoff run signoff/tnr_g1200lp.toml`` (no ``--record``). The tables come from
``scripts/power_table.py`` on the sign-off folders.

Where release 1.2's power goes
------------------------------

The grade's sign-off of run 18 (release 1.2, the same DEF as run 16), at TT on the workload
window of 16.3 us:

================ ====== ====================================================================
group            mW     what it holds
================ ====== ====================================================================
macro            70.1   30.0 stated (4.8, 3.6, 2.4 and 0.6 mW a macro) and 40.1 in the kit models
sequential       15.0   14,309 scan flops
clock network    6.9    1,247 clock buffers and 240 clock gates, 43,072 um of clock wire
combinational    7.2
total            99.2
of which leakage 1.4    already inside the rows above
================ ====== ====================================================================

By unit, the instance power of the kit models (the stated macro powers come on top):

================================ ===== ==============================================
unit                             mW    of it
================================ ===== ==============================================
block pipeline                   17.4  6.7 in the two noise tables
overlap-add                      14.5  13.2 in the two open-row register files
reference window                 14.0  13.5 in the four banks
current window                   7.3   6.8 in the two macros
clock tree buffers (top level)   6.4
unnamed logic (top level)        6.4
every other unit and buffer      3.2
================================ ===== ==============================================

The macros and their activity on the workload (from the sign-off's activity file):

===================== ======== ================ ===================== ====================
macros                mW each  enabled          clock edges a cycle   kit model, all
===================== ======== ================ ===================== ====================
current window (2)    3.37     24.7 to 24.8%    1.00                  6.75
reference banks (4)   3.37     20.6 to 20.8%    1.00                  13.46
open-row files (2)    6.58     4.6% read, write 1.00 on each clock    13.17
noise tables (2)      3.36     74.4%            1.00                  6.72
===================== ======== ================ ===================== ====================

Each macro clock pin is charged 2.69 pJ a cycle (3.23 mW at 1.2 GHz) whether the macro is
enabled or not, so the lines of the macro rows asked for the gates of patch 01: about 29 mW of
the 40.1 mW is clock energy of cycles without an access. The sequential row asked for patch 02
only where the plan found a gate worth its enable path: the overlap-add's 146 open-row port
registers hold 0.22 mW.

First layout
------------

The SRAM clock step found all 12 macro clock pins through their gates. The first try sized the
gates only up to ICGx5, which drove the 25 fF pin at 52 to 55 ps at SS, too near the 60 ps
limit, so it was stopped after the clock tree and ICGx8DC was added to the sizes (about 35 ps).
With ICGx8DC the layout went through (run of about 8 minutes), and the sign-off passed every
check but the record, which had no row yet:

======================================== ============== ==============================
Figure (sign-off)                        Release 1.2    first gated layout
======================================== ============== ==============================
power at TT on the workload              99.2 mW        69.7 mW
macro, sequential, clock, combinational  70.1, 15.0,    41.0, 14.6, 6.7, 7.3
                                         6.9, 7.2
setup at SS                              +14.7 ps       +16.3 ps (u_fdct_ref.col_odd_lo_q)
hold at SS and FF                        +20.7, +6.0 ps +21.5, +6.5 ps
IR drop, worst rail                      1.92%          1.54%
hold buffers (scan, SRAM, port, other)   920 (104, 22,  1,885 (90, 0, 541, 1,254)
                                         394, 400)
mean clk arrival at the registers, SS    231 ps         308 ps
======================================== ============== ==============================

The macro row fell by 29.1 mW, as the plan estimated, and the open-row registers by 0.19 mW.
Two things were wrong, and both were read off the layout:

- The gates were sized after they had climbed the tree, so they climbed as ICGx1, whose delay into
  the 25 fF pin is about 100 ps. The first step's hold into the macros read -81 to -106 ps
  where leaf buffers had read -24 to -47, the four reference banks' gates reached the root
  buffer's net, and the macros ended 42 to 68 ps above the hold margin. That net then carried
  223 um of wire (59 um in release 1.2) and 125 ps of slew at the next buffer (21 ps), which put
  77 ps on the mean register arrival and spread the tree, and the hold repair added 854 more
  buffers between registers. The own view read-back failed, with the views 13.6 to 15.4 ps
  apart from sign-off on the SS port figures.
- The concurrent read-capture assertions were not evaluated by the sign-off's testbench runs,
  whose simulator evaluates immediate assertions only, and the induction proof of mutant 91 could
  not parse them.

So the SRAM clock step now sizes each gate before it climbs and keeps gates off the root buffer's
net (commit e53a07a), the assertions are labelled immediate assertions (commit e4dbf57, the same
six changed copies each fail them), and the proof of mutant 91 leaves the sequencer's
read-capture assertion to simulation (commit e573bb0). Run 20 lays the copy out again.

Every other own check passed on this layout: floorplan, coefficient path on the RTL, with the
tables apart and on the routed netlist (15 cycles), four-state reset, scan shift through eight
chains, targets (starting utilization 55.1%, SLVT 10.1%), stripe-align, clones, crossing
counts, lockstep runs of the survivors, and both read-capture checks. The mutants were 3, 29
and 91 again, as in releases 1.0 to 1.2.

Not checked
-----------

The ICGx5 try was stopped after the clock tree and not signed off. Every power, slack and drop
figure through the SRAMs rests on their typical-only views and is an estimate.
