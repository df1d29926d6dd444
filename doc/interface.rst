Causeway-TNR interface
======================

Causeway-TNR has three input streams and one output stream on clk, a register
port on cfg_clk, and eight scan chains. Every port of a clock domain is
sampled and driven at the rising edge of its clock. The function behind the
ports is given in the Causeway-TNR specification, and the test cases in
``tests/cases`` follow the rules below.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
clk          in    1     north  stream and datapath clock, 1.2 GHz from release
                                1.2 (1.0 GHz in releases 1.0 and 1.1)
cfg_clk      in    1     north  register clock, 200 MHz, asynchronous to clk
rst_n        in    1     north  reset of the clk domain, active low, asynchronous
cfg_rst_n    in    1     north  reset of the cfg_clk domain, active low,
                                asynchronous
scan_en      in    1     north  shift enable, low in functional operation
scan_in      in    8     north  chain inputs, chains 0 to 6 on clk, 7 on cfg_clk
scan_out     out   8     north  chain outputs
============ ===== ===== ====== ==================================================

Current input
~~~~~~~~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
cur_tvalid   in    1     west   beat valid, no ready
cur_tdata    in    10    west   current sample
cur_tlast    in    1     west   last beat of a row (beat 271)
cur_tuser    in    5     west   bit 0 first beat of a stripe, bits 4:1 its stripe
                                number
============ ===== ===== ====== ==================================================

Reference input
~~~~~~~~~~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
ref_tvalid   in    1     west   beat valid
ref_tready   out   1     west   beat taken when both are high
ref_tdata    in    64    west   six samples, sample k in bits 10k + 9 to 10k
ref_tlast    in    1     west   last beat of a row (beat 45)
ref_tuser    in    5     west   bit 0 first beat of a stripe, bits 4:1 its stripe
                                number
============ ===== ===== ====== ==================================================

Vector input
~~~~~~~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
mv_valid     in    1     west   vector valid
mv_ready     out   1     west   vector taken when both are high
mv_data      in    16    west   bits 5:0 horizontal, 10:6 vertical (two's
                                complement), 14:11 stripe number, bit 15 first
                                vector of a stripe
============ ===== ===== ====== ==================================================

Output
~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
out_tvalid   out   1     east   beat valid, no backpressure
out_tdata    out   10    east   denoised sample
out_tlast    out   1     east   last beat of a row (beat 255)
out_tuser    out   5     east   bit 0 first beat of a stripe, bits 4:1 its stripe
                                number
out_underrun out   1     east   the sample lies in the footprint of an underrun
                                block, valid with out_tvalid
============ ===== ===== ====== ==================================================

Register port
~~~~~~~~~~~~~

============ ===== ===== ====== ==================================================
port         dir   width edge   meaning
============ ===== ===== ====== ==================================================
reg_req      in    1     north  request, held until reg_ack
reg_we       in    1     north  write when high, read when low
reg_addr     in    8     north  byte address
reg_wdata    in    32    north  write data
reg_ack      out   1     north  one-cycle acknowledge
reg_err      out   1     north  the access failed, valid with reg_ack
reg_rdata    out   32    north  read data, valid with reg_ack
============ ===== ===== ====== ==================================================

Streams
-------

A current beat is taken at every clk edge where cur_tvalid is high. The source
sends at most one beat every 4/LANES cycles (every second cycle at LANES = 2)
and may leave longer gaps. A row has 272 beats (stripe columns 0 to 271), and
a stripe has exactly H rows, where H is the ROWS value of the stripe's
snapshot. cur_tuser[0] marks the first beat of a stripe, and cur_tuser[4:1]
carries the stripe's number on that beat and is ignored on every other beat.
Rows are counted, and cur_tlast is not read. A cur_tuser is honoured between
stripes (after the last beat of a stripe, after the snapshot of a skipped
stripe, or while the block waits for a stripe after reset), and inside a
stripe it is taken as an ordinary sample.

A reference beat is taken where ref_tvalid and ref_tready are both high. A
row has 46 beats. Beat 45 carries columns 270 and 271 in samples 0 and 1, and
its samples 2 to 5 are ignored, as are bits 63:60 of every beat.
ref_tuser[0] marks the first beat of a stripe, and ref_tuser[4:1] carries the
stripe's number on that beat and is ignored on every other beat. The block
holds ref_tready low while its write queue is full and while the slot of the
next row is still in use. To avoid underruns, the source must have reference
row y + 11 complete before current row y + 7 completes, and it can always
meet this by sending whenever ref_tready is high.

