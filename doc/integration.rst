Causeway-TNR integration notes
==============================

Causeway-TNR is delivered as one flat hard macro, ``tnr``, for the camera
processor's stripe pipeline. Three instances run side by side on interleaved
stripes. Each instance takes its current and reference stripes and its
vectors from the stripe reader on the west edge, sends the denoised stripe to
the sharpening stage on the east edge, and is programmed through the register
port on the north edge. The south edge abuts the frame-store fabric and has no
pins. Ports, registers and transfer rules are in the Causeway-TNR interface
document, and the function in the Causeway-TNR specification.

Hand-off views
--------------

``make handoff`` rebuilds every view from the RTL into ``build/handoff/``.
The views that you receive come from the routed database of commit 010e1da,
which signed off in the whole sign-off run recorded as run 10
(``runs/10-stripe-numbers-signoff.rst``). The release commit of version 1.0,
23d99bb, rebuilds the same DEF and netlist and passed the release run
(run 11). These are the views of release 1.0, and release 1.1 has views of
its own (section Release 1.1).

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

Each timing model is written in a session of its own, with one corner loaded,
from constraints without the ports' driving cell, so that the fast model keeps
the fast clock-to-output. You should load one model for each corner of your
own analysis and never both in one corner. The models start at an ideal edge
on the clock pins and already contain the block's clock insertion delay and
its 5% on-chip variation, so you must not derate them again.

Every path through an SRAM rests on the kit's typical-only SRAM views, so its
slack at SS and FF is an estimate. This covers the SRAMs' minimum period
(0.843 ns) and the macro share of the power at the typical corner (58.7 mW
of 81.9 mW in run 10). The worst port paths in the table below start and end
at registers of the block, so they rest on no SRAM view.

Views read back
~~~~~~~~~~~~~~~

``make views-check`` reads ``tnr.lef`` and each model in a fresh session,
with a wrapper (``tests/views/tnr_chip.v``) that instantiates the block and
passes every port through. The wrapper's ports get the block's own functional
constraints, with the budgets moved by the mean register arrival of the
sign-off, because the models count from the clock pin. The target then
compares the worst slack of the inputs and outputs with the sign-off's own
figures in ``build/signoff/tnr/``. It fails on a missing file, on a figure
that it cannot read, on a pin count that differs between the LEF and the
model, on an input other than the six unread ones that has no path, and on a
difference of more than 10 ps at a port or 25 ps in the latest insertion
delay.

The 10 ps allow for the model's tables, which are taken from the flow's own
extraction and at fixed slews, while the sign-off extracts the block itself.
The 25 ps on the insertion delay allow for the driving cell of the clock
port, which the sign-off counts and the models leave out, and for the late
derate, which the models carry and the sign-off's mean arrivals do not. The
earliest insertion in a model is only listed, because it also covers the
SRAM clock pins, which hang higher in the tree than any register. The views of
run 10 gave these figures (ps):

====== =========================== ======== ======= ==========
corner figure                      sign-off views   difference
====== =========================== ======== ======= ==========
SS     input setup (ref_tuser[2])  56.9     61.4    4.6
SS     input hold (scan_in[0])     29.5     35.0    5.6
SS     output setup (out_tuser[3]) 244.3    243.8   -0.5
SS     output hold (reg_rdata[28]) 88.8     93.6    4.8
SS     clk insertion, latest       263.0    263.7   0.7
SS     cfg_clk insertion, latest   81.1     65.9    -15.2
SS     clk insertion, earliest     221.8    142.6   listed
FF     input setup (ref_tuser[1])  228.8    230.0   1.2
FF     input hold (reg_wdata[10])  12.3     12.9    0.6
FF     output setup (out_tuser[3]) 404.5    405.6   1.1
FF     output hold (reg_rdata[28]) 41.7     44.4    2.7
FF     clk insertion, latest       158.0    158.8   0.8
FF     cfg_clk insertion, latest   46.7     40.6    -6.1
FF     clk insertion, earliest     129.0    83.8    listed
====== =========================== ======== ======= ==========

Note that the models read hold at the inputs up to 5.6 ps better than the
sign-off, so you should keep that much hold margin into the block. The inputs
cur_tlast, ref_tlast and ref_tdata[63:60] are not read by the block and have
no timing arcs. The resets are left out of the comparison, because their
bound of one clk period ignores clock latency.

Register names
~~~~~~~~~~~~~~

