Causeway-TNR specification
==========================

Causeway-TNR is the temporal noise reducer of the camera processor. It takes a
stripe of the current frame and the same stripe of the previous denoised frame,
transforms half-overlapped 8x8 blocks of both with a DCT, and pulls every
coefficient of the current block toward the motion-shifted reference by a
Wiener gain. The result is transformed back, windowed and overlap-added into
the denoised stripe, which also becomes the next frame's reference. Three
instances on interleaved stripes cover 3840x2160 at 60 frames per second in
4:2:2.

The block is a flat ASAP7 macro of about 50,000 cells and ten SRAM macros,
closed at 1.0 GHz. Its ports, registers and transfer rules are given in the
Causeway-TNR interface document. The reference model in ``model/`` is bit-exact
to this specification, and wherever the two disagree the model is the
reference until the specification is corrected.

The sections from Speed grade 1200 onwards give what each later release
changes. The block that is handed over is release 1.5, the compact
derivative (section Compact derivative), with clk at 1.2 GHz, so that two
instances cover the same format. Releases 1.0 to 1.4 are no longer handed
over.

Stripe geometry
---------------

A stripe row holds 272 samples (stripe columns 0 to 271). The 256 output
columns are stripe columns 8 to 263, and output column j is stripe column
j + 8. The eight columns on each side are overlap that is read but never
written. The stripe height H is set by the ROWS register, a multiple of 4 from
16 to 4096, and a stripe has H rows in and H rows out.

Blocks are 8x8 samples at a stride of 4 in both directions. A block row has
65 blocks at x = 4, 8, ..., 260 (block index bx = x/4 - 1), and a stripe has
H/4 - 1 block rows at y = 0, 4, ..., H - 8. Blocks at x = 0 and x = 264 would
reach no output column and are not processed. Blocks are processed, and their
vectors are numbered, in raster order: block k = 65 y/4 + bx.

Every output sample is covered by two blocks horizontally. Rows 4 to H - 5
are also covered by two block rows, while the top four and the bottom four
rows are covered by the first and the last block row alone. The window of
those two block rows is 1 over the outer half, so the stripe needs no padded
block row.

Block schedule and throughput
-----------------------------

Each transform passes LANES coefficients a cycle, so a block takes 64/LANES
cycles. Block row y starts once input row y + 7 is complete and processes its
65 blocks back to back.

========================== =============== ===============
quantity                   LANES = 2       LANES = 4
========================== =============== ===============
cycles a block             32              16
cycles a block row         2,080           1,056
cycles of four input rows  2,176           1,088
rated input pace           1 sample / 2    1 sample / 1
samples a second at 1 GHz  500 M           1,000 M
========================== =============== ===============

At LANES = 4 two lane pairs work on adjacent blocks in lockstep, so a block row
takes 33 slots of 32 cycles and each table read serves two lanes. Three lanes
would not divide 64 coefficients evenly and are not supported. LANES = 2 is
the built configuration, and the only one that the RTL implements, because
the block pipeline and the sequencer are written for one lane pair. Any other
value stops elaboration with a message.

One instance must carry 3840 x 2160 x 2 x 60 / 3 x 272/256 = 352.5 Msamples/s,
so LANES = 2 leaves a 30% margin. The block row is 96 cycles (4.4%) shorter
than the four input rows that release the next one.

Arithmetic
----------

All intermediate values are integers. In the formulas, ``>>`` is an
arithmetic right shift (floor), so ``(v + 2^(s-1)) >> s`` rounds half up.
``sat16`` clamps to [-32768, 32767] and ``clip`` to [0, 1023].

================= ================ ==========================================
value             format (bits)    note
================= ================ ==========================================
sample s          unsigned 10      stream data, 0 to 1023
coefficient C, R  signed 16        forward transform output
D = C - R         signed 17
D2 = D * D        unsigned 32
block sum Ssum    unsigned 16      sum of the 64 current samples
a                 unsigned 16      noise table entry, bits 15:0
b                 unsigned 12      noise table entry, bits 27:16
N                 unsigned 19
G                 unsigned 12      gain, fraction of 4096
Z                 signed 16        blended coefficient
u                 signed 20        inverse transform after the column pass
e                 signed 22        16 times the centred sample
v, h, acc         signed 16        windowed and overlap-added values
================= ================ ==========================================

Transform table
~~~~~~~~~~~~~~~

Both transforms use one integer table, T[k][n] = round(1024 c_k cos((2n + 1)
k pi / 16)) with c_0 = 1/sqrt(8) and c_k = 1/2 otherwise. The row index k is
the frequency and n the sample::

    k = 0:  362  362  362  362  362  362  362  362
    k = 1:  502  426  284  100 -100 -284 -426 -502
    k = 2:  473  196 -196 -473 -473 -196  196  473
    k = 3:  426 -100 -502 -284  284  502  100 -426
    k = 4:  362 -362 -362  362  362 -362 -362  362
    k = 5:  284 -502  100  426 -426 -100  502 -284
    k = 6:  196 -473  473 -196 -196  473 -473  196
    k = 7:  100 -284  426 -502  502 -426  284 -100

