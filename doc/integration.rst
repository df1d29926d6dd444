Causeway-TNR integration notes
==============================

Causeway-TNR is delivered as one flat hard macro, ``tnr``, for the camera
processor's stripe pipeline. Two instances run side by side on interleaved
stripes with clk at 1.2 GHz and carry 3840x2160 4:2:2 at 60 frames per
second (528.8 Msamples/s each, against the 600 that the block's two lanes
give). Each instance takes its current and reference stripes and its vectors
from the stripe reader on the west edge, sends the denoised stripe to the
sharpening stage on the east edge, and is programmed through the register
port on the north edge. The south edge abuts the frame-store fabric and has
no pins. Ports, registers and transfer rules are in the Causeway-TNR
interface document, and the function in the Causeway-TNR specification.

The block handed over is release 1.5, the compact derivative (sign-off
configuration ``tnr_compact``, commit f98823d, tag ``v1.5``). It clocks each
SRAM through a clock gate enabled by its access, holds the noise-table lock
in its register map, and fits a die of 190.944 x 127.44 um.

Hand-off views
--------------

``make handoff`` (the same as ``make compact-handoff``) builds the views
into ``build/compact/handoff/`` from the routed database
``build/compact/layout/8_final.odb``. The views that you receive come from
the routed layout that signed off in run 35
(``runs/35-compact-mend.rst``, DEF ``980dacb7...``), which the release
commit f98823d and, with the derivative built alone, commit 67f6996 rebuild
(runs 36 and 37).

======================== ======== ===================================================
file                     corner   how the chip reads it
======================== ======== ===================================================
``tnr.gds``              none     merged into the chip's GDS, with the four fakeram
                                  masters as empty cells
``tnr.lef``              none     abstract for placement and routing, with pins,
                                  obstructions and the VDD and VSS pins on M9
``tnr_ss.lib``           SS       timing model for setup and hold at 0.63 V, 100 C
``tnr_ff.lib``           FF       timing model for hold at the fast corner
``tnr.v``                none     routed netlist, without taps and fill, for flat
                                  timing and gate-level simulation
``tnr.spef``             SS       parasitics of the routed layout, for flat timing
``tnr_func.sdc``         none     the block's functional constraints
``tnr_shift.sdc``        none     the block's scan shift constraints
``coef_path_slack.txt``  SS       setup slack of each stage of the coefficient path
======================== ======== ===================================================

Each timing model is written in a session of its own, with one corner
loaded, from constraints without the ports' driving cell, so that the fast
model keeps the fast clock-to-output. You should load one model for each
corner of your own analysis and never both in one corner. The models start
at an ideal edge on the clock pins and already contain the block's clock
insertion delay and its 5% on-chip variation, so you must not derate them
again.

Every path through an SRAM rests on the kit's typical-only SRAM views, so
its slack at SS and FF is an estimate. So are the power and IR drop figures
below, which take the macro powers that the specification states.

Views read back
~~~~~~~~~~~~~~~

The views-check, one of the own checks that ``make signoff`` runs
(``make compact-own-checks``), reads ``tnr.lef`` and each model in a fresh
session, with a wrapper (``tests/views/tnr_chip.v``) that instantiates the
block and passes every port through. The wrapper's ports get the block's
own functional constraints, with the budgets moved by the mean register
arrival of the sign-off, because the models count from the clock pin. The
check then compares the worst slack of the inputs and outputs with the
sign-off's own figures in ``build/signoff/tnr_compact/``. It fails on a
missing file, on a figure that it cannot read, on a pin count that differs
between the LEF and the model, on an input other than the six unread ones
that has no path, and on a difference of more than 10 ps at a port or 25 ps
in the latest insertion delay.

The 10 ps allow for the model's tables, which are taken from the flow's own
extraction and at fixed slews, while the sign-off extracts the block itself.
The 25 ps on the insertion delay allow for the driving cell of the clock
port, which the sign-off counts and the models leave out, and for the late
derate, which the models carry and the sign-off's mean arrivals do not. The
earliest insertion in a model is only listed, because it also covers the
SRAM clock pins, which hang higher in the tree than any register.