Every register of ``tnr.v`` keeps the name that synthesis gave it, and a
register that repair clones keeps its original's whole name with a suffix.
The final layout stage fails when a register of the routed netlist carries no
synthesized register's name, and ``make clones`` prints the registers with
new names and their originals. The layout of run 10 has none. The slack table
of the coefficient path sorts registers by the start of their names, so a
clone is counted with the stage of its original.

Outline and pins
----------------

The die is 213.84 x 142.56 um at the frozen outline (54.3% starting
utilization), with the core 2.16 um inside it. Pins are placed by edge:

====== ===================================================================
edge   ports
====== ===================================================================
west   ``mv_``, ``cur_`` and ``ref_``, in that order from north to south
east   ``out_`` (the stream and out_underrun)
north  ``reg_``, clk, cfg_clk, rst_n, cfg_rst_n, ``scan_``
south  none
====== ===================================================================

Signals use M2 to M7 only, and M8 and M9 carry the supplies.

Supplies
--------

VDD and VSS are the block's pins on its M9 straps, which run across the whole
block at a 21.6 um pitch and sit on M8 straps at half that pitch. The top
joins them on M9. The static drop inside the block is held to the
requirement's 3% of the supply with the macro powers that the requirement
states (3.0 mW per 256x64, 4.0 mW per 256x128, 2.0 mW per 128x64 and 0.5 mW
per 64x28 macro), fed over all its M9 pins. Because the drops of the levels
add, the top's own grid must keep its drop to the M9 pins within what is left
of the chip's budget for this rail.

Clocks and timing
-----------------

clk (1.0 GHz) and cfg_clk (200 MHz) are asynchronous to each other, and both
enter on the north edge. Every port budget of the interface document counts
from the mean clock arrival at the port registers, so the top's own budget
for a path into the block ends at that arrival:

============================ ==========
figure (sign-off, SS)        value
============================ ==========
clk insertion delay, mean    240 ps
cfg_clk insertion delay      81 ps
clk skew                     41 ps
port register spread         18 ps
============================ ==========

The top must balance the clock to its own flops against these arrivals. The
timing models already contain the insertion delay. The figures are from the
whole sign-off of commit 010e1da (run 10).

Resets
------

rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside, and
each must be low for at least four periods of its own clock. Asserting rst_n
alone idles the clk domain and keeps the registers, and asserting cfg_rst_n
alone returns the registers to their defaults.

Stripe reader and register master
---------------------------------

The stripe reader and the register master must follow three rules of the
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

Scan
----

Scan shift runs at 100 MHz on both clocks with scan_en high. There are eight
chains, scan_in[i] to scan_out[i], stitched by location after placement.
Chains 0 to 6 are on clk and chain 7 on cfg_clk. ASAP7's scan flops have only
an inverted output, so a chain may invert its data, and the test program must
take each chain's length and polarity from the chain report that
``make scan-shift`` writes (``build/scan_shift/chains.txt``). In functional
mode scan_out carries the last flop of its chain and has no defined value.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 01, the read select for the second noise
table. For the chip it changes the register map alone.

NT_INDEX gains TABLE in bit 8 and SINGLE in bit 9, and an NT_DATA access
reaches the table that they choose. A read returns table TABLE, where 1.0
always returned table 0, and a write with SINGLE set reaches table TABLE
alone (interface document, sections Noise tables and Changes in release
1.1).

Lane 0 reads table 0 and lane 1 reads table 1, so the block gives release
1.0's function only while both tables hold equal entries. Your software must
load the tables with SINGLE = 0, which writes both as 1.0 did, or use
SINGLE = 1 to load each table apart with the same entries. A driver written
for 1.0 that writes ones into bits 9:8 of NT_INDEX sets SINGLE and TABLE
and loads table 1 alone, so it must be changed to write 0 there.

The ports, pins, pin order, outline and timing budgets are those of release
1.0. The new registers are scan flops on the chain of their own clock, with the names
that synthesis of the changed RTL gives them, so the chain lengths of 1.1
differ from those of 1.0 and the test program must take them from the chain
report of release 1.1.

``make eco01-handoff`` builds the views of release 1.1 into
``build/eco01/handoff/`` from the ECO database, which is release 1.0's routed
database with the ECO applied. They are the same files as in section
Hand-off views and are read the same way. ``make handoff`` still builds
release 1.0's views into ``build/handoff/``. The other figures in this
document are release 1.0's. Those of release 1.1 (run 12) differ as follows:

=========================== ======================= =======================
figure                      release 1.0             release 1.1
=========================== ======================= =======================
placed cells                55,869                  55,949
scan chain 3 (clk)          2,021 flops             2,025 flops
scan chain 7 (cfg_clk)      153 flops               155 flops
worst setup and hold        +36.0 ps SS, +6.9 ps FF unchanged
view read-back at the ports within 5.6 ps           within 5.2 ps
=========================== ======================= =======================

Every other chain keeps its length and polarity, and chains 3 and 7 keep
their polarity, because each gained an even number of flops.

Release 1.2: speed grade 1200
-----------------------------

Release 1.2 is the 1200 grade: release 1.1's function with clk at 1.2 GHz
(833 ps), in release 1.0's outline with 1.0's ports, pin shapes and pin
order, so you can place either grade in the same place. Two instances carry
3840x2160 4:2:2 at 60 frames per second (528.8 Msamples/s each, against 600
at two lanes), where three 1.0 GHz instances are needed. cfg_clk stays at
200 MHz, and both clocks shift scan at 100 MHz.

For the chip the grade differs in its clock, its port budgets, its power and
its views. Every clk port budget keeps 1.0's share of the period, because the
stripe reader and the sharpening stage run on clk and speed up with it:

=========================================== ============ ============
budget outside the block (func)             release 1.1  release 1.2
=========================================== ============ ============
``cur_`` and ``mv_`` inputs                 400 ps       333 ps
``ref_`` inputs                             500 ps       417 ps
ref_tready, mv_ready, ``out_`` outputs      400 ps       333 ps
scan_in[6:0], scan_out[6:0]                 400 ps       333 ps
``reg_`` inputs and outputs (cfg_clk)       2.0 ns       2.0 ns
crossings and resets, bound                 1.0 ns       833 ps
=========================================== ============ ============

The clock figures for the top (sign-off at SS, run 16) are a mean clk
insertion delay of 231 ps, a cfg_clk insertion delay of 102 ps, a clk skew
of 31 ps and a port register spread of 11 ps. The top must balance its clock
against these arrivals, as for release 1.0.

The power at TT on the workload is 99.2 mW, against 81.9 mW for release 1.0,
of which the macros take 70.1 mW at the stated macro powers scaled by 1.2
(4.8 mW per 256x128, 3.6 mW per 256x64, 2.4 mW per 128x64 and 0.6 mW per
64x28 macro). The static drop inside the block is 1.91% on VDD and 1.92% on
VSS, against 1.59% and 1.60%, so the top's own grid has less of the chip's
budget left for this rail.

The counts at the ports in clk cycles are release 1.1's, except those that
cross to cfg_clk: a snapshot is taken 17 to 23 clk cycles after its
cur_tuser at 1.2 GHz (interface document, section Access rules). The scan
chains have the lengths and polarities of the grade's own chain report.

``make g1200-handoff`` builds the grade's views into ``build/g1200/handoff/``
from its routed database. They are the same files as in section Hand-off
views, with the grade's constraints as ``tnr_func.sdc`` and
``tnr_shift.sdc``, and are read the same way. ``make handoff`` and
``make eco01-handoff`` still build the views of releases 1.0 and 1.1.

Release 1.3: power-recovered 1200 grade
---------------------------------------

Release 1.3 is the 1200 grade of release 1.2 at lower power: the same
function, clocks, port budgets, outline, ports, pin shapes and pin order, so
it takes release 1.2's place without a change at the top. Each SRAM clock pin
is clocked through a clock gate of its own, enabled by the cycle's access, and
the overlap-add's open-row port registers are clocked through gates
(specification, section Power-recovered grade).

For the chip it differs in its power, its clock arrivals, its cell count and
its views:

=========================================== ============= =============
figure                                      release 1.2   release 1.3
=========================================== ============= =============
power at TT on the workload, mW             99.2          69.7
of which the macros, mW                     70.1          41.0
static IR drop, VDD and VSS                 1.91%, 1.92%  1.53%, 1.54%
clk insertion delay, mean (SS), ps          231           238
cfg_clk insertion delay (SS), ps            102           93
clk skew (SS), ps                           31            38
port register spread (SS), ps               11            21
worst setup at SS, hold at FF, ps           +14.7, +6.0   +20.9, +6.0
cells placed                                58,417        58,093
view read-back at the ports, within ps      4.9           6.8
=========================================== ============= =============

Two instances take 139.4 mW at TT on the workload, within the 160 mW that
the chip's power plan gives the noise reducer. The figures of release 1.3 are
from the sign-off of run 25 (clean checkout of commit 682802a, the same layout as run 24). The macro power still rests on the stated
macro figures and on the kit's typical-only SRAM views, and a macro is now
charged only in the cycles in which its gate is open.

