Power-recovered grade: gates sized before they climb
====================================================

This run lays out the power-recovered grade again with the SRAM clock step of commit e53a07a:
each gate is sized for its macro pin before it climbs, and no gate climbs onto the root buffer's
net. It was built by ``make g1200lp-handoff`` on 8 threads and signed off with
``signoff run signoff/tnr_g1200lp.toml``. The sign-off folder of the first try was lost with its
machine before its report was read, so the layout was built again from the same scripts (commit
3db850a with ``sram_gate_hold_extra`` at 0, which is the step of e53a07a) and the flow repeated
its figures exactly (setup +25.2 ps at SS and hold +7.5 ps at FF on the flow's extraction). That
copy was signed off with ``--only clocks,slack``.

================================================ ================================================
figure                                           run 20
================================================ ================================================
gates and their climb                            all 12 ICGx8DC, two to three steps up the tree
hold buffers (scan, SRAM, port, other)           1,255 (93, 102, 667, 393), flow's count
clock network                                    1,052 buffers, 255 gates, 42,756 um of wire
worst enable setup slack of a gate, SS           +356.8 ps
setup at SS, hold at SS and FF (sign-off)        +30.9 ps, +22.0 ps, +7.4 ps
port registers against the mean clk arrival, SS  54.6 ps (limit 41.65), 95 of 210 over: **fail**
================================================ ================================================

Two things decided the next run:

- 102 hold buffers sat on SRAM inputs, against release 1.2's 22, because a gate climbed only until
  hold into its macro met the 6 ps margin, and the repairs after the climb took up to about
  15 ps from those paths. A gate now climbs until it clears the margin by
  ``sram_gate_hold_extra`` (15 ps) more (commit 3db850a).
- The clocks check failed on the spread of the port registers (u_ref_in.beat_data_q[27] at
  287.1 ps against a mean of 232.5 ps). Its cause was not found in this run; run 21 found it.
