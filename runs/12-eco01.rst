ECO 01 on release 1.0's routed database
=======================================

This run applies ECO 01, the read select for the second noise table, to the final routed
database of release 1.0 and signs the result off with its own configuration
(``signoff/tnr_eco01.toml``, ``signoff run --record``), on commit 2a22446. Release 1.0's database
was first rebuilt by ``make layout``, and its DEF has the SHA-256 of run 11's
(``2981b019...df8e``), so the ECO starts from the released layout. The patched RTL was synthesized
with the released script (51,845 cells, 14,309 registers, six more than 1.0), and the ECO stage
(``flow/eco01.tcl``) took 109 s. The ECO's DEF has the SHA-256 ``6305079b...9745``.

The sign-off's verdict::

    PASS  equiv        6 of 6 items passed, 459 s
    PASS  frozen       5 of 5 items passed, 538 s
    PASS  slack        36 of 36 items passed, 488 s
    PASS  electrical   19 of 19 items passed, 461 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  rtl          7 of 7 items passed, 1502 s
    PASS  ir           2 of 2 items passed, 1776 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tnr-eco01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the ECO's rows of
``runs/signoff.csv``.

Netlist change
--------------

The edit list adds 76 cells, and the repair of the ECO's own nets four more. No start cell was
removed, moved or resized.

====================== ===== ===============================================================
cell                   count use
====================== ===== ===============================================================
SDFHx1                 6     TABLE and SINGLE in cfg_clk, their copies in clk and in the sequencer
AO22x1                 36    read-word mux (28), odd-table address (6), TABLE and SINGLE next state (2)
INVx1                  11    select, read, request, write and odd-table index polarity
AND2, AND4, NOR2, NOR3 12    NT_INDEX decode, TABLE and SINGLE hold terms, accept and take
AOI22x1                4     clk-side next state of the four copies
NAND2x1                2     inverted accept and take
OA21x2                 2     each table's write enable gated by SINGLE and TABLE
AO21x1                 2     TABLE and SINGLE into reg_rdata[8] and reg_rdata[9]
OR2x2                  1     odd table's chip enable on a register read
BUFx2                  4     repair: the select's two polarities split, hold on TABLE and SINGLE
====================== ===== ===============================================================

The frozen figures against their bounds:

============= ======= =====
figure        value   bound
============= ======= =====
cells_added   80      100
cells_removed 0       0
cells_moved   0       0
cells_resized 0       0
nets_rerouted 201     250
============= ======= =====

The ECO changed the pins of 184 nets and routed only those again. The router took up 17 more
neighbouring nets, and its checker left no violation. The floorplan check reads 56.9% of the core
in cells on the final DEF, fill left out.

Timing before and after
-----------------------

The sign-off's worst paths of the whole block lie outside the ECO and did not move. The paths
that the ECO changes were timed by ``flow/eco01_paths.tcl`` on the flow's own extraction of each
database, over the 48 endpoints that the ECO touches (42 of them exist in 1.0).

=================================== ============= ============= =========================================
figure                              release 1.0   ECO 01        path after the ECO
=================================== ============= ============= =========================================
setup at SS, whole block (sign-off) +36.0 ps      +36.0 ps      inside the inverse transform
hold at SS, whole block (sign-off)  +21.4 ps      +21.4 ps      status register into the answer register
setup at FF, whole block (sign-off) +228.8 ps     +228.8 ps     ref_tuser[1] to ref_tready
hold at FF, whole block (sign-off)  +6.9 ps       +6.9 ps       status register into the answer register
setup at SS, ECO endpoints          +567.0 ps     +527.8 ps     pipe_nt_select to the odd table's we_in
hold at SS, ECO endpoints           +39.2 ps      +45.9 ps      reg_wdata[8] to table_select_q
setup at FF, ECO endpoints          +719.3 ps     +694.8 ps     odd table's rd_out[25] to nt_rdata[25]
hold at FF, ECO endpoints           +13.6 ps      +15.9 ps      reg_wdata[8] to table_select_q
=================================== ============= ============= =========================================

The hold margin on reg_wdata[8] into TABLE is 15.9 ps at FF against the 11 ps that input-port
paths are repaired to. The repair put one hold buffer ahead of each of the two new cfg_clk
registers, split each polarity of the select (30 and 29 loads) with a buffer to stay within 24,
and sized the select's inverter down to INVx1. The sign-off's electrical check passes, with the worst fanout at the
limit of 24 on a start net.

Own checks
----------

``make eco01-own-checks`` passed on the ECO's files: the floorplan check (11 of 11), the
coefficient path on the patched RTL and at the ports of the ECO's netlist (15 cycles each), the
four-state reset check, the scan shift through all eight chains, the starting utilization and
SLVT share (2.0%), the stripe alignment, the clone trace (no register renamed) and the view
read-back (ports within 5.2 ps of sign-off). The lockstep runs of mutants 3, 29, 91 and 108 and
the proof for mutant 91 also pass on the patched copy.

Not run or estimated
--------------------

As for release 1.0, antenna does not apply, current density is not judged, and every figure
through the SRAMs rests on their typical-only views. The DRC deck ran on 66 of the die's 330
windows, and 53,070 markers lie in unjudged stock rules (53,062 in 1.0). The rtl check rests 742
of its 43,925 compare points on random runs. Equivalence compares the netlist with scan_en at 0,
and the scan paths are covered by the scan shift.
