ECO 02: table lock
==================

The firmware loads the noise tables for a scene and must be able to lock them against stray
writes from the register fabric's other master while the block is stopped between sequences.
ECO 02 adds NT_LOCK at 0x18 (LOCK in bit 0, reset by cfg_rst_n and kept through rst_n alone)
and STATUS bit 2 (LOCKED). While LOCK is 1, an NT_DATA write completes at once with reg_err and
changes no table, with the latency of a write refused while ENABLE is 1. The interface document
gives the rules (sections Noise tables and Changes in release 1.4). Release 1.4 is the spare-cell
base with this ECO made on it in metal alone.

Release 1.3's sources stay as released. This folder holds the change as patches, which make
applies after ECO 01's, the 1200 grade's and the power-recovered grade's, in name order, to a copy
under the build:

=================== ==============================================================================
file                contents
=================== ==============================================================================
``01-rtl.patch``    the register, its decode, load and reset, the read-back and the refusal, in
                    ``tnr_regs``
``02-tb.patch``     the testbench's new checks, in its existing runs
``tests.rst``       what the tests add, and the release 1.3 expectations that they change
=================== ==============================================================================

Logic
-----

LOCK lives in cfg_clk and crosses nowhere. It is loaded from reg_wdata[0] by a write at 0x18 that
the idle port takes, and cleared by the synchronized cfg_clk reset. The address is added to the
legal ones, so an access there no longer ends with reg_err, and its read gives LOCK in bit 0.
STATUS bit 2 reads LOCK. The table refusal, which was ENABLE or the clk domain in reset, gains
LOCK with reg_we, so a locked write takes the path of a refused one and a read does not. Synthesis
of the patched copy names the register ``u_regs.table_lock_q``.

Layout
------

The ECO is made on the spare-cell base's final routed database by ``flow/eco02.tcl``, in metal
alone:

1. Every start net that the change reuses is found from a kept register name or a port: the
   refusal's ENABLE at the table-path start and at the gate that answers a taken request at once,
   the idle port, the take, the address decode's terms (each proved by the ports that it reads),
   the STATUS read select, reg_we and reg_wdata[0] below their buffers, and the cfg_clk reset.
2. The incremental global route is started. Each spare is the nearest unused one of its kind to
   the register port; its dont_touch and its tie net's are cleared, and its inputs are taken off
   the tie.
3. A spare scan flop becomes LOCK: it is clocked from the nearest cfg_clk leaf, takes the scan
   enable of a register on that leaf, is spliced into the cfg_clk chain just ahead of it, and is
   renamed to the register name that synthesis of the patched RTL gives it.
4. Twenty spare gates make the decode of 0x18, LOCK's next state, the new refusal term and the
   read-back into reg_rdata[0] and reg_rdata[2], and the moved register inputs take their outputs.
5. The changed nets alone are routed again, and the routed wires are extracted. The stage fails
   if a spare that it did not use differs from the base's list.

No cell is added, removed, moved or resized. The edit list uses 21 spares and changes 44 nets.
``make eco02-report`` (``scripts/eco_layers.py``) compares the ECO's DEF with the base's: the
masks that the ECO changes, the nets rerouted, the renamed flop and the spares used by kind with
their distance from the register port. The figures and the timing of the new links are in the
run record of the ECO (run 28).

Build
-----

Release 1.4 has defects D1 and D2 of the design review, which release 1.5 mends, so ECO 02 is no
longer built, signed off or handed over. This folder's patches are still applied to the copy of
release 1.5 (``grades/compact``), which has the table lock in its RTL. The ECO's make files
(``eco/eco02.mk``, ``eco/eco02_checks.mk``), layout stage (``flow/eco02.tcl``), report
(``scripts/eco_layers.py``) and sign-off configuration (``signoff/tnr_g1200lp_eco02.toml``) stay in
the tree outside the build. They run from a checkout of commit f98823d (tag ``v1.5``), where you
build the ECO with::

    make eco02-src          # the patched copy in build/eco02/src
    make eco02-synth        # its synthesis, build/eco02/synth/tnr.v
    make eco02-layout       # the base's layout and the ECO stage, build/eco02/layout
    make eco02-handoff      # GDS, views and the report of masks and spares
    make eco02-signoff      # the above, the sign-off configuration tnr_g1200lp-eco02, own checks
                            # and the tests of patched lines