The squared norm of every row lies within 0.03% of 2^20, so a forward and
inverse pass has no visible gain. The 10-bit scale is needed because the
output becomes the next reference: with 8-bit constants (91 in rows 0 and 4)
the DC gain of a pass is 1.0218, and a static scene drifts by about 2% a frame.

Forward transform
~~~~~~~~~~~~~~~~~

The current and the reference block of samples s[i][j] (row i, column j) are
transformed alike::

    x[i][j] = s[i][j] - 512
    Y[i][l] = (sum_j T[l][j] * x[i][j] + 32) >> 6
    X[k][l] = sat16((sum_i T[k][i] * Y[i][l] + 4096) >> 13)

X is twice the orthonormal DCT of the centred block. The coefficient index is
q = 8k + l, with k the vertical and l the horizontal frequency.

Noise level and gain
~~~~~~~~~~~~~~~~~~~~

The block has two noise tables. Lane 0 blends the even vertical frequencies
and reads table 0, and lane 1 blends the odd ones and reads table 1, so the
entry of coefficient q is read from table (q / 8) mod 2, which is k mod 2.
Entry q of that table holds a in bits 15:0 and b in bits 27:16. For each
coefficient of a block::

    D  = C - R
    D2 = D * D
    N  = a + ((b * Ssum + 512) >> 10)
    S  = D2 + N
    G  = 0                                      if D = 0
    Q  = min(floor(D2 * 2^13 / S), 8191)        otherwise
    G  = min((Q + 1) >> 1, 4095)
    Z  = sat16(R + ((G * D + 2048) >> 12))

Q is the 13-bit quotient of a restoring division, which needs no
normalization because D2 is never larger than S. It yields 8191 where D2
equals S (N = 0). The gain saturates at 4095 whenever D2 >= 8191 N, and it
must never wrap, since a wrapped gain replaces a moving edge by the old frame.

The term (b Ssum) >> 10 equals b times the block mean over 16. Because X is
twice the orthonormal DCT, white noise of variance sigma^2 on the current
frame adds 4 sigma^2 to D2 on average. You match it with a = 4 sigma^2, and
a variance that rises by beta a code of mean with b = 64 beta.

The reference model keeps the two tables apart and reads each coefficient's
entry from its own table, so a stripe run with different entries in the two
tables is checked bit-exact at the ports. Release 1.0 writes both tables on
every write, so its tables always hold equal entries. How the register port
reaches each table is given in the interface document, section Noise tables.

Inverse transform and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 values Z[k][l] of a block are transformed back by columns and then by
rows, and the window is applied::

    u[i][l] = (sum_k T[k][i] * Z[k][l] + 128) >> 8
    e[i][j] = (sum_l T[l][j] * u[i][l] + 256) >> 9
    v[i][j] = sat16((e[i][j] * Wr[i] * W[j] + 32768) >> 16)

The window W = [10, 79, 177, 246, 246, 177, 79, 10] is 256 sin^2(pi (n +
0.5) / 8) rounded, and W[n] + W[n + 4] = 256. Wr[i] equals W[i], except that
Wr[i] = 256 for i < 4 in the first block row (y = 0) and for i >= 4 in the
last (y = H - 8).

Overlap-add and output
~~~~~~~~~~~~~~~~~~~~~~

For stripe row r and stripe column c (8 to 263), the two blocks of one block
row that cover c are A at x_A = 4 floor(c/4) - 4 (offset c - x_A of 4 to 7)
and B at x_A + 4 (offset 0 to 3). Their sum is h = sat16(v_A + v_B).

For 4 <= r < H - 4, the upper block row y1 = 4 floor(r/4) - 4 (offset 4 to 7)
and the lower one y1 + 4 (offset 0 to 3) cover r, and acc = sat16(h_upper +
h_lower). In the top four and the bottom four rows, acc = h of the single
block row. The output sample is::

    out = clip(((acc + 8) >> 4) + 512)

Reference block and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every block has one vector, whose horizontal part mx (mv_data bits 5:0) and
vertical part my (bits 10:6) are two's complement. The source saturates them
to [-32, 31] and [-16, 15] before packing, and the block clamps them to
[-8, 8] and [-4, 4]. Sample (i, j) of the reference block of the block at
(x, y) is the reference sample at row clamp(y + my + i, 0, H - 1) and column
clamp(x + mx + j, 0, 271).

Underrun
~~~~~~~~

A block is an underrun when, at the time it is fetched, its vector has not
arrived, or one of the reference rows clamp(y + my + i, 0, H - 1) for i = 0 to
7 has not arrived for its own stripe. A row of another stripe never counts.
An underrun block is processed with R = C, so D = 0 and the block passes the
current samples through the transforms. out_underrun is set on every output
sample in the block's 8x8 footprint (rows y to y + 7, stripe columns x to
x + 7), and the UNDERRUNS register counts the block.