The gated macro clocks change nothing at the ports, but three things in the
chip's own flows:

- Gate-level simulation of the chip with the block's routed netlist: while a
  macro's gate is closed, the kit's SRAM models keep their last read data
  rather than showing X, so a simulation of the chip cannot see a read of a
  macro that was not accessed. The block's own assertions at each register
  that takes read data state that this does not happen, and they run in the
  block's RTL simulations only.
- Scan: scan_en opens every macro clock gate and the open-row port gates, so
  in shift mode every flop and macro is clocked, as in release 1.2. The chains
  keep release 1.2's count and clocks, and the test program takes their
  lengths and polarities from the grade's own chain report.
- The clock gates sit inside the block, ahead of the macros. The timing
  models contain them, and the top sees only the clock pins' arrivals above.

The views of release 1.3 come from the routed database that the release
commit 0be73f6 rebuilds (run 26, the DEF of run 24). ``make g1200lp-handoff`` builds the views of release 1.3 into
``build/g1200lp/handoff/`` from the grade's routed database, with the grade's
constraints as ``tnr_func.sdc`` and ``tnr_shift.sdc``. They are the files of
section Hand-off views, each timing model written in a session with one
corner loaded, and are read the same way. The views-check reads them back
against the grade's sign-off (checks document, section Checks on the
power-recovered grade). ``make handoff``, ``make eco01-handoff`` and
``make g1200-handoff`` still build the views of releases 1.0, 1.1 and 1.2.

Release 1.4: spare-cell base and ECO 02
---------------------------------------

Release 1.4 comes as two signed-off databases. The spare-cell base is the
power-recovered grade laid out anew with 56 islands of spare cells: its base
layers are the ones that the chip tapes out. ECO 02, the table lock, is its
metal revision, made from 21 of those spares. Both keep release 1.3's clocks,
port budgets, outline, ports, pin shapes and pin order, so either takes
release 1.3's place without a change at the top.

For the chip the base differs from release 1.3 in its clock arrivals and its
cell count, and ECO 02 adds one register to the register port:

=========================================== ============= ============= =============
figure                                      release 1.3   base          ECO 02
=========================================== ============= ============= =============
power at TT on the workload, mW             69.7          69.07         69.07
static IR drop, VDD and VSS                 1.53%, 1.54%  1.52%, 1.54%  1.52%, 1.54%
clk insertion delay, mean (SS), ps          238           228           228
cfg_clk insertion delay (SS), ps            93            102           102
clk skew (SS), ps                           38            27            27
port register spread (SS), ps               21            9.5           9.5
worst setup at SS, hold at FF, ps           +20.9, +6.0   +23.2, +6.3   +24.3, +6.3
cells placed                                58,093        59,418        59,418
of which spare cells and their ties         none          952           931 unused
=========================================== ============= ============= =============

The figures of the base and ECO 02 are from the sign-offs of runs 27 and 28
(working tree of commits fc78c9f and 27f6cfa).

What ECO 02 changes for the chip:

- The register port gains NT_LOCK at 0x18 and STATUS.LOCKED (interface
  document, section Changes in release 1.4). Firmware that loads the noise
  tables for a scene sets LOCK, and a table write then completes at once
  with reg_err, with the latency of a write refused while ENABLE is 1.
  NT_LOCK is reset by cfg_rst_n and kept through rst_n alone.
- The LOCK register is a spare scan flop on the cfg_clk leaf beside the
  register port, spliced into chain 7 just ahead of
  ``u_regs.reg_rdata[16]``. Chain 7 grows from 155 to 156 flops. The test
  program takes the chains' lengths and polarities from ECO 02's own chain
  report.
- A revision of the base to ECO 02 changes 13 masks: M1 to M7 and the vias
  V1 to V6. No base layer changes, no cell is added, removed, moved or
  resized, and 44 nets are routed again. The used spares and the masks are listed by
  ``make eco02-report``.
- The spares that ECO 02 leaves unused (931 cells, with their ties) stay
  available for a further revision. The five AND2 spares nearest the
  register port are used.

The views of the base and of ECO 02 are built with ``make spare-handoff``
into ``build/spare/handoff/`` and ``make eco02-handoff`` into
``build/eco02/handoff/``. They are the files of section Hand-off views,
each timing model written in a session with one corner loaded, and the
views-check reads each back against its own sign-off (checks document,
sections Checks on the spare-cell base and Checks on ECO 02): the base's
ports agree within 8.2 ps, and ECO 02's within 7.1 ps.

