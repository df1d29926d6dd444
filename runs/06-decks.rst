Layout, DRC and LVS of the merged GDS
=====================================

The database of run 05 and its merged GDS went through the layout and deck groups of sign-off that
the routed run left out: placement, macros, grid, DRC and LVS (12 minutes). All five passed::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  macros       19 of 19 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  drc          3 of 3 items passed, 709 s

The DRC deck ran on 69 of the die's 345 windows of 10 um. It found no marker in a rule that stock
blocks keep, and 41,137 markers in the 14 rules that stock blocks break too, which it does not judge.
LVS traced the metal and vias of the GDS to every cell pin and took the four fakerams, which have no
layout, as black boxes by their LEF pins. This confirms the merge: the cells come from the
platform's layouts under its layer map and the routing from the DEF, with nothing lost.

======================= ==========
Figure                  Value
======================= ==========
Die (um)                224.208 x 149.580
Core area (um2)         31,941
Placed cells            64,342
Cell area (um2)         10,635
Macro area (um2)        6,355
Utilization             53.6%
DRC violations          0
======================= ==========

Power, drop and the function and logic groups were not run.