Memory organisation
-------------------

================================= ========================= ======================= ===================
macro                             use                       word                    occupancy
================================= ========================= ======================= ===================
fakeram_256x128 (2)               12 input rows, then two   12 samples of one row,  12 x 23 + 8 x 22 =
                                  bands of 4 output rows    even words in macro 0,  452 of 512 words
                                                            odd in macro 1
fakeram_256x64 (4)                20 reference rows         6 samples, word w in    20 x 46 = 920 of
                                                            bank w mod 4            1,024 words
fakeram7_64x28 (2)                noise tables 0 and 1,     {b, a} of index q       64 of 64 words
                                  one for each lane
fakeregfile_128x64 (2)            4 open rows of partial    4 sums of 16 bits       256 of 256 words
                                  sums over 256 columns
================================= ========================= ======================= ===================

The fakerams are single-port memories with one address, a chip enable and a
write enable, and no write mask, so every word is assembled in staging
registers and written whole. A current segment of 8 samples at a multiple of
4 spans one or two consecutive words, which lie in different macros, and a
reference segment at any column spans two or three consecutive words in
different banks. Each segment is therefore one access. Transform reads have
priority, and writes wait in queues of two words (current, one word every 24
cycles) and four words (reference, held back by ref_tready).

A register access reaches both noise tables in the same cycle. Its write is
enabled in each table by SINGLE and TABLE, and its read data passes a 2:1 mux,
selected by TABLE, on its way back to the registers. The lanes read the tables
directly and never pass that mux, so the coefficient path is the same as in
release 1.0.

The fakeregfile_128x64 is a 1R1W macro with separate read and write ports
(rclk and wclk, each with its own 7-bit address and enable) and a per-bit
write mask. Both clock pins are on clk. The overlap-add reads a word of
partial sums, adds the new block's values and writes it back in the cycle
after the registered read, with a bypass for a word that is read while its
write is pending. Beside the store, one flag per 4-column group and open row
carries out_underrun across the vertical overlap, because the sums fill the
words.

Reference row r is written only once its slot, last held by row r - 20, has
been fetched by the last block row that reads it. The source must have
reference row y + 11 complete before current row y + 7 completes, which this
rule allows. Row slots, band slots and open rows are allocated by a count that
runs on across stripes, so a short stripe or a height of 4 mod 8 never
overwrites a row still in use.

A block row finishes its upper four rows four columns at a time, left to
right, while the output leaves in raster order, so a finished band waits in
the spare half of the current-window macros. The last band of a stripe is
complete in the open-row store after the last block row, and it is drained
into the band buffer as soon as the band two before it has left.

Latency
-------

Output sample (r, j) leaves on ``out_`` exactly d cycles after input beat j of
stripe row r + 12 (j = 0 to 255 of the 272 beats), with d = 3. d counts from
the edge that takes input beat j to the edge at which the sink takes output
beat (r, j). The last 16 beats of each input row have no output beat. After
the last input beat of a stripe, the remaining 12 rows leave on an internal
timer as if the input went on at the rated pace, one virtual beat every
4/LANES cycles and 272 a row. They have left before the next stripe's row 12
arrives.

At the rated pace of LANES = 2 a row takes 544 cycles, so the sample latency
is 12 x 544 + d cycles, or 12 + d/544 rows, against a limit of 16 rows. Block
row y starts 2,688 + d cycles before output column 255 of its first row is
due, and needs 2,080 cycles plus the pipeline depth to finish it.

The coefficient path runs from the forward transform's output register to the
blend lane's output register, noise-table read included. Its depth is
15 cycles against a limit of 18. The planned stages are:

================================================== ======
stage                                              cycles
================================================== ======
D = C - R, table read issued one cycle early       1
D2 by a 17 x 17 squarer, b Ssum + a alongside      3
S and 3S, one carry-save stage and one add         1
G, 13 quotient bits at 2 bits a cycle              7
G D, 12 x 17, after rounding and saturating G      2
R + G D, rounded and saturated                     1
total                                              15
================================================== ======

In run 10, the whole sign-off of commit 010e1da, every output sample of the
twelve testbench runs left d = 3 cycles after its input beat, on the RTL and
on the routed netlist alike, which gives a sample latency of 12.01 stripe
rows. The coefficient path measured 15 cycles in the same run, on the RTL and
at the ports of that run's routed netlist.

The two checks differ in what they cover. The RTL check runs the block
pipeline on its own, through six blocks that include a zero difference and a
missing reference. The check on the routed netlist drives the block at its
ports with the workload case and follows the first 8 blocks of its first
stripe (512 coefficients), which all left the lanes 15 cycles after the
forward transform. It does not cover the later blocks of the routed netlist,
and for those the slack table of each stage stands in.