Release 1.5: compact derivative
-------------------------------

Release 1.5 is release 1.4's function, with the table lock of ECO 02 in the
RTL, in a die of 190.944 x 127.44 um (24,334 um2) where releases 1.0 to 1.4
take 213.84 x 142.56 um. It is a new base-layer tape-out with a netlist and
spare islands of its own, so a chip that moves from release 1.4 to 1.5 takes
new masks for every layer. It keeps release 1.4's clocks, port budgets,
register map (NT_LOCK at 0x18 and STATUS.LOCKED, interface document, section
Changes in release 1.4) and every limit of the power-recovered grade.

What differs for the chip:

- The outline is 22.9 um narrower and 15.1 um lower. The ports keep release
  1.0's names, edges, groups and order, but not their places. The west pins
  step by 1.086 um where release 1.0's stepped by 1.16 um, from 4 um below
  the north edge of the core to 4 um above its south edge, and 76 of them
  stand on M6 over the reference pair. The north pins keep their pitch of
  0.96 um, centred on the shorter edge, and the east pins theirs beside the
  open-row store. The pin places of the LEF in the hand-off are the ones to
  route to.
- The table lock is in the RTL, so LOCK is a synthesized register of the
  cfg_clk chain rather than a spare flop spliced in. The chains keep their
  count and clocks. The test program takes their lengths and polarities from
  the derivative's own chain report.
- The spares are 50 islands on a 17 um grid (800 spare cells and 50 tie
  cells, none used), with 95% of the cell area within 11.9 um of an island
  and none farther than 24.8 um. A later metal revision of release 1.5 is
  made from these.
- The supply pins on M9 keep their pitch of 21.6 um, eight pairs across the
  die, and run the height of the smaller die.

- Two defects of releases 1.0 to 1.4 are mended in the RTL of release 1.5
  (section Defects of releases 1.0 to 1.4 below).

=========================================== ============= ============= =============
figure                                      release 1.4   release 1.5   limit
                                            base
=========================================== ============= ============= =============
die area, um2                               30,485        24,334        24,388
power at TT on the workload, mW             69.07         69.15         80
static IR drop, VDD and VSS                 1.52%, 1.54%  1.77%, 1.44%  3%
clk skew (SS), ps                           27            25.0
port register spread (SS), ps               9.5           7.1           41.65
worst setup at SS, hold at FF, ps           +23.2, +6.3   +30.2, +5.8
cells placed                                59,418        58,609        108,600
of which spare cells and their ties         952           850
hold buffers                                1,228         333
=========================================== ============= ============= =============

The figures of release 1.5 are from the sign-off of run 35 (working tree of
commit 1ad093b). The views are built with ``make compact-handoff``
into ``build/compact/handoff/``, each timing model written in a session with
one corner loaded, and the views-check reads them back against the
derivative's sign-off (checks document, section Checks on the compact
derivative): the ports agree within 8.4 ps.

Defects of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 have two defects that release 1.5 mends in its RTL.
Neither shows while the stripe reader keeps the reference lead of the
interface document (section Streams) and the block is enabled.

========================= ================================================= =================
defect                    what the chip sees in releases 1.0 to 1.4          mended in
========================= ================================================= =================
late reference pairing    A block fetched in the cycle after its reference  release 1.5
                          stripe is paired late, or after a mark ahead has
                          passed its stripe, is blended with the rows that
                          the stripe two before left in the row slots
                          instead of being an underrun. Most samples of its
                          footprint can be wrong (50 of 64, by up to 25
                          codes, in one case), UNDERRUNS counts one block
                          fewer, and out_underrun is set there only where
                          neighbouring blocks are underruns.
skipped stripe's status   A snapshot of a stripe that reads ENABLE = 0      release 1.5
                          returns BUSY = 1 and IDLE = 0, so STATUS reads
                          busy after each skipped stripe until the next
                          table access.
========================= ================================================= =================

On releases 1.0 to 1.4 a driver that waits for IDLE while the block is
stopped and video still flows reads the status of a table access (an
NT_DATA read), which these releases return correctly, instead of the
snapshot's. A reference stripe that is paired late, or a stripe that a
mark ahead passes, gives wrong samples in at most one block, the one whose
lookup falls in the cycle after the stream moves to that stripe. A source
that keeps the reference lead and sends every reference stripe never meets
it.

