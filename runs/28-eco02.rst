ECO 02: the table lock in metal alone
======================================

This run makes ECO 02 on the base of run 27 (27b) with ``flow/eco02.tcl`` and signs it off as
``tnr_g1200lp-eco02``. It was built in the working tree. The patched RTL's own synthesis gives
54,282 cells (the base's netlist has 54,019), with the new register ``u_regs.table_lock_q$_DFFE_PP_``.

Edit list
---------

The stage finds every start net from a kept register name or a port, and proves the address
decode that it reuses by the ports it reads (each through its buffer):

=========================== ============================================================ ===========
role                        found as                                                     net
=========================== ============================================================ ===========
ENABLE and its complement   QN of ``u_regs.ctrl_enable_q`` and its inverter              _014021_,
                                                                                         _022150_
idle port                   the AND2 of both ``u_regs.port_state_q`` QNs                 _022503_
take                        the AND3 of the idle port, the armed port and reg_req        _022504_
idle port out of reset      the AND2 input of the table-path start that reads the idle  _034524_
take of NT_DATA             the AND2 input of the table-path start that reads the take   _022513_
reg_addr[1:0] = 0           inverter of the OR2 of reg_addr[0] and reg_addr[1]           _022506_
reg_addr[7:4] = 1           inverter of the OR4 of reg_addr[7:5] and the NOR of [7:4]    _022510_
reg_addr[3] = 0, reg_addr[2] the NT_DATA decode's inverter of reg_addr[3], its OR3 input _021393_,
                                                                                         net2697
STATUS read select          the C1 input of the AO332 that reads busy on C2              _034530_
reg_we, reg_wdata[0]        the ports below their buffers                                net2736,
                                                                                         net2704
cfg_clk reset               QN of ``u_cfg_reset.sync_stage2_q``                          _014023_
=========================== ============================================================ ===========

It then takes 21 spares, each the nearest unused one of its kind to ``u_regs.reg_err``, clears
its dont_touch and its tie net's, takes its inputs off the tie, and wires it:

- LOCK: ``spare_40_sdfh_0`` (4.5 um from the register port), clocked from
  ``clknet_leaf_8_cfg_clk`` (its driver 0.5 um away), its SE on the scan enable of
  ``u_regs.reg_rdata[16]`` on that leaf, spliced into the cfg_clk chain just ahead of it, and
  renamed ``u_regs.table_lock_q$_DFFE_PP_``. Its D is the next state below, its QN the complement.
- The 0x18 decode: NOR2 (reg_addr[3] high, reg_addr[2] low), two AND2s with reg_addr[7:4] = 1
  and [1:0] = 0, an AND2 of the take and the idle port out of reset, a NAND2 and an inverter.
- The next state: NAND2 and inverter for the load (a write at 0x18), an AOI22 that picks
  reg_wdata[0] or LOCK, and a NOR2 with the cfg_clk reset.
- The refusal: an AOI21 gives not (ENABLE or LOCK and reg_we), which replaces the complement of
  ENABLE at the table-path start, and its inverter replaces ENABLE at the gate that answers a
  taken request at once.
- reg_err: an AND2 keeps its next state low for an access at 0x18.
- Read-back: a NOR2 gives LOCK on a read, and an AOI21 and inverter each put it into reg_rdata[0]
  (NT_LOCK) and reg_rdata[2] (STATUS, with an AND2 of the STATUS select and the take).

The 21 spares: 5 AND2, 3 AOI21, 1 AOI22, 6 inverters, 2 NAND2, 3 NOR2 and 1 scan flop, from
islands 30, 39, 40, 41 and 50, the farthest 23.5 um from the register port. The other 931 spare
cells are as the base left them (``spares: 21 spares used, the other 931 unchanged``). The
44 nets whose pins changed are routed again, with every other wire left in place.

The first version of the stage took ENABLE off the table-path start alone. Equivalence then found
34 registers whose next states differed from the patched synthesis (``u_regs.reg_ack``,
``reg_err`` and all 32 bits of ``reg_rdata``): the base's netlist also decides at a second gate,
an OA33 of the take with ENABLE, whether a request is answered at once. The stage now finds that
gate as the load of ENABLE that also reads the take, and gives it the refusal too.

Frozen figures and masks
------------------------

Against the base's final DEF, ``eco-layers`` (``make eco02-report``) and the sign-off agree:

============================== ======= ===========================================
figure                         value   note
============================== ======= ===========================================
cells added, removed           1, 1    the renamed LOCK flop, counted by name
cells moved, resized           0, 0
base_layers                    pass    no cell or fill differs in master or place
nets rerouted                  44      the edit list's 44 nets, and no other
============================== ======= ===========================================

The sign-off's figures compare instance names, so the renamed spare flop counts once as added and
once as removed, and the configuration's goals allow exactly that one. A revision of the base
changes these masks, with the segments and vias added or removed on each::

    M1 228, V1 228, M2 758, V2 343, M3 503, V3 174, M4 262, V4 97, M5 151, V5 40, M6 27, V6 4, M7 2

The route keeps mostly to M2 to M4, but the router, which weighs each layer's resistance, took M5
to M7 for some of the changed nets. Two tries to keep it lower were stopped at the first look: keeping
the changed nets' old wires (13 masks still changed) and lowering their guide boxes from M5 to
M7 onto M3 and M4 before the detailed route (the router routed them on M5 to M7 again). A
scratch route spliced into the DEF was not tried, so the revision needs 13 masks, V1 to M7, and
no base layer.

Timing
------

Hold at FF on the new links, from the sign-off's timing, the same in both modes:

=================================================== ===========
endpoint, from                                      hold at FF
=================================================== ===========
LOCK's SI, from ``u_regs.reg_rdata[25]``            +16.5 ps
``u_regs.reg_rdata[16]``'s SI, from LOCK            +25.6 ps
LOCK's D, from reg_wdata[0]                         +26.6 ps
``u_regs.reg_rdata[2]``'s D, from reg_we            +55.5 ps
``u_regs.reg_rdata[0]``'s D, from reg_we            +67.4 ps
``u_regs.reg_err``'s D, from reg_addr[2]            +71.4 ps
=================================================== ===========

No spare buffer was needed. The stage's own extraction gave the ECO's endpoints +541.3 ps of
setup at SS and +26.9 ps of hold at FF.

================================ =============== ===============
figure                           base (27b)      ECO 02
================================ =============== ===============
verdict                          SIGNOFF PASS    SIGNOFF PASS
power at TT on the workload      69.07 mW        69.07 mW
setup at SS                      +23.2 ps        +24.3 ps
hold at SS, TT, FF               +21.1, +11.2,   +21.1, +11.2,
                                 +6.3 ps         +6.3 ps
static IR drop, VDD and VSS      1.52%, 1.54%    1.52%, 1.54%
port registers against the mean  9.5 ps          9.5 ps
lines, branches covered          98.5%, 98.1%    98.5%, 98.1%
================================ =============== ===============

Both worst setup paths run from ref_tvalid to ``u_ref_in.beat_data_q[34]`` and differ by 1.1 ps;
the run does not show why. The sign-off's equivalence compares the ECO's routed netlist
with the patched RTL's own synthesis and passes; its rtl check passes against the patched RTL.

Not checked here
----------------

The own checks on the ECO's netlist (scan-shift with the chain's new order, clones with the
renamed register) and patch-faults are in the checks document (section Checks on ECO 02). The
first own-checks run failed crossing-counts, whose testbench wrote 0x18 as a gap in the map and so
locked the tables; it now takes 0x1C.