The spare cycles are kept for register balancing after placed timing. Stage
registers of the lanes keep their names through synthesis, and registers
cloned by the placer keep the original name as a prefix, so that the routed
database gives a slack table for each stage.

The block mean is the sum of the 64 current samples taken during the fetch.
The next block's sum is ready while this block's last coefficients are still
in the lanes, so each sum travels with its block in a two-entry queue for each
lane pair.

Resets
------

Each clock domain has its own active-low reset, asynchronous at the pin and
synchronized by two flops of its own clock. Every register then resets
synchronously, because ASAP7 scan flops have no asynchronous reset. Data-path
registers that need no reset have none, and every valid and control bit has
one. The synchronized reset is also ORed into every clock-gate enable, so that
flops behind a closed gate are reset too.

When rst_n is asserted alone, the clk domain goes idle: ref_tready, mv_ready
and out_tvalid are low, ``cur_`` beats are ignored, and the stripe in progress is
abandoned. The registers keep their values. The next cur_tuser starts a new
stripe. Every stripe mark carries a 4-bit stripe number, and reference and
vector stripes are paired with a current stripe only by that number, so the
``ref_`` and ``mv_`` stripes of a stripe whose cur_tuser the reset hid are
dropped as stale, and the streams stay aligned without a restart. The
pairing rule is given in the interface document, section Stripe numbers.

Numbers are compared modulo 16, with a stripe 1 to 12 behind taken as stale
and 1 to 3 ahead held. A reset that hides the starts of more than 12
consecutive stripes can therefore pair a stale stripe, and the stripe reader
must restart all three streams after a reset that long.

When cfg_rst_n is asserted alone, the registers return to their defaults,
which disable the block, and reg_ack stays low. The clk domain finishes the
stripe in progress and then stays idle, because the next snapshot reads
ENABLE = 0. Each stripe skipped so ends at the next cur_tuser, whatever
height the source sends, and drops its own ``ref_`` and ``mv_`` stripes.

Each reset is stretched to at least three periods of the other clock before
it reaches the crossing logic of the other domain, so that a handshake in
flight is neither replayed nor lost. The shortest legal pulse and the first
edge at which each port accepts a transfer are given in the Causeway-TNR
interface document, section Resets.

Clocks and test
---------------

============ ========= ============================ ================
clock        period    domain                       scan chains
============ ========= ============================ ================
clk          1.0 ns    streams, windows, datapath   0 to 6
cfg_clk      5.0 ns    register port and registers  7
============ ========= ============================ ================

The two clocks are asynchronous. Control crosses only through two-flop
synchronizers (``tnr_sync``) and four-phase handshakes, and the register
snapshot, status and table data cross as buses that the handshake holds
stable. The block has two modes. In func mode the clocks run at the periods
above and scan_en is low. In shift mode both clocks run at 100 MHz and
scan_en is high.

Every clock gate is an integrated clock-gate cell behind ``tnr_clock_gate``,
with its test enable on scan_en. Flops are swapped for scan flops after the
floorplan and stitched by location into eight chains after the first global
placement. Once the clock tree is built, each clock's flops are stitched
again in the order of a walk down its tree, so that neighbouring flops of a
chain share a leaf and a scan hop needs no hold buffer. A chain never mixes
clocks and never ends on the first stage of a synchronizer. Each SRAM clock
pin (25 fF) is a sink of the clock tree build with a leaf buffer of its own,
which keeps the clock slew at TT within 60 ps. That leaf buffer is then moved
up the tree until hold into the SRAM is met, so each SRAM is clocked ahead of
the flops that write it. This costs nothing, because the SRAM inputs have
over 500 ps of setup slack.

Hold is repaired in the layout flow to 6 ps, because sign-off read hold
between registers at most 4.9 ps below the flow's own extraction on the same
endpoints (runs 08 and 09). Paths from input ports are repaired to 11 ps,
because their budgets count from the clock arrival at a reference register,
which the two extractions read up to 10.2 ps apart with no common clock path
to cancel it (run 09).

Timing targets
--------------

========================================== ====================================
target                                     value
========================================== ====================================
clk                                        1.0 GHz, setup at SS (0.63 V, 100 C),
                                           hold at SS and FF
cfg_clk                                    200 MHz, asynchronous to clk
setup uncertainty                          30 ps on clk, 150 ps on cfg_clk
hold uncertainty                           10 ps
on-chip variation                          5% on cells and wires
routing layers                             signals on M1 to M7, power on M8 and M9
static IR drop                             3% of the supply on each rail
Vt mix                                     LVT base, SLVT at most 35% of cells
fanout                                     at most 24 sinks a register after repair
starting utilization                       54%
coefficient path                           at most 18 cycles
sample latency                             at most 16 stripe rows
throughput                                 500 samples per 1,000 cycles
========================================== ====================================