The views of run 35, built again with the same DEF in run 37, have 222 pins
in the LEF and in each model, time 149 of the 155 inputs and all 62 outputs,
and gave these figures against the sign-off of run 37 (ps):

====== ============================= ======== ======= ==========
corner figure                        sign-off views   difference
====== ============================= ======== ======= ==========
SS     input setup (mv_data[11])     36.8     40.3    3.5
SS     input hold (scan_in[2])       25.9     34.3    8.4
SS     output setup (ref_tready)     234.9    234.9   0.0
SS     output hold (scan_out[7])     85.7     90.7    5.0
SS     clk insertion, latest         261.6    263.6   2.0
SS     cfg_clk insertion, latest     72.5     61.7    -10.9
SS     clk insertion, earliest       236.6    152.4   listed
FF     input setup (ref_tuser[1])    185.4    187.4   2.0
FF     input hold                    10.7     12.3    1.6
FF     output setup (scan_out[6])    340.8    344.9   4.1
FF     output hold (scan_out[7])     39.5     42.1    2.5
FF     clk insertion, latest         159.0    159.3   0.4
FF     cfg_clk insertion, latest     45.1     40.6    -4.4
FF     clk insertion, earliest       144.8    92.6    listed
====== ============================= ======== ======= ==========

The worst input hold at FF is at ref_tdata[18] in the sign-off and at
reg_wdata[12] in the model.

Every port agreed with the sign-off within 8.4 ps, and the check passed.
A model may therefore read a port's slack up to that much better than the
sign-off, so you should keep 8.4 ps of margin on the block's port paths
when you time the chip with the models. The
inputs cur_tlast, ref_tlast and ref_tdata[63:60] are not read by the block
and have no timing arcs. The resets are left out of the comparison, because
their bound of one clk period ignores clock latency.

Register names
~~~~~~~~~~~~~~

Every register of ``tnr.v`` keeps the name that synthesis gave it, and a
register that repair clones keeps its original's whole name with a suffix.
The final layout stage fails when a register of the routed netlist carries
no synthesized register's name, and the clones check among the own checks
prints the registers with new names and their originals. The layout of run 35 has none: its
14,310 registers match the synthesized netlist, and the 100 spare flops
(section Spare cells) are left out of the comparison. The slack table of the
coefficient path sorts registers by the start of their names, so a clone is
counted with the stage of its original.

Outline and pins
----------------

The die is 190.944 x 127.44 um (24,334 um2), with the core 2.16 um inside
it. The outline is set by the specification's die-area limit, and the cells
fill 69.5% of the core at the start. The ports keep release 1.0's names,
edges, groups and order, and the sign-off's frozen check holds them to
release 1.0's routed layout, which ``make signoff`` builds as a reference
only. Pins are placed by edge:

====== ============================================================== ======
edge   ports                                                          pins
====== ============================================================== ======
west   ``mv_``, ``cur_`` and ``ref_``, in that order from north       107
       to south
east   ``out_`` (the stream and out_underrun)                         18
north  ``reg_``, clk, cfg_clk, rst_n, cfg_rst_n, ``scan_``            97
south  none                                                           0
====== ============================================================== ======

The west pins step by 1.086 um, from 4 um below the north edge of the core
to 4 um above its south edge, and 76 of them stand on M6 over the reference
SRAMs. The north pins have a pitch of 0.96 um, centred on the edge, and the
east pins stand beside the open-row store. You route to the pin places of
the LEF in the hand-off. Signals use M2 to M7 only, and M8 and M9 carry the
supplies.

Supplies
--------

VDD and VSS are the block's pins on its M9 straps, eight pairs across the
die at a 21.6 um pitch, which run the whole height of the block and sit on
M8 straps at half that pitch. The top joins them on M9.

The static drop inside the block is held to the specification's 3% of the
supply, with the macro powers that the specification gives at 1.2 GHz
(4.8 mW per 256x128, 3.6 mW per 256x64, 2.4 mW per 128x64 and 0.6 mW per
64x28 macro) fed over all its M9 pins. Because the drops of the levels add,
the top's own grid must keep its drop to the M9 pins within what is left of
the chip's budget for this rail.

================================================ ================
figure (sign-off, run 35)                        value
================================================ ================
power at TT on the workload                      69.15 mW
of which the macros                              41.0 mW
static IR drop, VDD and VSS                      1.77%, 1.44%
================================================ ================