A row slot is freed once the last block row that reads it has been fetched.
Block row y frees the slots of stripe rows 0 to y - 1, and the last block row
of a stripe (y = H - 8) frees the whole stripe. Up to four beats of a row are
taken into the write queue before its slot is free, and the next beat waits
for the slot. If edge E takes the last beat of current row y + 7, the first
beat of a row that the write queue cannot hold while it waits only for a slot
freed by block row y is taken at edge E + 2,101 when the source holds it on
the port, and ref_tready is low before that edge. This holds at every legal
current rate, from one rst_n to the next.

Vectors are taken where mv_valid and mv_ready are both high, one for each
block in block order (block row by block row, bx = 0 to 64), so a stripe has
65 (H/4 - 1) vectors. mv_data[15] marks the first vector of a stripe, and
mv_data[14:11] carries the stripe's number on that vector and is ignored on
every other vector. The source saturates the horizontal part to -32 to 31 and
the vertical part to -16 to 15 before packing, and the block clamps them
further to the search range given in the specification. The source must send
no more reference rows and no more vectors than a stripe has.

The first reference beat and the first vector of a stripe are held off with
ref_tready or mv_ready low until the cur_tuser of a stripe has been taken and
its register snapshot has returned, 20 to 25 clk cycles later at 1.0 GHz and
22 to 28 at 1.2 GHz, a count set by cfg_clk like those of section Access
rules. The mark is then paired by its number (section Stripe numbers). This
costs nothing, because block row 0 waits for eight current rows.

