Abutting macros at the first route
==================================

The first pass of the new stages took the placed design through the clock tree, global routing and
detailed routing. The tree and its repair left setup at +35 ps at SS and hold at +10 ps at FF, and
global routing ended without overflow after four rounds, its tightest spot at 97% in the reference
channel.

Detailed routing did not close. It left 9 violations and reported 441 more that it does not count,
because they lie between macros and supply shapes::

    [WARNING DRT-9916] 441 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M4)
    [WARNING DRT-9910] 9 violations are left after 6 rounds; this layout does not close.
    [WARNING DRT-9957] 2 pair(s) of macros abut, and their pins or obstructions meet or are too near

Cause
-----

The stacked reference banks touched, and the east reference bank touched the west current macro. The
fakerams carry full-width supply pins and obstructions on M4 up to 0.048 um from their edges, so two
abutting macros break the M4 spacing rule along the whole shared edge, and the pins next to the
shared corner could not be entered without a short. Sign-off's router check counts these markers.

Fix
---

The floorplan now keeps the upper banks 3.36 um above the lower ones (two halos, rounded up to the
macro row grid) and the current pair two halos east of the reference pair. The floorplan check accepts a column with
that gap.

The same run showed that ``extract_parasitics`` without ``-for_timing`` leaves the timer without
wire parasitics, which made hold at FF look 36 ps short and setup 30 ps long. The route stage now
hands the extraction to the timer.

========================== ========== ===========
Figure                     Before     After
========================== ========== ===========
Router violations          9          3
Markers among macros       441        0
Global route overflow      0          0
SS setup WNS at GRT (ps)   +40.5      +25.8
FF hold WNS at GRT (ps)    +10.0      +10.0
========================== ========== ===========

The three markers left were at one pin of the east open-row store, and are taken up in the next
records.
