ECO 01: read select for the second noise table
==============================================

Release 1.0 writes both noise tables on every NT_DATA write and returns table 0 on every NT_DATA
read, so table 1, which lane 1 reads for the odd vertical frequencies, is never seen at the
register port. ECO 01 gives NT_INDEX the fields TABLE (bit 8) and SINGLE (bit 9): a NT_DATA read
returns table TABLE, and a write with SINGLE set goes to table TABLE alone. The interface
document gives the rules (section Noise tables) and what changed from 1.0 (section Changes in
release 1.1). Release 1.1 is release 1.0 with this ECO.

Release 1.0's RTL, testbench, constraints and models stay as released. This folder holds the
change as patches, which make applies in name order to a copy under the build:

=================== ==============================================================================
file                contents
=================== ==============================================================================
``01-rtl.patch``    the RTL change in the register block, sequencer, block pipeline and noise table
``02-tb.patch``     the testbench's new checks, in its existing runs
``tests.rst``       what the tests add, and the 1.0 expectations that they change
=================== ==============================================================================

Logic
-----

TABLE and SINGLE sit beside the index in cfg_clk and cross with it under the table handshake, so
the crossing gains two data bits and no synchronizer. In clk they are copied with the index at
the table accept, and again in the sequencer when a request is taken. Each table's write enable
is gated by SINGLE and TABLE. A register read enables and addresses the odd table along with the
even one, and a 28-bit 2:1 mux chooses the word on its way to the sequencer's read register.
Lane reads do not pass the mux, so the coefficient path is unchanged.

Layout
------

The ECO is made on release 1.0's final routed database by ``flow/eco01.tcl``:

1. The start fill is recorded and removed, and the incremental global route is started.
2. The new cells are added and connected. Every start instance and net is found by its kept
   register name, a macro pin or a port, never by a generated name or a position. The six new
   registers are scan flops with the names that synthesis of the patched RTL gives them, on the
   clock leaf and scan enable of a neighbour in their own unit, stitched into its chain just
   ahead of it.
3. The new cells are legalized next to their anchors with every start cell locked.
4. Fanout, slew and hold are repaired with every other net and cell held by dont-touch, to 1.0's
   margins (6 ps, and 11 ps on input-port paths), and the repair's buffers are placed the same way.
5. The start fill is put back wherever no new cell stands, the changed nets are routed again
   with the rest left in place, the gaps are filled, and the routed wires are extracted.

The edit list adds 76 cells. The repair's buffers, the nets that changed and the timing before
and after are in the run record of the ECO (run 12).

Build
-----

Release 1.1 has defects D1 and D2 of the design review, which release 1.5 mends, so it is no longer
built, signed off or handed over. This folder's patches are still applied, first, to
the copy of release 1.5 (``grades/compact``). The ECO's make files (``eco/eco01.mk``,
``eco/eco01_checks.mk``), layout stage (``flow/eco01.tcl``, ``flow/eco01_paths.tcl``,
``flow/picture_eco01.tcl``) and sign-off configuration (``signoff/tnr_eco01.toml``) stay in the
tree outside the build. They run from a checkout of commit f98823d (tag ``v1.5``), where you
build the ECO with::

    make eco01-handoff      # patched copy, its synthesis, release 1.0's layout, the ECO stage and views
    make eco01-signoff      # the above, the ECO's own sign-off configuration and the own checks
