Compact derivative: floorplan trials
====================================

These runs lay out the compact derivative (release 1.5) in its outline of 190.944 x 127.44 um and
judge each floorplan at placement and global route against the spare-cell base (run 27b). Every
layout was built in the working tree on 8 threads from ECO 02's synthesized netlist (54,282
cells), with ``grades/compact/settings.tcl`` read over the base's settings, and the trials'
variations in scratch settings files read over it. The base's global route was rebuilt beside
them from the same scripts, with its DEF equal to run 27b's.

Outline and start
-----------------

The floorplan stage gives the planned start::

    floorplan: cells 9618 um2, macros 6355 um2, core 212.11 x 139.86 um, die 216.43 x 144.18 um at 54%
    floorplan: frozen die 190.94 x 127.44 um, core 186.62 x 123.12 um, starting utilization 69.5%
    pins: 107 on the west edge

The rows hold 15,416 um2 (after the last floorplan below). 76 west pins stand on M6 over the
reference pair, against the plan's estimate of 78. At a pitch of 17 um the placement stage put 50
islands on a grid of 11 by 7 points, 27 points lying in macro keep-outs::

    spares: 50 islands of 16 cells and a tie cell on a grid of 11 by 7, 27 points in macro keep-outs
    spares: 50 islands, 62.9% within 8 um, 95.2% within 12 um, 97.4% within 13 um, 99.9% within 20 um,
      100.0% within 25 um, 95% of the cell area within 11.9 um, farthest 25.5 um (rebuffer31 at 55.0 46.3)

The same report on the base (20 um, 56 islands) reads 95% within 12.8 um and farthest 30.5 um.

Trials
------

The first trial (31a) took the base's floorplan rules unchanged, with a target density of 0.68.
Each later trial changed what the previous one's global-route map and paths pointed at. Setup
is at SS in the flow's figures, after the stage's repair, with scan flops, clock gates, the
constraints' derates and uncertainty. Overflow is the last round's figure of the router's
congestion rounds, then the final count against the adjusted capacity.

===== ====================================== ======== ======== ======== ========= ===== ============================
trial change against the row above           placed   tree     global   overflow  usage tightest area, um
                                             setup    setup    route
===== ====================================== ======== ======== ======== ========= ===== ============================
base  release 1.4's spare-cell base          n/a      +10.7    +15.5    1, 0      18.0% (27.4, 22.8), 92%
31a   the base's rules, density 0.68         +20.0    +3.1     +15.4    3, 3      22.5% (159.6, 59.3), 95%
31b   density 0.65                           +31.9    +8.6     +9.6     2, 2      22.9% (26.2, 20.5), 93%
31c   31a with M6 straps at 8.64 um          +20.0    +4.1     +16.1    1, 1      22.2% (13.7, 104.9), 94%
31d   31b with M6 straps at 8.64 um          +31.9    +7.7     +15.8    3, 3      22.5% (157.3, 60.4), 90%
31e   31c, transposition buffer padded       +25.4    +3.1     +11.0    7, 7      23.2% (9.1, 99.2), 100%
31f   31d, transposition buffer padded       +12.4    +1.1     +14.9    4, 4      23.1% (132.2, 14.8), 97%
31g   31c, tables centred to the east edge   +20.2    +20.4    +22.3    1, 0      23.5% (77.5, 109.4), 94%
31h   31d, tables centred to the east edge   +18.9    +19.9    +20.4    6, 0      22.4% (158.5, 69.5), 96%
===== ====================================== ======== ======== ======== ========= ===== ============================

Routing demand rose from 18.0% to 22.2 to 23.5% of the adjusted capacity, as the plan foresaw
(a fifth to two fifths more in the rows). The reference channel was never the worst place: the
overflow of 31a, 31c and 31d was three gcells wide at x = 159 to 161 um, y = 60 to 64 um, over
the inverse transform's transposition buffer (``u_idct.ubuf_q``, 1,280 flops read through OA332
muxes) and six of its clock gates, east of the table pair and north of the open-row store. 31b
moved one gcell of it into the reference channel and one to the west edge. The cause is the
buffer's all-to-all wiring, squeezed into the 77.6 um between the current pair and the east
edge, which is all that the narrower core took away.

- 31a was routed and signed off in full to see the rest of the design. It started detailed
  routing with three tracks over the adjusted capacity (free tracks under it), which detailed
  routing cleared with no violation. Sign-off passed every check but the record, which had no row
  yet: setup +26.8 ps at SS, hold +20.9 ps at SS and +6.0 ps at FF, 69.12 mW, IR drop 0.85% and
  0.95%, DRC clean. Its own checks failed one item, the floorplan check's macro orientation: the
  even noise table, centred short of the open-row store as in release 1.4, faced east while its
  write logic lay west (1,389 um of wire placed, 771 mirrored).
- The M6 straps at 4.32 um take about a sixth of the M6 tracks, and M6 carried the overflow of
  31a. At 8.64 um (31c) the overflow fell to one track. The M5 straps still meet the rails every
  4.32 um, and the drop is checked at sign-off (run 33).
- Two sites of padding on each flop of the transposition buffer (31e, 31f) spread the buffer and
  lengthened its wires: usage rose to 23.2% and the overflow to seven and four tracks. The padding
  was taken back.
- Centred between the current pair and the east edge of the core, as in 31g and 31h, the table
  pair stands over the lanes (lane 0 at x = 118 um, lane 1 at 161 um), the inverse transform's
  buffer moves off the table pair's east side, and global route ends without overflow, as the
  base does. The macro orientation item passes (309 um placed, 1,490 mirrored for the even table).

31g was taken: no overflow, +22.3 ps of setup at global route against the base's +15.5, and the
tightest area at 94% in the band above the current pair. 31h had 20.4 ps and its tightest area
again over the transposition buffer. The derivative's settings hold 31g's choices: density 0.68,
M6 straps at 8.64 um, the tables centred to the east edge, and the reference channel at the
released 20 um, since no trial put its worst gcell there. Routed as it stands (31g, in the flow's
extraction), it gave +26.5 ps of setup at SS and +21.5 and +6.2 ps of hold, with 1,011 hold
buffers. Its hold repair was then changed (run 32), and the derivative was laid out again and
signed off in run 33.

Checks seen to fail
-------------------

The floorplan check's new items were run on 31g's placed DEF with a scratch settings file each:
with the bound on placed cells lowered to 60% it failed ``utilization: 10188 um2 of cells, 66.1%
of 15416 um2 of rows, at most 60%``, and with the reference channel set to 24 um it failed
``channels: 4 channels, channel at 18.9 um is 20.00 um wide``.

Not checked here
----------------

The trials other than 31a were not routed or signed off. No trial widened the reference channel
or moved the open-row store, since none put its overflow there. The congestion was read from the
router's congestion reports and summary, not from a map drawn for each trial.
