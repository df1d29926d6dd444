Static drop at the small SRAMs
==============================

The frozen outline (e363756, 54% starting utilization) was laid out with the committed grid from a
fresh synthesis of the frozen RTL, and sign-off's power and drop groups ran on it. The layout
routed clean, and the drop failed on both rails at the same noise table, as it had on the 50%
trial outline of 50f1bbd (4.90% and 4.58%)::

    fail drop/VDD: 4.9514 % (at most 3), 34.7 mV at u_block_pipe.u_table_odd.u_ram.u_ram (150.415, 113.28)
    fail drop/VSS: 4.6211 % (at most 3), 32.3 mV at u_block_pipe.u_table_odd.u_ram.u_ram (150.415, 112.896)

Diagnosis
---------

Sign-off puts each macro's current on its M4 supply rails at the middle of the macro. The
standard cells stayed within 11.6 mV, and the drop gathered at the four small macros: 34.7 and
28.2 mV at the noise tables and 17.8 and 13.9 mV at the register files, against 4.7 to 10.2 mV at
the six large SRAMs. A 64x28 table draws 3.3 mW at sign-off (its Liberty power and the 0.5 mW of
the specification), about 4.7 mA, in a footprint of 14.63 x 6.0 um.

In ``3_pdn.odb`` each table was reached on each net by three 0.12 um M5 straps. They met the one
core M6 strap that crosses the table in three vias of two cuts (6 V5 cuts a net for the whole
macro), and that M6 strap carried the current up to 13 um to the next M7 strap, which ran another
10 um to an M8 strap. On the trial outline, sign-off's current file showed up to 1.6 mA in a
single M5 to M6 via of the table. The register files (8.36 um wide) had one VDD strap each.

The core M7 straps did limit the standard cells. A drop estimate with the same solver
(``analyze_power_grid``) and sign-off's layer resistances and instance powers, run on the routed
DEF with only the grid rebuilt, reproduced the 4.95% and gave these figures for VDD:

================================================================= ======== ===========
Grid                                                              Drop     Worst cell
================================================================= ======== ===========
Committed grid                                                    4.95%    11.6 mV
M5 straps of 0.216 um at 2.16 um over every macro                 3.89%    10.5 mV
Core M7 at 10.8 um                                                3.17%    8.0 mV
Core M8 and M9 at 10.8 um                                         4.39%    8.4 mV
M7 at 10.8 um, small macros' M5 straps of 0.312 um at 1.08 um     2.08%    7.0 mV
The same with M8 at 10.8 um                                       1.60%    4.5 mV
================================================================= ======== ===========

M6 straps in the macro grids were tried too. They take the place of the core's M6 over the
macro, and join the mesh only where a core M7 strap crosses it, which left bank 3 of the
reference window unconnected.

Fix
---

The core M7 and M8 straps now run at 10.8 um instead of 21.6 um, and the noise tables and register
files have a macro grid of their own with 0.312 um M5 straps at 1.08 um (65 V5 cuts a net for a
table, and 280 for a register file). The large SRAMs keep their 0.12 um straps at 4.32 um. The M9
straps, and with them the block's supply pins, are unchanged. The power straps now take 12% of the
M7 tracks instead of 6%, and 58% of the M5 tracks over the four small macros.

The whole flow ran again in 2 min 27 s on 8 threads. Detailed routing ended with no violation,
and the ECO found no endpoint to repair. Sign-off's power and drop groups took 20 minutes (14 of
them in the power group's workload run). Both items of the drop group passed, and its report
reads::

    drop/VDD: 1.6023 % (at most 3), 11.2 mV at u_block_pipe.u_table_odd.u_ram.u_ram (150.415, 113.28)
    drop/VSS: 1.6174 % (at most 3), 11.3 mV at u_block_pipe.u_table_odd.u_ram.u_ram (150.415, 112.896)

====================================== ================ ================
Figure                                 Before           After
====================================== ================ ================
Drop on VDD, sign-off                  4.95% (34.7 mV)  1.60% (11.2 mV)
Drop on VSS, sign-off                  4.62% (32.3 mV)  1.62% (11.3 mV)
VDD drop at u_table_even               28.2 mV          10.7 mV
VDD drop at the register files         17.8, 13.9 mV    4.8, 5.7 mV
VDD drop at the large SRAMs            4.7 to 10.2 mV   2.5 to 5.2 mV
Worst standard cell, VDD               11.6 mV          4.5 mV
Power, sign-off                        82.52 mW         82.54 mW
Router violations                      0                0
Setup WNS at SS, flow (ps)             +33.2            +38.6
Hold WNS at FF, flow (ps)              +8.3             +8.8
M7 signal wire (um)                    17,593           16,987
Cell and macro area (um2)              17,145           17,144
====================================== ================ ================

The placement, grid, macros, routing, DRC and LVS groups of sign-off then ran on the new layout
and its merged GDS, and all six passed (19 minutes)::

    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  macros       19 of 19 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  routing      6 of 6 items passed, 726 s
    PASS  drc          3 of 3 items passed, 1133 s

The DRC deck ran on 66 of the die's 330 windows and found no marker in a judged rule. It found
53,299 markers in the 14 rules that stock blocks break too, against 41,137 on the trial outline in
run 06. Most of the rise is in the via rules V7.M8.AUX.2 (14,678 against 4,045) and V6.M7.AUX.2
(6,824 against 3,311), which every crossing of M7 with M6 and M8 adds to, and the crossings have
doubled.

What was not run
----------------

Timing was not signed off on the new layout. The setup and hold figures above are the flow's own
extraction, and the slack, electrical and clocks groups were not run. The function and logic
groups were not run either. Current density is not judged, since the technology LEF states no
limit. The drop rests on the SRAMs' Liberty power and the specification's macro powers, so it is
an estimate.