Two instances take 138.3 mW at TT on the workload, within the 160 mW that
the chip's power plan gives the noise reducer. A macro is charged only in
the cycles in which its clock gate is open.

Clocks and timing
-----------------

clk (833 ps, 1.2 GHz) and cfg_clk (200 MHz) are asynchronous to each other,
and both enter on the north edge. Every port budget of the interface
document counts from the mean clock arrival at the port registers, so the
top's own budget for a path into the block ends at that arrival. The budgets
outside the block are:

============================================== ========= ======== ========
ports                                          clock     func     shift
============================================== ========= ======== ========
``cur_`` and ``mv_`` inputs                    clk       333 ps   4.0 ns
``ref_`` inputs                                clk       417 ps   4.0 ns
ref_tready, mv_ready, ``out_`` outputs         clk       333 ps   4.0 ns
``reg_`` inputs and outputs                    cfg_clk   2.0 ns   4.0 ns
scan_in[6:0], scan_out[6:0]                    clk       333 ps   5.0 ns
scan_in[7], scan_out[7]                        cfg_clk   2.0 ns   5.0 ns
rst_n, cfg_rst_n to their synchronizers        none      833 ps   833 ps
============================================== ========= ======== ========

Paths between clk and cfg_clk are bounded to 833 ps without clock latency.
The block's figures at the sign-off of runs 35 and 37 (the same DEF) are:

================================================ ================
figure (sign-off)                                value
================================================ ================
worst setup at SS                                +30.2 ps
worst hold at SS, FF                             +21.6 ps, +5.8 ps
clk insertion delay at SS, mean                  247 ps
cfg_clk insertion delay at SS, mean              72 ps
clk skew (SS)                                    25.0 ps
port registers about the mean arrival (SS)       7.1 ps
clock slew at TT                                 25.4 ps
================================================ ================

The top must balance the clock to its own flops against the block's
insertion delay, which the timing models contain (section Views read back
gives its range at each corner). Counts at the ports that cross between the
clocks are set in nanoseconds by cfg_clk, so a snapshot is taken 17 to 23
clk cycles after its cur_tuser (interface document, section Access rules).

Each SRAM clock pin is clocked through a clock gate of its own inside the
block, enabled by the cycle's access, and the overlap-add's open-row port
registers are clocked through gates (specification, section Power-recovered
grade). The gates change nothing at the ports, and the top sees only the
clock pins' arrivals. Two things follow for the chip's own flows:

- In a gate-level simulation of the chip with ``tnr.v``, the kit's SRAM
  models keep their last read data while a macro's gate is closed rather
  than showing X, so a simulation of the chip cannot see a read of a macro
  that was not accessed. The block's assertions at each register that takes
  read data state that this does not happen, and they run in the block's
  RTL simulations only.
- scan_en opens every macro clock gate and the open-row port gates, so in
  shift mode every flop and macro is clocked.

Resets
------

rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside,
and each must be low for at least four periods of its own clock. Asserting
rst_n alone idles the clk domain and keeps the registers, and asserting
cfg_rst_n alone returns the registers to their defaults (interface
document, section Resets).

Stripe reader and register master
---------------------------------

The stripe reader and the register master must follow these rules of the
Causeway-TNR interface document:

- The stripe reader numbers the stripes that it sends to the block modulo 16
  and sends the number with each stripe mark on cur_tuser, ref_tuser and
  mv_data. The block pairs the three streams by that number, and each stream
  must stay within 12 stripes behind and 3 stripes ahead of the current
  stream (section Stripe numbers).
- If rst_n hides the cur_tuser of a stripe, its reference and vector stripes
  are dropped and the next stripe is blended with its own, so the stripe
  reader need not be reset with the block. It must restart its streams only
  after a reset that hides the starts of more than 12 consecutive stripes
  (sections Stripe numbers and Resets).
- The register master must load the noise tables only while the block is
  idle. A read or write of NT_DATA is granted only while CTRL.ENABLE is 0, no
  stripe is in progress and no snapshot is pending, and otherwise it ends
  with reg_err and has no effect. You repeat the access until it completes
  without reg_err, and you load all 64 entries of both tables before the
  first stripe is enabled, because the tables are not reset (sections Noise
  tables and Table access and block processing).

