First sign-off of the routed design
===================================

With the macros apart, the flow reached detailed routing with 3 router violations, SS setup at
+32.9 ps and FF hold at +7.6 ps on the flow's extraction. The fill and GDS stages followed, and
sign-off ran on the final DEF with the groups slack, electrical, clocks, routing and antenna. The run
first stopped in the clock tree stage, because the new tree put an inverter pair near its root and
the search for ungated register leaves followed buffers only. It now follows inverters too, which
keeps the polarity, since every SRAM leaf is a copy of a register leaf on the same net.

Sign-off passed setup and hold (+43.0 and +8.3 ps), all 16 clock items and slew, load and fanout,
and failed two items::

    fail port_buffers: 111 ports meet logic with no buffer or pad between: cfg_rst_n, mv_data[0], mv_data[10], mv_data[11], mv_data[12] and 106 more
    fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: VDD and net2341 at 193.818 26.340 um, inst:u_overlap_add.g_open[1].u_sram.u_ram and net2341 at 193.844 26.316 um
    fail rules/Lef58SpacingEndOfLine/M4: 1 in routing/violations.txt: inst:u_overlap_add.g_open[1].u_sram.u_ram and net2341 at 193.844 26.316 um

Diagnosis
---------

Placement never buffered the ports, and the repairs that followed did not either, so 111 inputs
drove logic directly. The three markers are one net at pin ``wmask_in[16]`` of the east open-row
store. That pin lies 0.024 um below one of the register file's own M4 supply pins, and the wire that
enters it along M4 ends too near that supply pin.

Fix
---

Placement now runs ``buffer_ports`` before it repairs slew and timing (134 input buffers). The pin
marker was left to the new placement and to the ECO stage, which rips up and routes again every net
that the router's checker marks.

======================== ========== ==========
Figure                   This run   Limit
======================== ========== ==========
Setup WNS, SS (ps)       +43.0      0
Hold WNS, FF (ps)        +8.3       0
Clock skew (ps)          32.8
Port skew (ps)           18.0       50
Clock slew at TT (ps)    27.4       60
Router violations        3          0
Ports without a buffer   111        0
======================== ========== ==========

Setup and hold through the fakerams rest on their typical-only views and are estimates.