The SRAM timing views are typical only, so every slack through a macro is an
estimate and is marked as one.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the port registers, with a
minimum delay of zero. Inputs are driven by BUFx4_ASAP7_75t_R and outputs are
loaded with 5 fF.

============================================== ========= ======== ========
ports                                          clock     func     shift
============================================== ========= ======== ========
``cur_`` and ``mv_`` inputs                    clk       400 ps   4.0 ns
``ref_`` inputs                                clk       500 ps   4.0 ns
ref_tready, mv_ready, ``out_`` outputs         clk       400 ps   4.0 ns
``reg_`` inputs and outputs                    cfg_clk   2.0 ns   4.0 ns
scan_in[6:0], scan_out[6:0]                    clk       400 ps   5.0 ns
scan_in[7], scan_out[7]                        cfg_clk   2.0 ns   5.0 ns
rst_n, cfg_rst_n to their synchronizers        none      1.0 ns   1.0 ns
============================================== ========= ======== ========

The scan data ports carry no function in func mode and take the budgets of the
other ports on their chain's clock. A tester launches scan_in and strobes
scan_out half a period from the shift edge. The reset inputs are asynchronous,
so their hold is not checked. Paths between clk and cfg_clk end in a
synchronizer or in handshake-held data and are bounded to 1.0 ns without clock
latency, with no hold check.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall. At RTL freeze its area
is set by the cell area of the scan netlist and the macro area at a starting
utilization of 54%.

============================ ====== ================ ============ ============
macro                        count  size (um)        area (um2)   power (mW)
============================ ====== ================ ============ ============
fakeram_256x128              2      16.72 x 84.0     2 x 1,404.5  2 x 4.0
fakeram_256x64               4      16.72 x 42.0     4 x 702.2    4 x 3.0
fakeram7_64x28               2      14.63 x 6.0      2 x 87.8     2 x 0.5
fakeregfile_128x64           2      8.36 x 33.6      2 x 280.9    2 x 2.0
total                        10                      6,355        25
============================ ====== ================ ============ ============

With 50,000 cells at an average of 0.12 um2, the core area is (6,000 +
6,355) / 0.54 = 22,880 um2, and the outline is sqrt(1.5 x 22,880) = 185 um
wide and 124 um tall (about 186 x 124 um). Trial floorplans may be larger
until the outline is fixed.

Every macro pin is on the left edge in M4. Macros whose pins must face east
are mirrored (MY), and each pair faces a shared channel of about 20 um. The
reference macros stand in two columns of two (84 um tall) at the south-west
corner, with the fetch aligner in their channel. The current pair stands east
of them, with the segment fetch, band staging and output read in its channel.
Both pairs are flush with the south edge and take 2 x (2 x 16.72 + 20) = 107
um of its 186 um and 84 um of the 124 um height, which leaves 40 um above them
for the fetch and transform logic. The noise tables sit beside the blend
lanes and the open-row store beside the overlap-add, facing their logic.
Channel mouths get soft blockages, and no row beside a macro is narrower than
14 um, because narrower rows get no taps.

====== ========================================================= ======
edge   ports                                                     pins
====== ========================================================= ======
west   ``mv_``, ``cur_``, ``ref_`` (north to south)              107
east   ``out_`` stream and out_underrun                          18
north  ``reg_``, clk, cfg_clk, rst_n, cfg_rst_n, ``scan_``       97
south  none, abuts the frame-store fabric                        0
====== ========================================================= ======

The west pins take 1.16 um each of the 124 um edge. The inputs cross the
reference macros on M6.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps where the via stacks need them,
and the main mesh on M8 and M9, with the supply pins of the block on M9. A
grid of M5 straps reaches the M4 supply pins of the macros. The static IR drop
is computed with the macro powers in the floorplan table and must stay within
3% on each rail.

Speed grade 1200
----------------

The 1200 grade has the function of release 1.1 with clk at 833 ps (1.2 GHz).
Its RTL is release 1.1's: synthesized for 833 ps and placed on release 1.0's
floorplan, every class of path met the period with ideal clocks (run 15), so
no stage was split and no cycle count changes. This section gives what the
grade derives from that.

========================================== ====================================
target                                     1200 grade
========================================== ====================================
clk                                        1.2 GHz (833 ps), setup at SS,
                                           hold at SS and FF
cfg_clk                                    200 MHz, asynchronous to clk
uncertainty, on-chip variation, corners    as in release 1.0
throughput                                 500 samples per 1,000 cycles, so
                                           600 Msamples/s at 1.2 GHz against
                                           the 528.8 that two instances need
coefficient path                           at most 18 cycles
sample latency                             at most 16 stripe rows
static IR drop                             3% of the supply on each rail, with
                                           the macro powers scaled by 1.2
cells                                      about 55,000, at most 110,000
die                                        release 1.0's, 213.84 x 142.56 um
starting utilization                       55% in that outline (measured)
========================================== ====================================

