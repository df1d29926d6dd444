ECO 01 tests
============

ECO 01 gives NT_INDEX two fields, [8] TABLE and [9] SINGLE. A NT_DATA read
returns table TABLE, and a write with SINGLE set goes to table TABLE alone.
Lane 0 reads table 0 for the even vertical frequencies and lane 1 reads
table 1 for the odd ones, so the model takes entry q from table (q / 8) mod 2
and gives the results of release 1.0 when both tables are equal.

The testbench of release 1.0 already has the twelve runs that sign-off
allows, so ``02-tb.patch`` adds its checks to existing runs. The patched
testbench reads two files that only the regs case has and that the released
testbench never reads: ``tables3.mem``, which is loaded into table 1, and
``out_apart.mem``, the output expected with the tables apart (see the Test
cases document, section Files).

Added checks
------------

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - check
     - run
   * - NT_INDEX written with TABLE alone (0x115), SINGLE alone (0x225) and
       every bit set (0xFFFF_FFEA), each read back
     - regs
   * - NT_DATA write and read while enabled and while a stripe is in progress,
       with TABLE = 1 and SINGLE = 1, complete with reg_err. The refused write
       is aimed at entry 9 of table 1, so the first stripe shows it if it lands.
     - regs
   * - Both tables written with a poisoned set, then table 1 alone from
       ``tables3.mem``, then table 0 alone from ``tables2.mem``. After each
       load every entry of both tables is read back with TABLE = 0 and
       TABLE = 1.
     - regs
   * - The second stripe blended with the tables apart, checked bit-exact against
       ``out_apart.mem``
     - regs
   * - Every entry of both tables read back after loading and at the end
     - regs, powerup, rstclk,
       rstcfg
   * - rst_n alone in mid-traffic keeps NT_INDEX with TABLE = 1 and
       SINGLE = 1
     - rstclk
   * - rst_n alone meets a write to table 1 alone and a read of table 1 while
       idle. Both complete with reg_err, and table 0 keeps the entry.
     - rstclk
   * - NT_INDEX read at the first cfg_clk edge after rst_n rises returns the
       kept fields in one cycle. NT_DATA read at that edge completes with
       reg_err, and repeated at once, within 40 clk cycles of the rise, it is
       refused in one cycle.
     - rstclk
   * - cfg_rst_n alone in mid-traffic with TABLE = 1 and SINGLE = 1, then
       NT_INDEX reads 0 at the first legal edge
     - rstcfg
   * - cfg_rst_n alone meets a write to table 1 alone and a read of table 1
       while idle, with no acknowledge. NT_INDEX read at the first legal edge
       after the first reset returns 0. NT_DATA read at the first legal edge
       after the second returns entry 0 of table 0, which differs from that
       of table 1, so TABLE is back to 0 and table 0 kept its entry.
     - rstcfg

The register master holds a request that meets cfg_rst_n until it sees
cfg_rst_n high again and then drops it, so that the request is not taken
again against the reset values. Only the two accesses that rstcfg sends
across cfg_rst_n may end without an acknowledge, and any other still fails
as before.

Changed expectations of release 1.0
-----------------------------------

Every run of release 1.0 passes on the patched RTL with the released
testbench, except the NT_INDEX read-back in regs. The patched testbench
changes these expectations:

.. list-table::
   :header-rows: 1
   :widths: 8 27 30 35

   * - run
     - release 1.0
     - ECO 01
     - reason
   * - regs
     - NT_INDEX reads 0x2A after a write of 0xFFFF_FFEA
     - 0x32A
     - Bits 8 and 9 are TABLE and SINGLE.
   * - regs
     - second stripe expected from ``out.mem``
     - from ``out_apart.mem``
     - Table 1 holds ``tables3.mem``, loaded alone with SINGLE.
   * - regs
     - ``tables2.mem`` written to both tables before the second stripe
     - table 1 alone from ``tables3.mem``, then table 0 alone from
       ``tables2.mem``
     - The loads must show that a write with SINGLE leaves the other
       table alone.
   * - regs
     - refused write during the first stripe aimed at entry 63 of both tables
     - aimed at entry 9 of table 1 alone
     - The write must reach lane 1 if it lands.
   * - rstclk
     - write across rst_n while idle to entry 5 of both tables, reg_err
       printed only
     - to entry 5 of table 1 alone, reg_err checked
     - Table 0 must keep the entry, and the interface document requires
       reg_err.
   * - all
     - read-back of table 0
     - read-back of both tables
     - Table 1 is now seen at the port.

What the checks catch
---------------------

Each change below was applied to a scratch copy of the patched RTL and run
with the patched testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - select of the table block tied to 0
     - regs fails at the read-back after the table 1 load (64 of 64
       entries of table 0 wrong), and rstcfg fails on the NT_DATA read
       after cfg_rst_n.
   * - select of the table block inverted
     - regs fails on the second stripe. Every read-back passes, because writes
       and reads swap alike.
   * - read mux tied to table 0
     - regs fails at every read-back of table 1.
   * - write enable of table 0 held high
     - regs fails at the read-back after the table 1 load, rstcfg on the
       NT_DATA read after cfg_rst_n.
   * - write enable of table 1 held high
     - regs fails at the read-back after the table 0 load.
   * - SINGLE lost on its way to the clk domain
     - regs and rstcfg fail as for the write enable of table 0.
   * - TABLE or SINGLE without its cfg_rst_n reset
     - rstcfg fails on the NT_INDEX read after cfg_rst_n in mid-traffic.
   * - NT_INDEX bit 9 read from TABLE
     - regs fails on the read-back of 0x115, rstclk on the NT_INDEX read
       after rst_n.

The stripe with the tables apart is needed because an inverted select passes
every read-back.

Mutants
-------

``signoff run signoff/tnr_eco01.toml --only lock,design,bench,coverage,mutants``
on the patched copy caught 28 of 30 mutants drawn over all modules (one more
proved equivalent and 13 set aside by rule) and 19 of 20 in control logic
(three more proved equivalent), against bars of 26 and 14. Coverage reached
98.5% of the lines and 98.2% of the branches, and the twelve runs took 16.3 s
of simulation. The survivors are 3, 29 and 91, the survivors of release 1.0
in logic that the ECO does not change, and each is shown to change nothing
at the ports (Own checks, section Mutant survivors). The draw
placed no mutant in the lines that the ECO adds, so the changes in the table
above stand in for it.

Request after a short rst_n pulse
---------------------------------

A NT_DATA request taken at the first cfg_clk edge after a 4 ns rst_n pulse
completes with reg_err after 2 to 3 cfg_clk cycles, because the clk reset has
not yet crossed when the port takes the request. Release 1.0 behaves the
same. The interface document's access table gives this case, and the other
requests taken before the reset has crossed, as the design does them
(section Access rules), and ``make crossing-counts`` holds the design to that
table. The rstclk run checks reg_err for the first read and one cycle for the
repeated one.
