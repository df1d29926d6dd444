Port buffers, and an ECO that the final stage skipped
=====================================================

With ``buffer_ports`` in placement (134 input buffers), the new placement routed clean: detailed
routing closed with no violation, and the marker at the open-row store did not come back. On the
flow's extraction after routing, hold at FF missed by 1.0 ps, and the new ECO stage repaired it
(1 endpoint, 94 hold buffers) and routed the change again without a violation.

Sign-off then passed the electrical group, with every port buffered, and failed hold at every
corner and in both modes::

    fail hold/func/SS: -0.004673 ns (at least 0), cur_tdata[9] to u_cur_in.beat_data_q[9]$_DFF_P_/D; 2 of 29536 endpoints miss, by 0.005468 ns in all
    fail hold/func/FF: -0.005481 ns (at least 0), scan_in[1] to u_block_pipe.u_fdct_ref.col_op_a_q[13]$_DFF_P_/SI; 2 of 29536 endpoints miss, by 0.008367 ns in all

Diagnosis
---------

Both misses are port paths that the ECO had padded: in the ECO's database the path from
``cur_tdata[9]`` meets hold by +35.9 ps at SS, and in the final database by +0.3 ps. The final
stage still read ``7_route.odb``, so the fill, the DEF and the GDS were made without the ECO. The
flow's extraction and sign-off's also pick different registers as the mean-arrival reference of
the port budgets (``u_ref_in.g_entry[0].end_q`` against ``u_cur_in.buffer_q[6][8]``, 1.7 ps apart
at SS), and their wire delays differ by a few ps, so a path that the flow leaves at exactly 0 can
miss at sign-off.

Fix
---

The final stage reads ``7_eco.odb``. The ECO repairs every end that meets hold by less than 3 ps,
not only those that miss, which cost 337 hold buffers on this placement.

========================= ========== ==========
Figure                    Before     After
========================= ========== ==========
Ports without a buffer    111        0
Router violations         3          0
Sign-off hold, SS (ps)    +19.5      -4.7
Sign-off hold, FF (ps)    +8.3       -5.5
========================= ========== ==========