Derived budgets
~~~~~~~~~~~~~~~

The stripe reader and the sharpening stage run on clk and speed up with the
grade, so every clk port budget keeps the share of the period that it had in
release 1.0: 40% outside on the ``cur_`` and ``mv_`` inputs and on every clk
output, and 50% on the ``ref_`` inputs. The register port stays on cfg_clk.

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
Counts at the ports that cross between the clocks are set in nanoseconds by
cfg_clk, so those given in clk cycles rise at the grade's clock (interface
document, section Access rules). Every other cycle count is release 1.1's.

Coefficient path and transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient path keeps the 15 stages of section Latency, and the three
spare cycles are unused. Each stage's worst setup slack at SS on the grade's
routed design (run 16) is:

================================================== ====== =========
stage                                              cycles slack
================================================== ====== =========
D = C - R, table read issued one cycle early       1      +27.5 ps
D2 by a 17 x 17 squarer, b Ssum + a alongside      3      +39.4 ps
S and 3S, one carry-save stage and one add         1      +106.7 ps
G, 13 quotient bits at 2 bits a cycle              7      +34.4 ps
G D, 12 x 17, after rounding and saturating G      2      +46.9 ps
R + G D, rounded and saturated                     1      +108.8 ps
total                                              15
================================================== ====== =========

The squarer's row takes the worst of stages 2 to 4, and the divider's the
worst of its six two-bit steps and the last. The transforms keep their
depths in register stages:

================== ========================================== ======
transform          pass                                       stages
================== ========================================== ======
forward            row pass, sample register to row result    5
forward            column pass, read to coefficient register  4
inverse            column pass, read to column result         4
inverse            row pass, read to windowed value           6
inverse            output sequencing                          2
================== ========================================== ======

Vt plan
~~~~~~~

The base is LVT, with SLVT where synthesis or repair needs it, within 35% of
the cells. Synthesis for 833 ps puts SLVT on 10.3% of its cells, and the
routed design holds 9.0% (5,255 of 58,417 cells, taps and fill aside), against
2.0% in release 1.0.

Power-recovered grade
---------------------

The power-recovered grade (release 1.3) is the 1200 grade at no more than
80 mW at TT on the sustained workload, so that the chip's two instances stay
within the 160 mW that its power plan gives the noise reducer. It keeps
release 1.1's function and cycle counts, clk at 833 ps, cfg_clk at 200 MHz,
the targets and derived budgets of section Speed grade 1200, and release
1.0's outline, ports, pin shapes and pin order. Two things change, both in
the clocking.

========================================== ====================================
target                                     power-recovered grade
========================================== ====================================
power at TT on the sustained workload      at most 80 mW (release 1.2: 99.2)
cells                                      about 54,000, at most 108,000
every other target                         as for the 1200 grade
========================================== ====================================

Macro clock gates
~~~~~~~~~~~~~~~~~

The kit's macro models charge each macro clock pin in every cycle, enabled
or not, while the window macros are enabled in about a quarter of the
workload's cycles and the open-row register files in one in twenty. Each SRAM
wrapper therefore clocks each clock pin of its macro through a
``tnr_clock_gate`` of its own, enabled by that cycle's access enable and with
scan_en as its test enable:

================================ ============ ================================
wrapper                          gates        enable
================================ ============ ================================
``tnr_sram_256x128`` (2)         1 each       the chip enable
``tnr_sram_256x64`` (4)          1 each       the chip enable
``tnr_sram_128x64`` (2)          2 each       the read enable on the read
                                              clock, the write enable on the
                                              write clock
``tnr_sram_64x28`` (2)           1 each       the chip enable (a register
                                              access or a lane read)
================================ ============ ================================

The enables are registers on clk, so a gate opens on the edge of its access
and the macro sees the same edge as before. The twelve gates stand beside
their macros' clock pins. With a macro's clock stopped, its model keeps its
last read data rather than showing X, so each register that takes read data
is checked by an assertion that its macro was accessed on the edge before
(section Read capture of the checks document).

The SRAM clock step of the clock tree build (section Clocks and test) finds
each macro clock pin through its gate. It sizes the gate for the pin's load
within 40 ps of slew at SS, hangs it in place of the leaf buffer that it
picks beside the macro, and moves it up the tree one buffer at a time until
hold into the macro clears the 6 ps margin by 15 ps more. A gate that leaves
its leaf is fed by a buffer of its own, placed where the tree buffer above it
stands, so that the wire from the middle of the tree to the macro rows loads
that feed and not the tree nets that the port registers share.

Open-row port gates
~~~~~~~~~~~~~~~~~~~

Of the registers on clocks that never stop, only the overlap-add's open-row
port registers are gated: the read port, the write port and the open-row
flags, each behind one gate that opens when the group loads, when its
enables fall back to zero, and in reset. They change in about 9% of the
workload's cycles. The other groups would save about 1 mW together and add
enable paths to a grade with little setup margin, so they keep a free clock.