The noise-table registers are these (section Registers):

============ ======= ==========================================================
register     address fields for the register master
============ ======= ==========================================================
NT_INDEX     0x10    [5:0] INDEX, [8] TABLE, [9] SINGLE, reset 0
NT_DATA      0x14    [27:0] {b, a} of entry INDEX of the tables that TABLE and
                     SINGLE choose
NT_LOCK      0x18    [0] LOCK, NT_DATA writes refused while set, reset 0
STATUS       0x08    [2] LOCKED, equal to LOCK
============ ======= ==========================================================

A read of NT_DATA returns table TABLE. A write with SINGLE = 0 reaches both
tables, and a write with SINGLE = 1 reaches table TABLE alone (section Noise
tables). Lane 0 reads table 0 and lane 1 reads table 1, so the block gives
the specified function only while both tables hold equal entries. Your
software loads the tables with SINGLE = 0, or loads each with the same
entries under SINGLE = 1. A driver that writes ones into bits 9:8 of
NT_INDEX sets SINGLE and TABLE and loads table 1 alone, so it must write 0
there.

Firmware that has loaded the tables for a scene sets LOCK. A table write
then completes at once with reg_err and changes no table, with the latency
of a write refused while ENABLE is 1. NT_LOCK is reset by cfg_rst_n and kept
through rst_n alone, so the stop write (CTRL = 0) leaves it set. Because a
refusal for the lock and one for a busy block both give reg_err, a driver
that repeats a table write until it completes reads STATUS.LOCKED first.

Scan
----

Scan shift runs at 100 MHz on both clocks with scan_en high. There are eight
chains, scan_in[i] to scan_out[i], stitched by location after placement and
again in the order of the clock tree once it is built. Chains 0 to 6 are on
clk and chain 7 on cfg_clk, which holds the LOCK register. ASAP7's scan
flops have only an inverted output, so a chain may invert its data, and the
test program must take each chain's length and polarity from the chain
report that the scan-shift check writes
(``build/compact/checks/scan_shift/chains.txt``). On the layout of run 35
each clk chain has 2,022 flops and chain 7 has 156, and no chain inverts. In
functional mode scan_out carries the last flop of its chain and has no
defined value.

Spare cells
-----------

The block carries 50 islands of spare cells on a 17 um grid, 800 spare
cells and 50 tie cells, none of them used, for later metal revisions of
release 1.5. Each island holds two inverters, two NAND2, two NOR2, an AOI21,
OAI21, AOI22, XOR2, XNOR2, AND2, OR2, a BUFx8, two scan flops and a tie
cell. In the layout of run 35, 95% of the cell area lies within 11.9 um of
an island and no cell farther than 24.8 um (specification, section Compact
derivative).

Every spare's instance name begins with ``spare_``. Its inputs are tied low
by the island's tie cell and its outputs are left open. The spare flops have
their clock tied, take no clock power and sit on no chain. A metal revision
made from the spares changes metal and via masks only, so the chip keeps the
base-layer masks of release 1.5.

Releases 1.0 to 1.4
-------------------

Releases 1.0 to 1.4 are no longer handed over, because they have two
defects (review findings D1 and D2) that release 1.5 is free of:

- D1 (late reference pairing). A block looked up in the cycle after its
  reference stripe is paired late, or after a mark ahead has passed its
  stripe, is blended with the rows of the stripe two before instead of being
  an underrun (R = C, counted in UNDERRUNS).
- D2 (skipped stripe's status). The snapshot of a stripe skipped with
  CTRL.ENABLE = 0 returns STATUS with BUSY set and IDLE clear (0x102 where
  0x101 is due).

Release 1.5's testbench checks both in its runs refskip and heights (checks
document, section Checks on the compact derivative). A chip built from the
views of releases 1.0 to 1.4 must take release 1.5's views. These have their
own outline, pin places, netlist and base layers, so such a chip takes new
masks for every layer and routes to the pins of release 1.5's LEF. The
files of releases 1.0 to 1.4 stay in the tree, outside the build, sign-off
and hand-off, and run at commit f98823d (tag ``v1.5``).
