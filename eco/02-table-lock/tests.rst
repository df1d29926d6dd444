ECO 02 tests
============

ECO 02 adds the register NT_LOCK at 0x18. Its bit 0, LOCK, is reset to 0 by
cfg_rst_n and kept through rst_n alone, and STATUS shows it in bit 2 as
LOCKED. While LOCK is 1 a NT_DATA write completes with reg_err one cfg_clk
cycle after the port takes it and changes neither table, exactly as a write
refused while ENABLE is 1. NT_DATA reads, NT_INDEX writes and every other
register behave as in release 1.3, and NT_LOCK can be written at any time,
while ENABLE is 1 too.

The testbench of release 1.3 already has the twelve runs that sign-off allows,
so ``02-tb.patch`` adds its checks to those runs, most of them to regs, rstclk
and rstcfg. A refused write carries the complement of the entry that it aims
at, so a write that lands shows at the next read-back of both tables. The
latency of a refusal is counted as in the interface document (section Access
rules), from the cfg_clk edge that takes the request to the edge at which
reg_ack is seen, and it must be one cycle for the lock as for ENABLE.

Added checks
------------

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - check
     - run
   * - NT_LOCK read and written at 0x18 without reg_err, where release 1.3
       answers with reg_err. It reads 0 after power-up and after the sweep
       of unmapped addresses.
     - regs
   * - A NT_DATA write while ENABLE is 1 completes with reg_err after one
       cycle.
     - regs
   * - NT_LOCK written with 0xFFFF_FFFF while ENABLE is 1 is taken and reads
       back 0x1, and STATUS.LOCKED reads 1. A table write then completes with
       reg_err after one cycle.
     - regs
   * - CTRL written with 0, the write that stops the block, leaves LOCK at 1
       (review finding M2)
     - regs
   * - With the block idle and LOCK set, writes to both tables (entry 9), to
       table 1 alone (entry 50) and to table 0 alone (entry 33) each complete
       with reg_err after one cycle. NT_INDEX reads back the last index
       written, and every entry of both tables reads back unchanged, so the
       NT_INDEX writes and NT_DATA reads are taken.
     - regs
   * - NT_LOCK written with 0xFFFF_FFFE reads 0, STATUS.LOCKED reads 0, and
       the three entries are then written and read back.
     - regs
   * - After the tables are loaded apart, entry 5 is written to both tables
       with TABLE = 1 and SINGLE = 0, and both tables read back the new entry.
       Each table then gets its own entry back with SINGLE set, and both are
       read back again, so the second stripe sees the tables as loaded. No
       run of release 1.1's testbench writes both tables with TABLE = 1.
     - regs
   * - The second stripe runs with LOCK set, after a refused write to entry 9
       of table 1, which lane 1 would show in the output checked against
       ``out_apart.mem``. The idle check after the stripe reads
       STATUS.LOCKED = 1, and the final read-back of both tables runs while
       locked.
     - regs
   * - STATUS.LOCKED equals LOCK at every idle check, in every run
     - all
   * - reg_rdata is 0 with the acknowledge of every write, with or without
       reg_err, as the interface document gives it (section Access rules)
     - all
   * - LOCK set while ENABLE is 1 in mid-traffic, then rst_n alone. NT_LOCK
       and STATUS.LOCKED still read 1, and the lock is then cleared.
     - rstclk
   * - LOCK set while idle, then NT_LOCK read at the first cfg_clk edge after
       rst_n alone, which returns 1 without reg_err in one cycle. A table
       write 20 cfg_clk cycles later, well after the reset stretch, completes
       with reg_err after one cycle and leaves entry 21 of both tables as it
       was.
     - rstclk
   * - LOCK set before cfg_rst_n alone in mid-traffic. NT_LOCK reads 0 at the
       first legal edge, and STATUS reads 0 whole.
     - rstcfg
   * - LOCK set, then cfg_rst_n alone while idle. NT_LOCK reads 0 at the
       first legal edge, and a write to entry 17 of both tables is taken and
       read back at the end.
     - rstcfg

Changed expectations of release 1.3
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - run
     - release 1.3
     - ECO 02
     - reason
   * - regs
     - address 0x18 read and written with 0x1 in the sweep of unmapped
       addresses, each with reg_err
     - 0x18 left out of the sweep, read and written without reg_err, and
       read back as 0 after it. Addresses 0x19 to 0x1B are still swept.
     - 0x18 is NT_LOCK, and a write of 0x1 there would lock the tables.
   * - all
     - STATUS bits 7:2 read 0 at every idle check
     - bit 2 equals LOCK, and bits 7:3 read 0
     - STATUS bit 2 is LOCKED.

Every other expectation of release 1.3 stands as it was.

Release 1.3's RTL
-----------------

The patched testbench was run on release 1.3's RTL, with no RTL patch, to
show that its checks see the change. Each run ran in the simulator with seed
1 and in Verilator through the sign-off's bench group. Both gave the same
verdicts:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - run
     - result
     - checks that fail
   * - regs
     - fail
     - NT_LOCK read and write answered with reg_err, NT_LOCK read-backs,
       STATUS.LOCKED after each lock, the three locked writes and the one
       before the second stripe taken after 4 cycles without reg_err, the
       read-back of entries 9 and 33 of table 0 and 9 and 50 of table 1,
       989 of 4096 samples of the second stripe (the locked write to entry 9
       of table 1 landed), and STATUS.LOCKED at the idle check after the last
       stripe
   * - rstclk
     - fail
     - NT_LOCK writes, NT_LOCK and STATUS.LOCKED after rst_n in mid-traffic
       and while idle, the NT_LOCK read at the first cfg_clk edge after
       rst_n, the locked write after rst_n taken after 4 cycles, and the
       read-back of entry 21 of both tables
   * - rstcfg
     - fail
     - NT_LOCK writes, NT_LOCK and STATUS.LOCKED before each cfg_rst_n, and
       the NT_LOCK reads at the first legal edge after cfg_rst_n
   * - the other nine
     - pass
     - none, because ECO 02 adds no check to them and the idle checks run
       with LOCK at 0

On the patched copy (``make eco02-src`` at commit f98823d) all twelve runs pass in the
simulator with seed 1 and in Verilator with
``signoff run signoff/tnr_g1200lp_eco02.toml --only bench``.