Spare-cell base
---------------

Release 1.4 is the power-recovered grade laid out anew with spare cells, so
that a late change can be made in metal and vias alone on the same
base-layer masks. The base keeps release 1.3's design, function, clocks,
targets, outline, ports, pin shapes and pin order, and every limit of the
power-recovered grade applies to it.

=========================================== ==================================
item                                        spare-cell base
=========================================== ==================================
islands                                     56, on a 20 um grid, each 16 spare
                                            cells and a tie cell
spare cells                                 896, with 56 tie cells 952 (1.6%
                                            of the placed cells)
kinds in each island                        INVx1, INVx2, 2 NAND2x1, 2 NOR2x1,
                                            AOI21x1, OAI21x1, AOI22x1,
                                            XOR2x1, XNOR2x1, AND2x2, OR2x2,
                                            BUFx8, 2 SDFHx1
=========================================== ==================================

The islands stand on a grid of 20 um, centred on the core with its outer
points at least 5 um inside it, the register port's region under the north
edge and the output's under the east edge included. A point that falls in a
macro's halo, or within 2 um of it, is moved to the nearest clear place
within a quarter pitch or left out (14 of 70 points). Half of the
standard-cell area has an island within 8 um, 95% within 13 um, and all of
it within 34 um (at the west edge beside the SRAM columns). The islands are placed
and fixed after the first global placement, once the chains are stitched, so
that the timing-driven placement sets the logic around them.

Every spare input is tied low by the island's own tie cell, so no input
floats and every output is constant. The outputs are left open. The spare
gates and the tie nets are dont_touch, so that the repairs leave them. The
spare flops are not, because that stops the tree builder, and the flow
leaves them by name instead: their clock, data, scan input and scan enable
are tied, they take no clock power, and they sit on no chain. Every spare's
instance name begins with ``spare_``. Each stage lists the spares by name,
master, place and pins, and fails if one has changed against the list of the
placement stage. The checks that look at every register or scan flop leave
out exactly that prefix, and each fails on a spare that is clocked or on a
chain (checks document, section Spare cells in the checks).

The base evens out the register tree again after the SRAM clock step. In
release 1.3 the feeds of the climbing SRAM clock gates load shared nets high
in the west half of the clk tree, and the clk port registers below them
arrive 12.9 ps after the mean at SS.

Table lock (ECO 02) is made on the base's routed database in metal alone,
from 21 of its spare cells (section Table lock (ECO 02)).

Table lock (ECO 02)
-------------------

ECO 02 lets the firmware lock the noise tables once it has loaded them for a
scene, so that a stray write from the register fabric's other master, while
the block is stopped between sequences, cannot change them. It adds one
register in the register port's cfg_clk domain, NT_LOCK at 0x18 with LOCK in
bit 0, and shows it as STATUS bit 2 (LOCKED). While LOCK is 1, an NT_DATA
write is refused at once with reg_err, in the same cycle count as a write
refused while ENABLE is 1, and changes no table. LOCK is reset by cfg_rst_n
and kept through rst_n alone, like the port's other registers. The interface
document gives the rules (sections Noise tables and Changes in release 1.4).

The change is the register, its load and reset, the decode of 0x18, the
read-back into NT_LOCK and STATUS, and one more term in the refusal of table
writes, all in cfg_clk, with no new crossing. It is written as RTL and
testbench patches on release 1.3's copy (``eco/02-table-lock``), and the
patched RTL is synthesized on its own. On the spare-cell base's routed
database the difference is then made from spare cells alone:

====================================== ==========================================
item                                   ECO 02 on the base
====================================== ==========================================
LOCK register                          a spare scan flop 4.5 um from the register
                                       port, on the nearest cfg_clk leaf and scan
                                       enable, spliced into the cfg_clk chain and
                                       renamed to its synthesized name
gates                                  20 spare gates, the farthest 23.5 um from
                                       the register port
cells added, removed, moved, resized   none (the renamed flop aside)
nets routed again                      44
masks changed                          M1 to M7 and V1 to V6
====================================== ==========================================

Each used spare has its dont_touch cleared before it is rewired, and the tie
connections that it leaves are removed. The changed nets alone are routed
again, and the base layers stay the base's.

Compact derivative
------------------

Release 1.5 is release 1.4's function, the power-recovered grade with the
table lock, in an outline a fifth smaller than release 1.0's, so that the
chip's two instances give back about 12,000 um2. The table lock is in the
RTL: the derivative is synthesized from ECO 02's copy and laid out anew on
base layers of its own. Every target of the power-recovered grade applies,
with the die area at most 24,388 um2 (80% of 30,485 um2).

Outline
~~~~~~~