There is one exception. Where ref_tready is high because a data beat is due,
a marked beat that comes instead is taken, because ready is registered and
the port budgets leave no time for a path from ref_tuser to ref_tready. This
happens when a reference stripe ends short (the source sends fewer than H
rows and then the next stripe's first beat), and when a skipped stripe has
dropped its own beats up to the next mark. The marked beat is then held
unwritten until the next stripe's snapshot returns and the mark is compared.
At most this one beat is taken early, and mv_ready works the same way for
vectors.

An output row has 256 beats with out_tlast on the last. out_tuser[0] marks the
first beat of a stripe, and out_tuser[4:1] carries the number of the stripe's
cur_tuser on every beat of the stripe. Output sample (r, j) leaves a fixed
number of cycles after input beat j of row r + 12, counted from the edge that
takes input beat j to the edge at which the sink takes output beat (r, j), as
the specification gives in its Latency section, and the last 12 rows of a
stripe leave on an internal timer. A stripe taken while disabled has no
output.

Stripe numbers
~~~~~~~~~~~~~~

The stripe reader numbers the stripes that it sends to this instance 0, 1,
..., 15, 0, and so on, and sends each stripe's number with its mark on all
three input streams. A reference stripe and a vector stripe are paired only
with the current stripe whose cur_tuser carried the same number.

Each accepted cur_tuser starts a stripe. Once its snapshot has returned, the
stripe waits for its reference stripe until a reference mark is paired with it
or passes it, and likewise for its vector stripe. A mark that arrives while no
stripe waits is held with ready low. A mark taken while a stripe with number W
waits, with number M, is compared modulo 16:

========================= ===================================================
mark                      action
========================= ===================================================
M = W                     paired, and the stripe's beats follow
W - M = 1 to 12 (mod 16)  stale: the mark and every beat up to the next mark
                          are taken and dropped at the rate given below, and
                          the next mark is compared again
M - W = 1 to 3 (mod 16)   ahead: held with ready low, and compared again with
                          the next stripe once its snapshot returns
========================= ===================================================

Vectors are dropped at the port's full rate once fewer than three vectors of
an earlier stripe wait in the vector queue. While three wait, mv_ready is
high every second cycle, and while four wait it is low. The reference port
keeps the full rate.

A stripe that a mark ahead has passed gets no reference rows (or no vectors),
so every one of its blocks is an underrun. Stripes ahead are never dropped.
Beats without a mark that arrive when no stripe of their stream is in progress
(after rst_n, or after a stripe that ended short) are dropped while a stripe
waits.

The three streams must stay within 12 stripes behind and 3 stripes ahead of
the current stream as the block sees it. A reset that hides the starts of
more than 12 consecutive stripes breaks this limit, as the specification
states in its Resets section.

Registers
---------

======= =========== ====== =========================================================
address name        access fields
======= =========== ====== =========================================================
0x00    CTRL        RW     [0] ENABLE, reset 0
0x04    ROWS        RW     [12:0] stripe height H, reset 2160
0x08    STATUS      RO     [0] IDLE, [1] BUSY, [2] LOCKED (1.4), [15:8] SNAP_COUNT,
                           reset 0
0x0C    UNDERRUNS   RO     [31:0] underrun blocks, saturating, reset 0
0x10    NT_INDEX    RW     [5:0] INDEX, coefficient index of a table access, reset 0
                           [8] TABLE, table of a read or single write, reset 0 (1.1)
                           [9] SINGLE, write table TABLE alone, reset 0 (1.1)
0x14    NT_DATA     RW     [27:0] {b, a} of entry INDEX of the noise tables
0x18    NT_LOCK     RW     [0] LOCK, table writes refused, reset 0 (1.4)
======= =========== ====== =========================================================

Fields marked 1.1 are new in release 1.1. Release 1.0 has no TABLE or SINGLE,
so bits 8 and 9 of NT_INDEX read as 0 there and writes to them are ignored.
NT_LOCK and STATUS.LOCKED are new in release 1.4 (ECO 02). Releases 1.0 to
1.3 answer an access at 0x18 with reg_err, and read bit 2 of STATUS as 0.
LOCKED equals LOCK.

Fields not listed read as 0 and ignore writes. A stripe is in progress from
its accepted cur_tuser until its last output beat, and a skipped stripe never
is. Each snapshot and each table access returns BUSY set if a stripe is in
progress and IDLE set if none is. IDLE reads 0 while ENABLE is 1. Otherwise
IDLE and BUSY are those of the last snapshot or table access, and STATUS
reads 0 after cfg_rst_n until the first of them. SNAP_COUNT counts the
snapshots taken, modulo 256. UNDERRUNS counts the blocks processed with R = C since the last cfg_rst_n.

A write to ROWS of a value that is not a multiple of 4 from 16 to 4096
completes with reg_err and changes nothing. The whole written word is judged,
so a write with any of bits 31:13 set completes with reg_err. Any other
address, and a write to STATUS or UNDERRUNS, completes with reg_err.

Noise tables
~~~~~~~~~~~~

The block holds two noise tables of 64 entries. Lane 0 reads table 0 and
lane 1 reads table 1, so the entry of coefficient q is read from table
(q / 8) mod 2, as the specification gives in its section Noise level and gain.
An NT_DATA access reaches entry INDEX, and TABLE and SINGLE choose the tables:

====== ====== ====================================== ============================
TABLE  SINGLE NT_DATA write                          NT_DATA read
====== ====== ====================================== ============================
0      0      both tables                            table 0
1      0      both tables                            table 1
0      1      table 0 only                           table 0
1      1      table 1 only                           table 1
====== ====== ====================================== ============================

The block gives the function of release 1.0 only while both tables hold equal
entries, which you get by loading them with SINGLE = 0. With SINGLE = 1 you
can load the tables apart, for example to test each table on its own, and a
stripe is then blended with a different entry on odd vertical frequencies.

The noise tables are not reset and keep their contents through both resets,
so you must load all 64 entries of both tables before the first stripe is
enabled. INDEX, TABLE and SINGLE are reset to 0 by cfg_rst_n and keep their
values through rst_n alone, like every other register.

From release 1.4 you can lock the tables once they are loaded for a scene,
so that a stray write while the block is stopped between sequences cannot
change them. While NT_LOCK.LOCK is 1, an NT_DATA write completes at once with
reg_err and changes no table, with the latency of a write refused while
ENABLE is 1. NT_DATA reads, NT_INDEX writes and every other access behave as
without the lock. A write to NT_LOCK is taken at any time, while ENABLE is 1
too, and only its bit 0 is kept. LOCK is reset to 0 by cfg_rst_n and keeps
its value through rst_n alone, so the stop write (CTRL = 0) leaves it set.
A refusal for the lock and one for a busy block both give reg_err, so a
driver that waits for a table access to complete without reg_err reads
STATUS.LOCKED first.

Access rules
~~~~~~~~~~~~

The requester holds reg_req, reg_we, reg_addr and reg_wdata until reg_ack,
which is high for exactly one cycle. reg_err and reg_rdata are valid in that
cycle, and reg_rdata is 0 with the acknowledge of a write. A new request is
taken only after reg_req has been seen low, so the requester drops reg_req for
at least one cycle between accesses. Table accesses wait for a handshake with
the clk domain, which carries INDEX, TABLE and SINGLE with the request, so the
acknowledge latency depends on the access. It counts from the cfg_clk edge
that takes the request to the edge at which you see reg_ack:

============================================================= =========================
access                                                        cfg_clk cycles to reg_ack
============================================================= =========================
CTRL, ROWS, STATUS, UNDERRUNS, NT_INDEX                       1
bad address, write to a read-only register                    1
bad ROWS value                                                1
NT_DATA while ENABLE = 1                                      1
NT_DATA write while LOCK = 1 (1.4)                            1
NT_LOCK (1.4)                                                 1
NT_DATA at the first three cfg_clk edges after rst_n falls    1 to 4, with reg_err
NT_DATA later while rst_n is asserted                         1
NT_DATA at the first cfg_clk edge after a short rst_n pulse   2 to 3, with reg_err
NT_DATA at the second cfg_clk edge after a short rst_n pulse  1 to 2, with reg_err
NT_DATA later, within 40 clk cycles after rst_n rises         1
NT_DATA refused by the clk domain                             4
NT_DATA granted                                               4 to 5
============================================================= =========================

One cycle more is needed when the previous acknowledge is still falling. A
snapshot is taken 15 to 19 clk cycles after its cur_tuser is accepted at
1.0 GHz, and the first snapshot after rst_n waits out a 32-cycle reset
stretch.

The register port refuses a table access at once only after rst_n has
crossed to it, which it has by the fourth cfg_clk edge after rst_n falls. A
table access that the port takes before then goes to the clk domain, which
no longer answers it. The access completes with reg_err once the reset has
crossed, and you see reg_ack at the fourth or fifth cfg_clk edge after rst_n
falls. A short rst_n pulse of four clk periods ends before the reset has
crossed, so the first cfg_clk edge after rst_n rises is the first or second
edge after it fell. An NT_DATA request taken there completes with reg_err
after 2 to 3 cycles rather than at once. The reset stretch keeps the refusal
at one cycle from the crossing until at least 40 clk cycles after rst_n
rises, and from 35 clk periods and three cfg_clk periods after the rise an
NT_DATA access is answered as without the reset.

Counts that cross between clk and cfg_clk are set in nanoseconds by cfg_clk.
A count in clk cycles therefore moves with the clk period of the speed grade,
while the counts in cfg_clk cycles stay the same:

=================================================== ======= ============ =============
count                                               unit    1.0 GHz      1.2 GHz, clk
                                                            (releases    at 833 ps
                                                            1.0, 1.1)    (release 1.2
                                                                         and later)
=================================================== ======= ============ =============
snapshot taken after its cur_tuser is accepted      clk     15 to 19     17 to 23
snapshot taken after its cur_tuser is accepted      ns      14.0 to 19.0 13.4 to 18.33
NT_DATA refused by the clk domain                   cfg_clk 4            4
NT_DATA granted                                     cfg_clk 4 to 5       4 to 5
NT_DATA at the first edge after a short rst_n pulse cfg_clk 2 to 3       2 to 3
=================================================== ======= ============ =============

``make crossing-counts`` checks every count of both tables against the design
at either grade. At 833 ps it holds the snapshot count to the 17 to 22 clk
cycles that it measures.

Snapshot
~~~~~~~~

At every accepted cur_tuser the clk domain takes a snapshot of ENABLE and
ROWS through a four-phase handshake, and the stripe runs on that snapshot to
its end. Two snapshots are kept, selected by stripe parity, because the tail
of one stripe overlaps the start of the next. SNAP_COUNT increments when the
snapshot is taken. Counted from the clk edge that accepts the cur_tuser to
the first clk edge at or after the increment, that is 15 to 19 clk cycles at
1.0 GHz and 17 to 23 at 1.2 GHz (section Access rules). IDLE, BUSY and
UNDERRUNS are returned with every snapshot and every table access, and a read
of STATUS or UNDERRUNS gives the values of the last one, with IDLE read as 0
while ENABLE is 1 (section Registers).

Resets
------

rst_n and cfg_rst_n are synchronized by two flops of their own clock. The
shortest legal pulse of either is four periods of its own clock (4 ns for
rst_n, 20 ns for cfg_rst_n).

If rst_n rises at least 100 ps before a clk rising edge E1, the internal
reset is released after the next edge E2, and E3, the third rising edge after
rst_n rises, is the first at which a ``cur_``, ``ref_`` or ``mv_`` beat can be
taken. A cur_tuser at E3 starts a stripe that is processed normally. Likewise
the first reg_req is taken at the third cfg_clk rising edge after cfg_rst_n
rises. If the rise is closer than 100 ps to an edge, the first transfer may
move one edge later.

A reset reaches the logic behind the ports at the second or third edge of its
clock after it falls. Until then the ports work as before, and beats taken in
those cycles belong to the stripe that the reset abandons. From then on until
E3, ref_tready, mv_ready and out_tvalid are low and ``cur_`` beats are
ignored, or reg_ack is low.

rst_n alone abandons the stripe in progress and leaves the registers as they
are. The next cur_tuser starts a new stripe, and once its snapshot has
returned, ``ref_`` and ``mv_`` beats are taken and dropped up to their next
stripe marks, which are then paired by number. A mark that the reset clears
from the block after it was taken (the short stripe above) leaves its stripe
with no reference or no vectors. cfg_rst_n alone returns the registers to
their reset values. The clk domain finishes the stripe in progress, and
stripes that start later are skipped because their snapshot reads
ENABLE = 0.

Where requests meet
-------------------

Table access and block processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read or write of NT_DATA is granted only while CTRL.ENABLE is 0, no stripe
is in progress and no snapshot is pending, and from release 1.4 a write only
while NT_LOCK.LOCK is 0. Otherwise it completes with reg_err and has no
effect, so every block of a stripe sees one table. Because STATUS
is refreshed only by a handshake, you wait for the block to go idle by
repeating the table access until it completes without reg_err.

A cur_tuser that is accepted while a table access is in flight may have its
snapshot taken during the access or after it. Either way the snapshot reads
ENABLE = 0, because CTRL cannot be written while an access is outstanding, so
the stripe is skipped.

Register write and stripe start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the first stripe start after its reg_ack. A write
acknowledged before a cur_tuser is accepted applies to that stripe, and one
acknowledged after SNAP_COUNT has been seen to increment for a stripe applies
to the next. A write acknowledged between the accepted cur_tuser and the
increment may apply to either stripe, and a testbench must not check which.
To change ROWS or ENABLE between back-to-back stripes, you write after the
first stripe's SNAP_COUNT increment and before the next cur_tuser.

Reset during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that meets cfg_rst_n either completes before the reset reaches the
register logic or gets no reg_ack. A table write in flight may or may not
reach the tables, so you repeat it after the reset. TABLE and SINGLE are then
0, and you write NT_INDEX again before you repeat a single write. A reg_req
that is still high at the first legal edge after the reset is taken as a new
request against the reset values. A snapshot that meets cfg_rst_n returns
ENABLE = 0 and the reset ROWS as soon as the reset has crossed to clk, so its
stripe is skipped, and SNAP_COUNT may or may not count it.

A request that meets rst_n alone completes normally if it is a plain register
access. A table access that meets rst_n completes with reg_err, and the entry
may or may not have been written. A snapshot that meets rst_n belongs to the
abandoned stripe, so SNAP_COUNT may or may not count it, and UNDERRUNS may
miss the underrun blocks of that stripe.

Late or missing reference
~~~~~~~~~~~~~~~~~~~~~~~~~

A block whose reference rows have not all arrived when it is fetched is an
underrun (Causeway-TNR specification, section Underrun). The block never
waits for a row. A row that arrives later is still written and serves later
blocks, and rows that a stripe never sends are not waited for. Rows of
another stripe never stand in for missing ones, because reference stripes are
paired by number.

Late or missing vectors
~~~~~~~~~~~~~~~~~~~~~~~

Vectors are counted by block. A block whose vector has not arrived when it is
fetched is an underrun. A vector that arrives after its block was fetched is
accepted at the port's full rate and discarded, so the next vector still
reaches its own block.
A vector that arrives in its block's lookup cycle, or in the cycle before, is
late.
Vectors of a stripe that arrive after its last block was fetched are
discarded in the same way, and the next marked vector is paired by number.

Stripe skipped while disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stripe whose snapshot reads ENABLE = 0 is skipped. Its ``cur_`` beats are
ignored, and it ends at the next cur_tuser rather than after ROWS rows,
because a snapshot taken after cfg_rst_n holds the reset value of ROWS and
not the source's height. From its snapshot on, the skipped stripe waits for
its ``ref_`` and ``mv_`` stripes like any other. Stale stripes before it are
dropped, then its own stripe is dropped up to the next mark, at the rates of
section Stripe numbers, so the next enabled stripe finds its own reference
and vectors at the port. A skipped stripe produces no output and no
underruns. IDLE stays set, and a table access during a skipped stripe is
granted.

Reset between streams
~~~~~~~~~~~~~~~~~~~~~

If rst_n makes the block miss the cur_tuser of a stripe whose ``ref_`` and
``mv_`` marks are still to come, those marks are stale when the next stripe
waits, and they are dropped with their stripes. The next stripe's blocks are
underruns until its own reference rows and vectors have arrived, and from
then on it is blended with its own reference and vectors. You need not
restart the streams after rst_n, within the limit of section Stripe numbers.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with one change at the register port, the read
select for the second noise table. In 1.0 table 1 can be written but never
read, and a fault in it shows only in the output, through the coefficients of
odd vertical frequencies.

======================== ================================ ================================
behaviour                release 1.0                      release 1.1
======================== ================================ ================================
NT_INDEX bits 8 and 9    read as 0, writes ignored        TABLE and SINGLE
NT_DATA read             table 0                          table TABLE
NT_DATA write            both tables                      both tables, or table TABLE
                                                          alone while SINGLE is 1
======================== ================================ ================================

The ports, the addresses, the access rules, the acknowledge latencies, the
refusal with reg_err while the block is enabled or clk is in reset, and the
table contents through both resets are as in release 1.0.

A driver written for release 1.0 works unchanged on 1.1 as long as it writes
0 to bits 9:8 of NT_INDEX. One that writes ones there sets SINGLE and TABLE,
so its table writes reach table 1 alone and its reads return table 1. Its
read-back of NT_INDEX changes too. After a write of 0xFFFF_FFEA, release 1.0
reads back 0x2A and release 1.1 reads back 0x32A.

Changes in release 1.2
----------------------

Release 1.2 is speed grade 1200: release 1.1's function with clk at 1.2 GHz
(833 ps). cfg_clk stays at 200 MHz, and both clocks shift scan at 100 MHz.
The ports, registers, transfer rules and every cycle count at the ports are
release 1.1's, except the counts that cross between clk and cfg_clk. Those
are set in nanoseconds by cfg_clk, so a count given in clk cycles rises at
the faster clock: a snapshot is taken 17 to 23 clk cycles after its
cur_tuser, against 15 to 19 at 1.0 GHz (section Access rules). The counts in
cfg_clk cycles are unchanged.

The shortest legal pulse of rst_n is four clk periods, which is 3.3 ns at
1.2 GHz. The port budgets keep their share of the clk period (Causeway-TNR
specification, section Speed grade 1200).

Changes in release 1.4
----------------------

Release 1.4 is the power-recovered grade (release 1.3) laid out with spare
cells, and ECO 02 made on it in metal alone: one register at the register
port, the table lock.

======================== ================================ ================================
behaviour                release 1.3                      release 1.4
======================== ================================ ================================
access at 0x18           reg_err                          NT_LOCK, LOCK in bit 0
STATUS bit 2             reads 0                          LOCKED, equal to LOCK
NT_DATA write            refused while ENABLE is 1        refused while ENABLE or LOCK
                                                          is 1
======================== ================================ ================================

LOCK has an address of its own because CTRL is written whole for every
stripe, and the write that stops the block would clear a lock bit there.
The ports, the other registers, the access rules, the acknowledge latencies
and every cycle count at the ports are release 1.3's. A driver written for
release 1.3 works unchanged on 1.4 as long as it never writes 0x18 and
ignores bit 2 of STATUS.
