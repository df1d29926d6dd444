Macro pins on M5 tracks
=======================

This run tried to cure the marker at the open-row store's pin by moving each macro east by under one
M5 pitch, so that the centre line of its pin column lay on an M5 track and the router could enter
every pin by a via from above.

It made routing far worse. Detailed routing ended with 736 violations after 8 rounds, and the
checker marked 188 nets::

    [WARNING DRT-9910] 736 violations are left after 8 rounds; this layout does not close.
        396 Metal Spacing, 109 Lef58EolKeepOut, 104 Lef58SpacingEndOfLine, 71 Short, 50 Corner Spacing, 6 Cut Spacing

Nearly all of them (431 and 305) stood on the pin columns of the two register files. A via onto a
register file pin puts M4 enclosure 0.02 um into the macro, where the file's own supply pins start
0.048 um in from its edge, so almost every such via broke corner or end-of-line spacing. The
fakerams, with the same track alignment, were clean.

The change was taken back, and no commit holds it. The register files' pins are entered along M4,
and a single pin that the router cannot close is left to the ECO stage.

====================== =========== ===========
Figure                 Site grid   On M5 track
====================== =========== ===========
Router violations      3           736
Marked nets            1           188
====================== =========== ===========