The die keeps the ratio of 1.5 as closely as the grids allow. At 24,388 um2
a die 1.5 times as wide as tall is 127.51 um tall, so the core, 4.32 um
less, takes 456 rows of 0.27 um (an even count) and is 123.12 um tall, and
the die 127.44 um. 1.5 times that height is 442.5 width steps of 0.432 um.
443 steps give 191.376 um and 24,389 um2, over the limit, so the die has 442
steps:

============================ ======================= =======================
item                         release 1.0 to 1.4      compact derivative
============================ ======================= =======================
die                          213.84 x 142.56 um      190.944 x 127.44 um
die area                     30,485 um2              24,334 um2 (ratio 1.498)
core                         209.52 x 138.24 um      186.624 x 123.12 um
core area                    28,964 um2              22,977 um2
rows                         21,512 um2 (1.4 base)   15,416 um2
============================ ======================= =======================

The scan netlist's cells (9,618 um2) and the macros (6,355 um2) fill 69.5%
of this core at the start, against 55.1% in release 1.4. The outline is set
by the die-area limit and not by the starting utilization of 54% that sized
release 1.0's, so 69.5% is the derivative's measured figure, held to half a
point against drift in the netlist. Placed cells, without fill, are bounded
at 70% of the rows (10,790 um2), since the macros take a larger share of the
smaller core. That leaves about 1,170 um2 for the clock tree, hold buffers,
spares and repair over the 9,618 um2 of the start.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The ten macros keep their order from west to east. The core is 15.1 um lower
and 22.9 um narrower, and the narrower width comes out of the region east of
the current pair, since the two window pairs keep their places at the
south-west:

====================================== ==============================
item                                   compact derivative
====================================== ==============================
band above the reference pair          35.8 um (two 42 um banks and
                                       their halos, 87.4 um)
band above the current pair            39.1 um
reference channel                      20.0 um, 556 macro pins
current, open-row and table channels   20.0 um
row between the current pair and the   20.9 um
open-row store
noise tables                           centred between the current
                                       pair and the east core edge
====================================== ==============================

The reference channel has a width setting of its own. Its four banks put
556 pins on the two sides of a channel 87.4 um long, and 76 west pins come
down over the pair on M6. With the released macro script it can widen to
28.5 um before the row west of the open-row store falls below the 16.2 um
that a row of 14 um and two halos need. The trials' global routes left the
channel at 20 um without overflow, its tightest cells below those of the
band above the pair, so it keeps the released width. The open-row store
would move to the north-east before the outline grows.

Centred short of the open-row store, as in release 1.4, the noise tables
stood east of their write logic, and the inverse transform's transposition
buffer, crowded between the table pair and the store, overflowed the global
route. Centred over the open rows as far as the east edge, the pair has its
logic in its channel, and global route ends without overflow (run 31).

Pins
~~~~

Release 1.0's ports keep their edges, groups and order. The west edge has
115.12 um between the pins 4 um from each corner of the core, which gives
its 107 pins a step of 1.086 um (1.16 um in release 1.0), snapped to the
tracks. 76 of them stand over the reference pair on M6 (69 in release 1.0).
The 97 north pins keep their pitch of 0.96 um, centred on the edge, and the
18 east pins theirs beside the open-row store.

Power grid
~~~~~~~~~~

The grid keeps its layers and widths. The same power in 79% of the core area
raises the current per unit area by about a quarter, but the block's M9 pins,
which feed the grid, are 15 um shorter, and the released grid on the
derivative's first layout dropped 0.85% on VDD and 0.95% on VSS (run 31),
against 3%. Each M6 strap pair takes about a sixth of the M6 tracks, and M6
carried the global-route overflow over the inverse transform's transposition
buffer, so the M6 straps step from 4.32 to 8.64 um. The noise tables are 6 um
tall and draw their supply from the M6 pair over them, so the straps are
offset by 6.48 um to put a pair over the tables' rows. At the released offset
no pair crossed the tables, and the drop there reached 7.3% (run 33). The M5
straps still meet the rails every 4.32 um. M7 and M8 keep 10.8 um, and M9,
with the block's supply pins, 21.6 um, eight pairs across the die. The drop
is 1.78% on VDD and 1.43% on VSS (run 33).

Placement and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement aims at a target density of 0.68, above the rows' start of
about 62%, from the trials of run 31. The clock tree is built with the base's
evening step after the SRAM clock step. The three hold repairs of the flow
repair only the endpoints that miss the 6 ps margin, where the base's repair
also padded endpoints that met it, which placed about half of its 1,228 hold
buffers and moves the count by hundreds with small changes of the tree
(run 32).

Spares
~~~~~~

The islands keep the base's kinds, names, tie cells and checks on a grid of
17 um. At 20 um the smaller core would get 36 islands and none in the
current window's channel. At 17 um it gets 50 of 77 grid points (800 spare
cells and 50 ties, 1.4% of the placed cells), five of them in that channel
and five in the reference channel. 95% of the standard-cell area has an
island within 12.0 um and every cell one within 25.6 um. Placement and the
final stage report the island count and the farthest cell.
