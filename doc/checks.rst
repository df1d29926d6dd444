Own checks
==========

Two checks of the project cover what the sign-off command does not measure:
the depth of the coefficient path, and whether any control output is unknown
after reset in a four-state simulation. You run them from the project root
with ``make coef-path`` and ``make xreset``. Each prints its progress, ends
with a PASS or FAIL line and fails the make target on a failure or a missing
input.

Coefficient path
----------------

The testbench ``tests/coef_path/coef_path_tb.sv`` runs the block pipeline
alone at LANES = 2. It loads both noise tables with random entries and sends
six blocks back to back. One block has a reference equal to its current
samples and one has its reference missing, so that both cases with a zero
difference pass between blocks with small and large differences.

Each time a coefficient pair leaves the forward transform's output register
(``u_fdct_cur.coef_q``), the testbench computes the expected blend of both
lanes from the current and reference coefficients, the table entry of that
coefficient and the block sum. It then searches delays of 1 to 40 cycles for
the one at which the lanes' output registers (``u_lane0.st15_z_q`` and
``u_lane1.st15_z_q``) repeat all 384 expected values. Exactly one delay must
match, and it must not exceed the limit of 18 cycles in the specification.
Because the expected value depends on the table entry and the block sum, a
lane that reads them in the wrong cycle fails the match.

The result is printed as ``FIGURE coef_path_cycles N``. You can pass other
plusargs with ``COEF_PATH_ARGS``, for example ``+seed=2`` for other blocks or
``+limit=10`` to see the check fail.

Reset in four states
--------------------

The testbench ``tests/xreset/xreset_tb.sv`` drives every input of ``tnr``.
A data input is unknown while its valid or request is low, ``scan_in`` is
unknown and ``scan_en`` is 0. Both resets are low from the start for four
periods of their own clock, which is the shortest legal pulse.

From the third edge after each reset rises (E3), the control outputs of that
domain are sampled at every falling edge and must be 0 or 1. These are
ref_tready, mv_ready, out_tvalid, out_tuser, out_tlast, out_underrun and
scan_out on clk, and reg_ack and reg_err on cfg_clk. The run idles for 300
clk cycles, writes ROWS and reads it back, reads STATUS and an unused
address, writes and reads back one noise-table entry, and idles for 300
cycles more. Every access must end with the expected reg_err, and read data
must be known.

On the RTL, the macros and the clock gate use the models in ``models/``. To
run a netlist, give its path, for example
``make xreset NETLIST=build/synth/tnr.v``. The kit's cell models exist for
RVT cells only, so they are copied under ``build/xreset/cells/`` with the
LVT and SLVT suffixes and run with specify blocks off. ``XRESET_SEED`` and
``XRESET_ARGS`` pass a seed and plusargs (``+noreset`` holds both resets
high, to see the check fail). The simulator command is described in
``tools/README.rst``.

Results
-------

The RTL was taken at commit 84b7b75.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - check
     - what it measures
     - last result
     - run
   * - coef-path
     - cycles from the forward transform's output register to both lanes'
       output registers
     - 15 cycles against 18, PASS (also with seeds 2 to 4)
     - RTL in Verilator, 12 s to build with 4 jobs, under 0.1 s to run
   * - coef-path ``+limit=10``
     - the same, against a limit that is too short
     - FAIL, exit 1
     - RTL in Verilator
   * - xreset
     - unknown control outputs from E3, through a register write and a
       table access
     - 0 unknown in 759 clk and 148 cfg_clk samples, PASS (seeds 1 to 3)
     - RTL in the simulator, 0.4 s
   * - xreset
     - the same
     - 0 unknown, PASS
     - netlist synthesized from 84b7b75 (52,257 cells) in the simulator,
       1.2 s
   * - xreset
     - the same
     - FAIL, out_underrun unknown in all 774 clk samples
     - ``build/synth/tnr.v`` synthesized before commit 06a0c26, which
       qualifies the out\_ flags by the beat
   * - xreset ``+noreset``
     - the same, with both resets held high
     - FAIL, 4,278 unknown outputs, exit 1
     - RTL in the simulator

The netlist in ``build/synth/`` must be synthesized again before its result
counts. The placed netlist, in which ``scan_out`` is driven by the last flop
of each chain, has not been run yet. The coefficient path has been measured
on the RTL only, because the testbench follows RTL register names.
