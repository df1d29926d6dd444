Own checks
==========

The project's own checks cover what the sign-off command does not measure:
the depth of the coefficient path, whether any control output is unknown
after reset in a four-state simulation, the stripe alignment after a reset of
the clk domain, the shift through every scan chain, the targets for the SLVT
share and the starting utilization, the counts that cross between clk and
cfg_clk, the read-capture assertions of the gated macros and the spare cells
at the placement stage. Two more, ``make mutant-lockstep`` and
``make mutant-proof``, show that the mutants that the testbench leaves alive
change nothing at the ports, and ``make patch-faults-compact`` plants faults
in the lines that patches add. Each check prints its progress and its result,
and fails its make target on a failure or a missing input.

The checks judge release 1.5, the compact derivative. ``make signoff``, which
is ``make compact-signoff``, runs the sign-off command on the derivative and
then ``make compact-own-checks``. That target runs check-floorplan,
coef-path, coef-path-tables, coef-path-netlist, xreset, scan-shift,
check-targets, stripe-align, clones, views-check, mutant-lockstep,
mutant-proof, crossing-counts, read-capture, read-capture-faults and
spare-stage-faults on the derivative's patched copy (``build/compact/src``),
its routed netlist (``build/compact/layout/8_final.v``), its final database,
its hand-off views and its sign-off. ``make compact-signoff`` ends with
``make patch-faults-compact``, so a release run renews every result. Section
Checks on the compact derivative gives the file that each check reads.

``make check`` runs, in order, compact-signoff-checks (the sign-off's lock,
design, bench, coverage and mutant checks), compact-read-capture
(read-capture and read-capture-faults on the copy), compact-synth,
compact-place (the flow through global placement), compact-equivalence,
compact-early, and then compact-check-floorplan, compact-scan-shift and
compact-check-targets, which run check-floorplan, scan-shift and
check-targets on the placed layout (``build/compact/layout/4_place.def``,
``4_place.v`` and ``4_place.odb``).

The simulations take the clk period as ``+period_ns``. The derivative's
checks pass its 0.833 ns, read from the copy's design.json, and shift the
scan chains at 10 ns. A target run alone reads the files that its variables
give, by default release 1.0's sources (the root of every patched copy) and
``build/layout``. Given no ``+period_ns``, the testbenches run clk at 1.0 ns
and the scan shift at 10 ns.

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

Two noise tables
~~~~~~~~~~~~~~~~

The derivative's block pipeline reads two noise tables, chosen by TABLE and
SINGLE (Causeway-TNR interface, section Noise tables). With
``COEF_PATH_DEFINES=+define+TABLE_SELECT``, as the derivative's checks set
it, the testbench drives the pipeline's nt_select and nt_single inputs, at 0
in ``coef-path``. ``make coef-path-tables`` then loads the two tables with
different entries, with SINGLE set, reads all 128 entries back and expects
each lane's blend from its own table at the same depth as ``coef-path``. A
write select or a read mux wired to the wrong table fails it (128 entries
read back wrong, or no delay that matches).

On the routed netlist
~~~~~~~~~~~~~~~~~~~~~

``make coef-path-netlist`` measures the same depth on a routed netlist, the
derivative's ``build/compact/layout/8_final.v`` in its checks, or on the
netlist given as ``NETLIST=FILE``. The block pipeline has no ports of its own
in a flat netlist, so the testbench ``tests/coef_path/coef_path_top_tb.sv``
drives ``tnr`` at its ports through the top-level testbench (the copy's, in
the derivative's checks) in its ``workload`` run. The netlist runs in four
states with specify blocks off, with the kit's cell models copied under the
LVT and SLVT names as for the reset check, and with the macro models of the
copy. Its clock gates use the kit's own models. The top-level testbench
rounds its half period to the picosecond, so the check runs clk at 834 ps
when 833 are asked, and it holds the period to within 1.5 ps.

Synthesis keeps the register names of the RTL and appends the register type,
for example ``u_block_pipe.u_lane0.st15_z_q[3]$_DFF_P_``.
``tests/coef_path/find_registers.py`` looks up every bit of the registers
below, all in ``u_block_pipe``, by that name, skips the numbered clones that
the router adds, and writes one assignment a bit from the flop's output. The
scan flops have a QN output only, so the value is taken inverted. A bit that
is not found, or found twice, fails the target before the simulation starts.

=============================== =================================== ====
register                        role                                bits
=============================== =================================== ====
``u_fdct_cur.coef_valid_q``     coefficient pair valid              1
``u_fdct_cur.coef_pair_q``      row pair of the pair                2
``u_fdct_cur.coef_col_q``       column of the pair                  3
``u_fdct_cur.coef_q``           current coefficients C              32
``u_fdct_ref.coef_q``           reference coefficients R            32
``u_lane0.st15_z_q``            lane 0 output Z                     16
``u_lane1.st15_z_q``            lane 1 output Z                     16
=============================== =================================== ====

The testbench takes the noise table from the case's ``tables.mem`` and the
block sums from its ``cur.mem``. Block bx of block row 0 covers stripe rows 0
to 7 and stripe columns 4 (bx + 1) to 4 (bx + 1) + 7. For the first eight
blocks of stripe 0 (512 values) it computes the expected blend of each
coefficient pair as it leaves the forward transform, and searches delays of 1
to 40 cycles as the RTL check does. Exactly one delay must match, it must not
exceed 18 cycles, and it must equal ``COEF_NETLIST_DEPTH`` (15 by default,
the depth of the RTL, which the derivative's checks also set). The workload
case has no underrun block, so every reference is taken as present.
``COEF_NETLIST_ARGS`` passes plusargs, for example ``+case_dir=DIR`` for the
tables and samples of another case.

On release 1.0's routed netlist (run 10, commit 010e1da) the check passed in
8 s::

    coef-path: 14303 kept register names in build/layout/8_final.v
    coef_path: first coefficient at cycle 7498
    coef_path: 256 coefficient cycles recorded, 504 of 512 gains strictly between 0 and 1
    FIGURE coef_path_netlist_cycles 15
    PASS coef_path_top: 15 cycles, limit 18

Release 1.0's synthesized netlist (``NETLIST=build/synth/tnr.v``) also gave
15 cycles, like the RTL, and so does the derivative's routed netlist (section
Checks on the compact derivative). Each of the following inputs was seen to
fail the check on release 1.0's routed netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - wrong input
     - result
   * - ``COEF_NETLIST_DEPTH=14``
     - ``FAIL coef_path_top: 15 cycles, expected 14``
   * - a netlist copy in which ``u_lane1.st15_z_q[7]`` is renamed
     - ``register bit not found: u_block_pipe.u_lane1.st15_z_q[7] (0 cells)``,
       before the simulation
   * - ``COEF_NETLIST_ARGS=+case_dir=tests/cases/clamp``, the tables and
       samples of another case
     - ``FAIL coef_path_top: 0 delays match, the closest has 302 mismatching
       values``

Reset in four states
--------------------

The testbench ``tests/xreset/xreset_tb.sv`` drives every input of ``tnr``.
A data input is unknown while its valid or request is low, ``scan_in`` is
unknown and ``scan_en`` is 0. Both resets are low from the start for four
periods of their own clock, which is the shortest legal pulse.

From the third edge after each reset rises (E3), the control outputs of that
domain are sampled at every falling edge and must be 0 or 1. These are
ref_tready, mv_ready, out_tvalid, out_tuser, out_tlast and out_underrun on
clk, and reg_ack and reg_err on cfg_clk. scan_out is left out, because in a
netlist it is the last flop of a chain, a data register without reset, and
it is defined only in shift mode. The run idles for 300
clk cycles, writes ROWS and reads it back, reads STATUS and an unused
address, writes and reads back one noise-table entry, and idles for 300
cycles more. Every access must end with the expected reg_err, and read data
must be known.

On the RTL, the macros and the clock gate use the models in ``models/``. The
derivative's checks run the routed netlist. To run another netlist, give its
path, for example ``make xreset NETLIST=build/compact/synth/tnr.v``. The kit's
cell models exist for RVT cells only, so they are copied under
``build/xreset/cells/`` with the LVT and SLVT suffixes and run with specify
blocks off. ``XRESET_SEED`` and ``XRESET_ARGS`` pass a seed and plusargs
(``+noreset`` holds both resets high, to see the check fail). The simulator
command is given in the tools guide, section Steps.

Stripe alignment after reset
----------------------------

The testbench ``tests/stripe_align/stripe_align_tb.sv`` drives ``tnr`` at its
ports with the case ``tests/cases/stripe_align``, four stripes A to D of 16
rows with all their reference rows and vectors. The stripes carry the numbers
0 to 3 on all three streams. The testbench loads the noise table, sets ROWS to
16 and CTRL.ENABLE to 1, and sends the current stripes back to back at one
sample every second cycle. The reference and vector sources send whenever
ready is high.

rst_n falls in row 12 of stripe B, after the last output beat of stripe A, and
rises after the last current beat of stripe C. Stripe C, with its cur_tuser,
is therefore sent while the clk domain is in reset. The reference and vector
sources keep their stripe C beats on the port while ready is low, as any
source does. Stripe D starts at E3 and is sent normally on all three
streams.

The output of stripe A, and the beats of stripe B that leave before the
reset, must equal the model bit for bit. Every beat from the cur_tuser of
stripe D on must equal the model's output for stripe D blended with its own
reference and vectors, with no underrun, and every out_tuser must carry the
stripe's number. This is what the interface asks in its section Reset between
streams: stripe C's marks are one behind stripe D, so they are dropped with
their stripes, and stripe D's own reference arrives long before block row 0
waits for it. The first mismatch is printed with its row, column and cycle.
The testbench also counts the beats that equal ``behind.mem``, the blend of
stripe D with stripe C's reference and vectors, so that a block one stripe
behind can be told from any other fault.

On release 1.0's RTL before the stripe numbers (commit 875f824) the check
failed as finding S1 of the design review predicts: stripe D was blended with
stripe C's reference and vectors, 2,358 of its 4,096 beats were wrong and none
was flagged. On release 1.0's RTL of commits 2e8742a and ad1f461 it passed.
Stripe C's reference mark was taken 49 cycles after the cur_tuser of stripe D
and dropped with its stripe, stripe D's own mark followed 736 cycles later,
and stripe D matched at every beat::

    stripe_align: stripe D: 0 of 4096 beats wrong
    stripe_align: stripe D equals its blend with stripe C's reference and vectors at 1738 of 4096 beats
    PASS stripe_align: stripe D blended with its own reference and vectors

The 1,738 beats are those where the two blends happen to agree. With
``STRIPE_ALIGN_CASE`` set to a copy of the case whose ``out.mem`` holds
``behind.mem`` for stripe D, the check fails at the first beat where they
differ (row 0, column 2, 10a expected and 10c seen).

``STRIPE_ALIGN_ARGS=+restart`` makes the reference and vector sources drop
their beats while rst_n is low and start again at stripe D, as the interface
asks of a source after rst_n. Stripe D then matches at every beat, which
shows that the failure comes from the pairing of the streams alone. You
regenerate the case with ``make stripe-align-case``, which ``make cases``
also runs.

Stripe-number runs
------------------

Six runs of the top-level testbench ``tb/tnr_tb.sv`` (listed in the testbench
guide, section Runs) cover findings A1 to A5 of the review of the stripe
numbers. They run in the sign-off's bench check like every other run. Each
compares every output beat with the model (sample, out_underrun, and out_tuser
with its stripe number) and reads UNDERRUNS after the last stripe, which must
equal the model's count of underrun blocks exactly. Every other run checks
both as well. The derivative's copy of the testbench keeps the runs below and
adds the tests of defects D1 and D2 to ``refskip`` and ``heights`` as further
parts (section Checks on the compact derivative), which raise refskip's
UNDERRUNS total to 8,775.

The stripes are 16 rows unless noted, and each scenario is chosen so that
the interface fixes the underrun set. A stripe that gets no reference has
every block flagged. A stale or skipped stripe is dropped (736 reference beats
and 195 vectors at 16 rows, at the rates that the interface gives in its
section Stripe numbers) long before the next stripe's block row 0 starts,
eight current rows (4,352 cycles) after its cur_tuser, so that stripe has
none.

.. list-table::
   :header-rows: 1
   :widths: 11 43 34 12

   * - run
     - what it drives
     - what it checks
     - finding
   * - ``refshort``
     - A 20-row stripe whose eager reference stops after 12 rows. The source
       pauses 32 cycles, so that the next mark meets ref_tready high for the
       data beat still due and is taken early. Once the stripe's output has
       left, a 4 ns rst_n, and the next stripe starts at E3. Four more
       stripes follow back to back. The reference of stripe 3 stops after 10
       of 16 rows, stripes 4 and 5 get none, and the mark of stripe 6 is
       offered in a cycle with ref_tready low.
     - The early mark is taken before the reset. Stripe 1 has 139 underrun
       blocks, stripe 2 has all 195 (its mark was cleared), stripe 3 has
       134, stripes 4 and 5 have all 195 and stripe 6 none. The mark of
       stripe 6 waits at the port for its own stripe. UNDERRUNS reads 858.
     - A1
   * - ``refskip``
     - Three stripes numbered 14, 15 and 0. The reference source skips
       stripe 15 and sends stripe 0's mark next, which is ahead across the
       wrap.
     - Stripe 15 has all 195 blocks flagged, stripes 14 and 0 none, and no
       reference beat is taken before its own cur_tuser. UNDERRUNS reads 195.
     - A1
   * - ``powerup``
     - A stripe whose cur_tuser falls inside the power-up reset, then 15
       stripes skipped (ENABLE = 0) while the tables are written and read
       back and IDLE is checked, then ENABLE set after the last skipped
       stripe's snapshot. The enabled stripe carries number 0, like the lost
       one.
     - The enabled stripe is blended with its own reference and vectors, with
       no underrun, and the tables read back as written. A table access
       refused because it met a pending snapshot is repeated. UNDERRUNS
       reads 0.
     - A2, A4
   * - ``rstcfg``
     - A 20 ns cfg_rst_n in row 12 of a 16-row stripe. The next stripe is
       skipped with the reset ROWS of 2160 and followed after 16 rows by the
       same stripe once ROWS and ENABLE are restored.
     - The registers read their reset values at E3, the skipped stripe ends at
       the next cur_tuser, and the restored stripe matches the model with no
       underrun. UNDERRUNS reads 0.
     - A3
   * - ``rowschange``
     - Four back-to-back stripes (16, 20, 20 and 16 rows). The second is sent
       with ENABLE = 0 and the third again with ENABLE = 1, both written after
       the previous SNAP_COUNT increment.
     - The skipped stripe drops its own streams, and the re-enabled stripe
       matches the model with no underrun. UNDERRUNS reads 0.
     - A4
   * - ``clamp``
     - Vectors drawn from -128 to 127 and -64 to 63 and saturated to the
       fields, so -32, 31, -16 and 15 all appear and a horizontal -40 is sent
       as -32.
     - Every block uses the vector clamped to 8 and 4, which 140 of the 195
       vectors would not give without the saturation.
     - A5
   * - ``workload``
     - Three stripes numbered 14, 15 and 0 at the rated pace.
     - out_tuser carries 14, 15 and 0.
     - wrap

The sign-off allows at most twelve bench runs, and every slot is used, so a
new scenario must replace or join one of these runs.

Results on release 1.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.0's RTL of commit ad1f461 every run passed, in Verilator and in
the simulator, also with seeds 2, 3, 5 and 7 and a random start state for
``gaps``, ``refshort``, ``refskip`` and ``powerup``. The underrun counts were
334 in ``refshort`` (before it grew to six stripes), 195 in ``refskip``, 107
in ``latemv`` and 0 elsewhere.

On release 1.0's RTL of commit 2e8742a, ``refskip`` failed. The mark of
stripe 0 was taken 20 cycles after the cur_tuser of stripe 15, as that
stripe's snapshot returned, and 8,684 cycles before its own cur_tuser, where
the interface holds a mark ahead with ready low::

    ERROR at cycle 11816 (11816.500 ns): reference row 0 beat 0 of stripe 2 taken before its cur_tuser
    tnr_tb: UNDERRUNS reads 195, the model gives 195
    BENCH FAIL

Commit ad1f461 holds such a mark at the port. It also keeps ready low for a
mark that meets ready low, so without its pause ``refshort`` presented the
mark after the short stripe in a one-cycle dip of ref_tready (queue full,
cycle 3805), the mark waited at the port, and stripe 2 was paired. The pause
moves the mark to cycle 3837, where ready is high.

On release 1.0 at commit ad1f461 the twelve runs took 14.7 s of simulation in
the sign-off's bench check (``rtl_simulation_s``, with coverage running
beside it) and about 10 s when run alone. The longest run was ``powerup``
(159,821 cycles, 1.7 s). Coverage reached 98.3% of the lines and 98.0% of the
branches. ``make bench-sim`` runs release 1.0's twelve runs in the simulator
in about 20 s, with the same verdicts. The derivative's runs are run in the
simulator by read-capture (section Read capture).

Each of these checks was seen to fail on a wrong input, on release 1.0's RTL
of ad1f461:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - wrong input
     - runs and result
     - check
   * - ``underruns.mem`` one lower for the all-underrun stripe
     - ``refshort``: UNDERRUNS reads 334, expected 333, BENCH FAIL
     - exact underrun count
   * - ``underruns.mem`` one higher
     - ``powerup`` (0 against 1), ``heights`` (0 against 3), ``rstcfg``
       (0 against 1), BENCH FAIL
     - exact underrun count
   * - one out_underrun flag cleared in ``out.mem`` of stripe 15
     - ``refskip``: mismatch at stripe 1 row 1 column 44, BENCH FAIL
     - output flags
   * - vectors at -32 and 31 replaced by an unsaturated -40 and 40
     - ``clamp``: first mismatch at row 0 column 0 (145 against 136), BENCH
       FAIL
     - field saturation
   * - RTL copy whose out_tuser gives number 15 as 14
     - ``workload``: stripe 1 row 0 column 0, tuser 1f expected, 1d seen,
       BENCH FAIL
     - out_tuser number
   * - reference source without the pause after the short stripe
     - ``refshort``: the reference mark after the short stripe was not taken,
       and stripe 2 is blended where the case expects underruns, BENCH FAIL
     - early mark before rst_n

Register names and views
------------------------

``make clones`` lists every register of the routed netlist whose name is not
one of the synthesized netlist's, with the register that it traces to by name
prefix, and fails if one traces to none. It also runs at the end of the final
layout stage, which then deletes its outputs, so a clone that loses its
original's name stops the flow. It found 14,303 registers in each netlist of
release 1.0 and no clone (run 10), and 14,310 in the derivative's (run 35).
Spare flops are left out as section Spare cells in the checks gives.

``make views-check`` reads the hand-off LEF and the SS and FF Liberty models
back in a fresh timing session around a wrapper of the block, times its ports
and compares them with the whole sign-off's report. The comparison and its
tolerances are given in the Causeway-TNR integration notes, section Views
read back. Both run among the derivative's own checks, views-check on
``build/compact/handoff`` against ``build/signoff/tnr_compact``.

Lane count
----------

The top refuses a LANES value that the RTL does not implement. An
elaboration with LANES = 4 stops with the message below, which was seen with
the synthesis front end (``read_slang`` with ``-G LANES=4``)::

    rtl/tnr.sv:188:5: error: $error encountered: tnr: LANES = 4 is not supported, the block pipeline and the sequencer implement LANES = 2 only

Scan shift
----------

The placed netlist has eight scan chains, seven on clk and one on cfg_clk.
Each runs from ``scan_in[i]`` through the SI and QN pins of its flops to
``scan_out[i]``. The testbench ``tests/scan_shift/scan_shift_tb.sv`` holds
scan_en at 1 and both resets high, runs both clocks at the shift period of
10 ns with cfg_clk 2.3 ns after clk, and ties every other input low. Every
clock gate has its SE pin on scan_en, so every flop is clocked during the
shift.

All eight chains are shifted at once. The stream on ``scan_in[i]`` starts
with 32 alternating bits, followed by zeros with a single one at bit
40 + 2i. The one is placed differently in each chain, so that a chain that
shows another chain's data also fails. The testbench samples ``scan_out`` on
every falling edge, for the length of the longest chain plus 80 edges. It then
tries every length and both polarities. A chain passes when exactly one length
and polarity repeat the stream and both equal the expected ones.

The expected length and polarity come from
``tests/scan_shift/trace_chains.py``, which follows each chain through the
netlist, including the buffers and inverters that timing repair puts into it.
The scan flops have only a QN output, so every flop inverts, and a chain is
inverted when its count of flops and inverters is odd. The trace fails when a
chain does not reach its own ``scan_out``, meets a flop twice or is clocked by
more than one clock, and when a scan flop is in no chain. It writes
``build/scan_shift/chains.txt`` with one line per chain: the chain, its
length, 1 if it is inverted, and its clock.

The cells are simulated from the kit's Liberty files (LVT and SLVT at SS),
which Yosys turns into Verilog. Their flops update with nonblocking
assignments, which keeps the zero-delay shift free of races between free and
gated clocks. Liberty gives no function for the clock gate, so
``models/ICGx1_ASAP7_75t_L.v`` stands in for it. The macros use their models
in ``models/``.

Run alone, the check shifts the placed netlist of ``build/layout``. In
``make check`` it runs as compact-scan-shift on the derivative's placed
netlist (``build/compact/layout/4_place.v``), and among the derivative's own
checks on its routed netlist, which is written without taps and fill. To run
another netlist, give its path as ``NETLIST=FILE``. ``SCAN_EXPECTED=FILE``
replaces the trace with a chains file of your own in the same format. A file
with one length off by one shows the check fail. The simulator command is
given in the tools guide, section Steps.

Targets beside sign-off
-----------------------

``make check-targets`` runs ``scripts/check_targets.tcl`` in the router,
because the databases are in the router's own format. It reads the floorplan
database with the scan flops for the starting utilization, and a later
database for the SLVT share, with the layout settings that
``LAYOUT_SETTINGS`` names read over ``flow/settings.tcl``. Each figure is
printed with PASS, FAIL or NOT RUN, followed by a count of each.

.. list-table::
   :header-rows: 1
   :widths: 18 36 24 22

   * - target
     - figure
     - database
     - rule
   * - SLVT share
     - SLVT cells over all cells, with macros, taps, fill and decaps left out
     - ``TARGETS_DB``: the derivative's ``4_place.odb`` in ``make check``,
       its ``8_final.odb`` among its own checks
     - at most 35% (``max_slvt_share`` in ``flow/settings.tcl``)
   * - starting utilization
     - area of the scan netlist's cells and the macros over the core area,
       with taps left out
     - ``TARGETS_FLOORPLAN_DB``: the derivative's ``2_scan.odb``
     - the frozen die (190.944 x 127.44 um), and within half a point of
       69.5%

The derivative's die-area limit sets its outline, so its starting
utilization target is the 69.5% measured on it
(``TARGETS_STARTING_UTILIZATION=0.695`` in its checks). The target guards
against drift in the netlist, not against a specified figure. Run alone, the
check reads ``build/layout`` and holds release 1.0's die to 54%.

The target binds while ``set outline_frozen 1`` and ``frozen_die`` are set in
the layout settings, as they are for every layout that the project builds.
Without them the core is sized from the ``core_utilization`` setting, and the
figure is printed as NOT RUN, together with the core and die sizes. NOT RUN is
never counted as a pass, but it does not fail the target. A FAIL, a missing
database, or a session that ends without printing its figure fails the
target. You can see the checks fail with ``TARGETS_MAX_SLVT_SHARE=0.01``, or
on the derivative with the target at 68.5% (``more than half a point from
68.5%``, run 33).

The fanout target (no register drives more than 24 sinks) and the skew at the
port registers are left to the sign-off command. Its electrical check holds
every driver, registers included, to the ``set_max_fanout 24`` of the
constraints, and its clocks check measures the arrival at the port registers.

Results on release 1.0
----------------------

The results below were taken on release 1.0 while it was built, on the RTL of
commit 84b7b75 unless a row names another commit. The same checks run on
release 1.5, whose results are in section Checks on the compact derivative.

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
   * - stripe-align
     - stripe D after an rst_n that stripe C's cur_tuser falls into, against
       the model with stripe D's own reference and vectors
     - 0 of 4,096 beats wrong, PASS
     - RTL of ad1f461 in Verilator, 14 s to build with 4 jobs, 0.5 s to run
   * - stripe-align ``+restart``
     - the same, with the reference and vector sources restarted at stripe D
     - 0 of 4,096 beats wrong, PASS
     - RTL of ad1f461 in Verilator
   * - stripe-align on a wrong case
     - the same, with stripe D expected as its blend with stripe C's
       reference and vectors
     - FAIL, 2,358 beats wrong, first at row 0 column 2, exit 2
     - RTL of ad1f461 in Verilator
   * - stripe-align
     - the same as above
     - FAIL, 2,358 of 4,096 beats wrong (10a against 10c at row 0 column 2),
       all equal to ``behind.mem``, none flagged
     - RTL of 875f824, before the stripe numbers
   * - scan-shift
     - length and polarity of every chain after a shift of 2,049 bits
     - one chain of 1,968 flops, six of 1,969 (inverted) and one of 120 on
       cfg_clk, PASS
     - placed netlist (63,998 cells, 13,902 scan flops) in the simulator,
       9 s in all: trace 5 s, cell models 2 s, shift 2 s
   * - scan-shift with one flop skipped
     - the same, on a copy of the placed netlist in which one SI pin of
       chain 3 is moved to the QN net one flop earlier
     - FAIL, chain 3 seen after 1,968 flops against 1,969 inverted, exit 2.
       The trace alone also fails, on a net that reaches two flops.
     - copy of the placed netlist, with the trace of the placed netlist
   * - scan-shift ``SCAN_EXPECTED``
     - the same, against a chains file that gives chain 7 one flop too many
     - FAIL, chain 7 seen after 120 flops against 121, exit 2
     - placed netlist in the simulator
   * - check-targets
     - SLVT share, and the starting utilization with the core and die sizes
     - SLVT 3.1% (2,010 of 63,998 cells) against 35%, PASS. Starting
       utilization 49.3% of a 225.07 x 148.50 um core (die 229.39 x
       152.82 um), sized at 50%, NOT RUN while the outline is open.
     - ``2_scan.odb`` and ``4_place.odb`` in the router, under 1 s
   * - check-targets ``TARGETS_MAX_SLVT_SHARE=0.01``
     - the same, against an SLVT limit of 1%
     - FAIL, 3.1% against 1%, exit 2
     - the same databases
   * - check-targets ``TARGETS_OUTLINE_FROZEN=1``
     - the same, as if the outline were frozen
     - FAIL, 49.3% against 53.0% to 54.1%, exit 2
     - the same databases
   * - mutant-lockstep
     - every output of mutants 3, 29, 91 and 108 against the design's, at
       every edge of every testbench run
     - 0 differences in 645,584 clk cycles for each, all 48 runs pass, PASS
     - RTL and testbench of ebf97b2 in Verilator, about 40 s to build and
       15 s to run for each mutant
   * - mutant-lockstep ``LOCKSTEP_MUTANTS=102``
     - the same, on mutant 102
     - FAIL, ref_tready differs in 5 of 12 runs
     - RTL and testbench of ebf97b2 in Verilator
   * - mutant-proof
     - rest_q of mutant 91 against a ghost of the unmutated register
     - proved by k-induction at depth 10, PASS
     - copy of the sequencer of ebf97b2 in SymbiYosys, under 2 s
   * - mutant-proof ``PROOF_PATCH=none``
     - the same, on the unmutated sequencer
     - FAIL at step 6 of the base case, exit 2
     - the same

On release 1.0's routed netlist (commit 50f1bbd) the four-state reset check
passed with 0 unknown outputs in 759 clk and 148 cfg_clk samples, and the scan
shift passed on all eight chains (seven of 2,015 or 2,016 flops on clk and
one of 153 on cfg_clk). The coefficient path gave 15 cycles on the RTL and at
the ports of the routed netlist.

Mutant survivors
----------------

The draws in this section are release 1.0's. The sign-off's mutant check
passed in run 08 with five survivors (3, 29, 91, 102 and 108). The stripe
numbers then changed the RTL of the stream inputs, and the same seed drew
eight survivors: 2, 3, 11, 29, 90, 91, 103 and 107.
The numbers below are those of the later draw, except where a mutant is
named by its run 08 number. Mutant 102 of run 08 is mutant 105 of the later
draw, and mutant 108 of run 08 is no longer drawn.

The check was run again with ``signoff run signoff/tnr.toml --only
design,bench,mutants`` on commit 57dd344. It caught 28 of 30 mutants in the
draw over all modules and 18 of 20 in control logic, against bars of 26 and
14, and the twelve runs took 16.7 s together. They also pass in the
four-state simulator (``make bench-sim``). Mutant 103 changed the ports but
was reached by no run.

After the check on marks that meet ready low and the longer ``refshort``
(section Marks that meet ready low), ``signoff run signoff/tnr.toml --only
design,bench,coverage,mutants`` on commit f7a1f75 caught 28 of 30 in the draw
over all modules and 19 of 20 in control logic. Mutant 103 is caught by
``refshort``. The twelve runs took 13.6 s of simulation in the bench check
(``rtl_simulation_s``) and 11.4 s when run alone, and coverage reached 98.3%
of the lines and 98.0% of the branches. Three survivors remained (3, 29 and
91), and none of them changes the ports, which the lockstep runs below show
for the testbench's stimulus and, for mutant 91, a proof shows for every
input. The derivative's own checks run the same lockstep runs and proof on
its copy, with clk at 833 ps.

======================== ================ ================
result                   commit 57dd344   commit f7a1f75
======================== ================ ================
all modules              28 of 30         28 of 30
control logic            18 of 20         19 of 20
survivors                3, 29, 91, 103   3, 29, 91
======================== ================ ================

====== ======================================================= =================================== ==========================
number change                                                  effect at the ports                 shown by
====== ======================================================= =================================== ==========================
105    u_sequencer.free_count_q - 1, bit 1 inverted (102 in    a reference beat that waits for its caught by ``refskip``,
       run 08)                                                 row slot is taken 2 cycles late     and by ``workload``,
                                                                                                   ``heights`` and
                                                                                                   ``rowschange`` too
2      u_ref_in.in_stripe_q held at 1 after the last row       ref_tready rises between stripes    caught by ``workload``
90     u_ref_in: rows_left_q == 1 stuck at 0 in in_stripe_q    the same                            caught by ``workload``
107    u_mv_in.mv_ready: !between_next || drop_next stuck at 1 mv_ready rises between stripes      caught by ``regs``
11     u_mv_in.last_taken: left_q == 2 compared with 3         mv_ready drops for one cycle before caught by ``latemv``
                                                               the second-last of three late
                                                               vectors
3      u_out.band_left: rows_left_q == 9 inverted              none, because no input lets the     lockstep runs
                                                               last band's drain wait for the flag
29     u_fdct_ref.gate_enable stuck at 1                       none, because the extra clock edges lockstep runs
                                                               load only stages whose valid bit
                                                               is low
91     u_sequencer.rest_q bit 1 inverted below the row start   none, because the bit is right at   ``make mutant-proof``,
                                                               every beat, where rest_q is read    lockstep runs
103    u_ref_in.hold_next: move || granted == stripe_next      a mark three stripes ahead that     caught by ``refshort``
       stuck at 0                                              meets ref_tready low after a short
                                                               stripe is taken early instead of
                                                               waiting at the port
108    u_out.prefetch_word condition inverted for read_row     none, because no output read waits  lockstep runs
       (run 08)                                                across a row end
====== ======================================================= =================================== ==========================

Slot release timing
~~~~~~~~~~~~~~~~~~~

A finished block row frees the reference row slots above it a fixed number of
cycles after its last fetch. Block row y frees stripe rows 0 to y - 1, and the
last block row (y = H - 8) frees the whole stripe. A reference beat that
waits only for its slot is then taken exactly 2,101 clk edges after the edge
that takes the last beat of current row y + 7. The count is made up of
2 cycles until block row y starts, the 2,085 cycles of the block row, 10
cycles until the slots are freed, and 4 cycles for the free flag of the
queued word, its write, the queue count and the registered ref_tready. This
holds whenever current beats come no faster than the rated pace, because
block row y - 4 has then finished when block row y is due, and the next block
row does not start before the write.

The testbench models which rows each block row frees, from the cycles at
which it sent the current beats. When the reference source has held a beat on
the port for 32 cycles or more with ref_tready low, and the queue can hold
only words of that beat's row, ref_tready must be high exactly at the edge
that frees the row and at no earlier edge. An rst_n pulse restarts the
block's row count, which the model does not follow, so every run checks it up
to the first pulse after power-up. Each run prints the count of releases it
checked: five in ``heights``, two in ``workload`` and one each in
``refskip`` and ``rowschange``. ``workload`` and ``heights`` fail if they
check none. The testbench already has the twelve runs that the sign-off
allows, so the check is part of these runs rather than a run of its own, and
it adds no measurable time to them.

On mutant 105 (102 of run 08) all four runs fail at their first release,
``heights`` with::

    ERROR at cycle 13895 (13895.000 ns): ref_tready is low 2101 edges after the last beat of current row y + 7, which frees reference row 24
    ERROR at cycle 13897 (13897.000 ns): ref_tready rises after 1585 cycles on reference row 24, which is not freed at this edge
    BENCH FAIL

In the testbench's cases every wait ends at a release by the last block row
of the stripe before. Releases inside a stripe were checked once outside the
testbench's runs, on a case of three 40-row stripes that the case generator
wrote to ``build/``, where all 17 releases came at edge 2,101. That case is
not kept.

Ready between stripes and late vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface holds off the first beat and the first vector of a stripe with
ready low until its cur_tuser and snapshot (section Streams). The testbench
checks this in every cycle, whether or not the source offers a beat. From the
edge after the last beat (or vector) of a stripe that the block takes whole
up to the edge that takes the next stripe's cur_tuser, ref_tready (or
mv_ready) must be low. A stripe that ends short, is skipped, lost, abandoned
or not paired, or has late vectors, opens no such gap, because the block may
then take the next mark early. The check ends at the first rst_n pulse after
power-up, like the slot release check. Each run prints the count of gaps it
checked.

The paced reference source of ``workload`` leaves ref_tvalid low between
stripes, and mutants 2 and 90, which keep in_stripe_q set after the last row,
raise ref_tready there::

    ERROR at cycle 9682 (9682.000 ns): ref_tready is high between stripes, before the cur_tuser of stripe 1

No run left mv_valid low between stripes, so in ``regs``, whose stripes are
separated by an idle gap, the vector source now holds each stripe's first
vector until its cur_tuser. Mutant 107 then fails it::

    ERROR at cycle 31122 (31122.000 ns): mv_ready is high between stripes, before the cur_tuser of stripe 1

In ``latemv`` the vector source now sends the last three late vectors of a
stripe back to back, and pairs before them as it did. The block discards late
vectors at the port's full rate, so each of the three must be taken at the
edge after the one before. Mutant 11 ends the stripe one vector early and
holds the last one back for a cycle::

    ERROR at cycle 20735 (20735.000 ns): mv_ready is low for late vector 259 of stripe 0, offered right after the one before

The interface gives this rate in its section Late or missing vectors.

Marks that meet ready low
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface lets the block take a mark early only where ref_tready is
already high for a data beat that is due. A mark that meets ref_tready low
must wait at the port until its own stripe is granted. The testbench checks
this in every run. A reference mark taken before its stripe's cur_tuser fails
the run if it was on the port at an earlier edge with ref_tready low.

Mutant 103 lets such a mark raise ref_tready once the write queue has room,
while a short stripe still expects data beats. The mutant still holds most
marks, because the port also compares the mark with the table entry of the
next stripe. While no next stripe is granted, that entry holds the stripe
granted before the short one, and a mark one or two stripes after the short
stripe compares as ahead of it and is held anyway. Only a mark three stripes
after the short one, the most that the interface allows ahead of the current
stream, compares as behind and depends on the term that the mutant removes.
A first version of the case, with the next stripe's mark offered right after
the short stripe, therefore passed on the mutant.

``refshort`` now has six stripes. After the short reference of stripe 3 the
source skips the references of stripes 4 and 5 and offers the mark of stripe
6 at a falling edge where ref_tready is low. While beats stream, ref_tready
is low one cycle in five because the queue is full, so such an edge comes
within a few cycles of the last beat, and the run fails if none comes within
32. The first short stripe keeps its pause, so that its mark is still taken
early and cleared by rst_n. The design holds the mark of stripe 6 at the port
from cycle 31389, passes stripes 4 and 5 from there, and takes it once stripe
6 is granted. The mutant takes it at the next edge (the testbench counts
stripes from 0, so the sixth stripe is stripe 5)::

    tnr_tb: reference mark of stripe 5 offered at cycle 31389 with ref_tready low
    ERROR at cycle 31390 (31390.500 ns): reference mark of stripe 5 taken early, although it met ref_tready low at cycle 31389

The run then also fails on the reference beats that follow the mark and on
the underrun flags of stripe 3. The lockstep run on
``tests/lockstep/mutant_103.patch`` differs in ``refshort`` alone::

    %Error: lockstep_top.sv:107: Assertion failed in tnr_tb.dut: lockstep: ref_tready is 0 on the design and 1 on the mutant at 31390000

The case grew from 46,491 to 72,601 cycles, and ``refshort`` now takes about
1 s.

Lockstep runs
~~~~~~~~~~~~~

``make mutant-lockstep`` builds the testbench on a pair of the design and one
mutant. ``tests/lockstep/make_lockstep.py`` copies the RTL of the design.json
that ``DESIGN_JSON`` names (the derivative's copy in its checks) twice,
applies ``tests/lockstep/mutant_N.patch`` to the second copy, renames the
modules of each copy and writes a top ``tnr`` that drives the ports from the
design and compares every output of the mutant with the design's at every
falling edge of its clock, valid or not. Both copies start from zeros, so that
no output differs through random start values alone. Every run of the
testbench then passes only if it prints ``BENCH PASS`` and no output differed.
The patches restate each mutant in the RTL's own terms, and
``LOCKSTEP_MUTANTS`` selects them (3, 29, 91 and 108 by default). The files of
3, 29, 91, 102 and 108 are named by their run 08 numbers, and
``mutant_103.patch`` by the later draw's.

The top also counts, on the design, how often each mutant's condition occurs,
so that a run that never reached it cannot pass unnoticed. Over the twelve
runs of release 1.0's testbench, 671,694 clk cycles were compared for each
mutant:

====== ================================================================ ===========================================
mutant condition                                                        over the twelve runs
====== ================================================================ ===========================================
3      the last band's drain waits for band_left                        never, and band_left leads the last block
                                                                        row's end by at least 50 cycles
29     the reference transform's gate is closed, so that the mutant     450,220 cycles
       clocks its data registers where the design does not
91     rest_q holds its value, so that the mutant's bit 1 toggles       664,789 cycles
108    an output read waits while the row ends                          never, and no read waits more than 1 cycle
====== ================================================================ ===========================================

No output differed for any of the four, and every run passed. Mutant 102 of
run 08 serves as the control. It differs in five runs (``workload``,
``refshort``, ``refskip``, ``heights`` and ``rowschange``), first on
ref_tready::

    %Error: lockstep_top.sv:107: Assertion failed in tnr_tb.dut: lockstep: ref_tready is 1 on the design and 0 on the mutant at 13895000

You run it with ``make mutant-lockstep LOCKSTEP_MUTANTS=102``. On release
1.0 a build took about 40 s and the twelve runs about 15 s for each mutant.
On the derivative's copy, with clk at 833 ps from ``LOCKSTEP_ARGS``, all 48
runs of the four mutants pass with no output differing (run 35).

Mutant 3 would show only if the last block row ended before output row H - 9
had left. The last block row starts 2 cycles after the last current beat of
the stripe, and output row H - 9 leaves on the tail timer, which starts at
the same beat and runs at the rated pace whatever the source does, so the
50-cycle lead is fixed. Mutant 108 would show only if a read of the next
output word were still waiting when the row ends. The last word of a row is
requested 30 cycles before the row ends. An output read gives way only to
fetches, one cycle in four, and to sample writes, one word in 24 cycles, so it
waits a few cycles at most, and in the runs never more than one. Both
arguments rest on fixed timing that no input changes, and neither has a proof.

Mutant 29 clocks the data registers of the reference transform in cycles in
which no stage holds a valid value. Every register that it loads then is
loaded again before its valid bit rises. The blend lanes carry the
coefficients of those cycles only in slots marked invalid, and the inverse
transform takes valid ones alone, so the ports cannot see them.
A proof on the transform alone, a miter of the design's and the mutant's
tnr_fdct with the clock gates written as enables, did not finish. Property
directed reachability proved all properties but the one on the coefficients
and was stopped after 12 minutes, and k-induction at depth 60 had not closed
after 17 minutes. The miter is not kept.

Proof for mutant 91
~~~~~~~~~~~~~~~~~~~

``make mutant-proof`` patches a copy of ``tnr_sequencer.sv`` from ``RTL_DIR``
(the derivative's copy in its checks) with mutant 91, adds
``tests/proofs/rest_parity.sv`` to it and runs SymbiYosys with
``tests/proofs/mutant_91.sby``. The added block keeps a ghost of the
unmutated rest_q, stepped by the same conditions, and asserts two properties
from the first cycle after a reset: in every cycle of a block row, the
mutant's rest_q equals the ghost with bit 1 inverted in odd cycles, and at
every beat it equals the ghost. Beats fall on cycles 8, 12, 16 and so on of
the block row, so the second follows from the first. k-induction at depth 10
proves both in under 2 s. rest_q is read by the step of the sixths, only at
beats, and by fetch_x_rest, which copies it in every cycle. The mutant's
sequencer therefore differs from the design's only in fetch_x_rest while
fetch_valid is low, and the reference window carries such values only in
slots that it never uses.

``make mutant-proof PROOF_PATCH=none`` runs the same proof on the unmutated
sequencer, which has no parity, and it fails at step 6 of the base case.

Counts across the clocks
------------------------

``make crossing-counts`` runs ``tests/crossings/crossings_tb.sv`` at the ports
of the design that ``DESIGN_JSON`` names, at that design's clk period. The
derivative's checks give its copy, at 833 ps. Over 20 cfg_clk phases and
every clk offset within a cfg_clk period it measures the clk cycles from an
accepted cur_tuser to the SNAP_COUNT increment, and the cfg_clk cycles to
reg_ack of every row of the interface document's access table, rst_n cases
included. Each count must lie within the range that the check holds for that
clk period, and a period without ranges fails. The ranges are the interface
document's (Causeway-TNR interface, section Access rules), except the
snapshot count at 833 ps, which is held to the 17 to 22 cycles that it
measures, within the document's 17 to 23. A range that leaves out the
measured counts fails the check, for example ``+range_snapshot=15:18`` at
1.0 ns.

================================================ =============== ===============
count                                            1.0 ns          833 ps
================================================ =============== ===============
snapshot after cur_tuser, clk cycles             15 to 19        17 to 22
NT_DATA refused, granted, cfg_clk cycles         4, 4 to 5       4, 4 to 5
NT_DATA at the first edge after a short rst_n    2 to 3, reg_err 2 to 3, reg_err
================================================ =============== ===============

The ranges at 1.0 ns serve a run on release 1.0's sources. The testbench
takes 0x1C as the gap in the register map, because 0x18 is NT_LOCK in the
derivative. The snapshot's arrival in the clk domain is internal and is not
measured.

Read capture
------------

The derivative's copy carries the power-recovered grade's patches, which gate
the clock pin of every SRAM macro with its access (Causeway-TNR
specification, section Macro clock gates). With a macro's clock stopped, the
kit's SRAM models keep their last read data instead of showing X, so a
register that took read data from a macro that was not accessed would go
unseen in simulation (design review, finding P4). The grade's third patch,
which the copy also carries, puts a labelled immediate assertion with
``$past`` at each register that captures macro read data, stating that its
macro was accessed on the edge before:

====================================================== ===============================
assertion                                              register
====================================================== ===============================
``u_cur_window.fetch_taken_without_access``            the current window's read data
                                                       on a fetch (both macros)
``u_cur_window.read_taken_without_access``             the same on an output read (the
                                                       macro of the word's parity)
``u_ref_window.fetch_taken_without_access``            the reference window's read
                                                       data (all four banks)
``u_overlap_add.open_row_taken_without_read``          the open-row register
``u_block_pipe.noise_operands_taken_without_access``   the lanes' noise operands
``u_sequencer.table_answer_taken_without_read``        the sequencer's table answer
====================================================== ===============================

``make read-capture`` runs every testbench run of the copy's design.json in
the four-state simulator, with clk at the copy's period, and fails on a run
without BENCH PASS or with a failed assertion. ``make read-capture-faults``
plants one changed line for each assertion
(``tests/read_capture/faults.json``: a register that takes its data one edge
early, or from the macro of the other parity) in a copy of the RTL, runs the
testbench run that reaches it, and fails unless the simulator prints a failure
of that assertion. Both run in ``make check`` as compact-read-capture and
among the derivative's own checks. Synthesis drops the assertions, so the
gate-level simulations carry none.

The proof of mutant 91 (section Proof for mutant 91) reads the sequencer,
which in the copy also holds the table-answer assertion. The proof removes
the assertions whose labels contain ``taken_without`` before it proves, so
that it proves the parity property alone, and the simulation above checks
the assertion.

Spare cells in the checks
-------------------------

The derivative is laid out with islands of spare cells, as the spare-cell base
was (Causeway-TNR specification, section Spares). Every spare's instance name
begins with ``spare_``, its inputs are tied low by its island's tie cell, and
its outputs are open. The checks that look at every register or scan flop
leave out exactly that prefix, each with its reason, and still fail on a spare
that a stage clocked or put on a chain (design review, finding M1):

========================= ===================================================
check                     spare flops
========================= ===================================================
placement constraint      each spare flop must be listed as an unclocked
check                     register by the placement stage's check_setup and
                          is then left out; a spare flop missing from that
                          list has a clock and fails
scan restitch             left out of the scan flops that the clock trees
                          must reach; a spare that a tree reaches fails the
                          count
spare list                every stage lists each spare's master, place,
                          status and pins and fails if a line differs from
                          the placement stage's list
clones                    left out while the clock pin is on a tie-low cell;
                          a spare with any other clock fails
check-floorplan           left out of ``scan_flops`` and ``scan_chains`` while
                          every input is on a tie-low cell; a chain walk that
                          reaches a spare fails
scan-shift                left out of the chains' membership; a chain that
                          reaches a spare fails
========================= ===================================================

``make spare-stage-faults`` (``tests/spare_cells.mk``) loads a placed
database and plants one fault on ``spare_0_sdfh_0`` at a time
(``tests/spare_cells/stage_faults.tcl``): its clock on cfg_clk, its SI on a
register port flop's QN, or a move of one site. Among the derivative's own
checks it loads ``build/compact/layout/4_place.odb`` with the derivative's
settings and constraints. Run alone, it needs ``SPARE_FAULTS_LAYOUT``,
``SPARE_FAULTS_SETTINGS`` and ``SPARE_FAULTS_SDC`` and fails without them. A
clean database passes both the constraint check and the spare list, a
clocked spare fails both, and a chained or moved spare fails the list.

The clone, floorplan and scan-shift checks were shown to fail on inputs that
``tests/spare_cells/plant.tcl`` makes from the derivative's routed layout of
run 33e, with ``SPARE_FLOP`` naming one of its spare flops (Spare-cell check
inputs, section On a layout with islands of its own). A spare clocked from a
leaf of the clk tree failed clones and check-floorplan, a spare spliced into
chain 0 failed check-floorplan and scan-shift, and the unchanged layout
passed all three.

Checks on the compact derivative
--------------------------------

``make compact-own-checks`` makes the derivative's patched copy if it is
missing or out of date, and then runs the checks with ``make -k`` in a make
of its own, so that every check runs and reports and the target fails if any
of them fails. It builds none of the derivative's synthesis, layout, hand-off
or sign-off. ``BUILD`` is set to ``build/compact/checks``, so that each check
writes to a folder of its own there, and the checks' own variables point each
check at the derivative's files:

=================================== ===========================================================
check                               input
=================================== ===========================================================
check-floorplan                     ``build/compact/layout/8_final.def``, with fill left out
coef-path, coef-path-tables         block pipeline and models of the copy, with the table select
coef-path-netlist                   ``build/compact/layout/8_final.v``, with the copy's
                                    testbench, 15 cycles expected
xreset                              ``build/compact/layout/8_final.v``
scan-shift                          ``build/compact/layout/8_final.v``, all eight chains, at
                                    10 ns
check-targets                       ``build/compact/layout/2_scan.odb`` for the starting
                                    utilization, ``8_final.odb`` for the SLVT share
stripe-align                        RTL and models of the copy
clones                              ``build/compact/layout/8_final.v`` against
                                    ``build/compact/synth/tnr.v``
views-check                         ``build/compact/handoff`` against
                                    ``build/signoff/tnr_compact``, with
                                    ``signoff/tnr_compact.toml``
mutant-lockstep, mutant-proof       RTL, models and testbench of the copy
crossing-counts                     the copy's design.json, at 833 ps
read-capture, read-capture-faults   the copy's design.json, RTL and testbench
spare-stage-faults                  ``build/compact/layout/4_place.odb``, with the derivative's
                                    settings and the copy's constraints
=================================== ===========================================================

A missing input fails its check. The layout's own variables are left as they
are, so make has no rule for a missing file of the derivative and stops that
check, instead of starting a layout stage. compact-check-floorplan,
compact-scan-shift and compact-check-targets in ``make check`` take the same
settings with the placed files (``4_place.def``, ``4_place.v`` and
``4_place.odb``) and ``BUILD`` set to ``build/compact/placed_checks``.

The folders can be set for a trial on other files, for example on the
inputs of Spare-cell check inputs, section On a layout with islands of its
own:

===================== ============================== =========================================
variable              default                        holds
===================== ============================== =========================================
COMPACT_LAYOUT        ``build/compact/layout``       ``2_scan.odb``, ``4_place.odb``,
                                                     ``8_final.odb``, ``8_final.def``,
                                                     ``8_final.v``
COMPACT_HANDOFF       ``build/compact/handoff``      LEF and both Liberty models
COMPACT_SYNTH_NETLIST ``build/compact/synth/tnr.v``  netlist of the copy
COMPACT_SIGNOFF       ``build/signoff/tnr_compact``  the sign-off's report and timing
COMPACT_CHECKS_DIR    ``build/compact/checks``       the checks' outputs
COMPACT_OWN_CHECKS    all sixteen checks             the checks to run
===================== ============================== =========================================

The derivative's settings make check-floorplan judge the placed cells,
without fill, against 70% of the row area, where the default settings judge
them against 70% of the core, and hold the reference channel to its own
width setting. Each of the two was seen to fail once on the derivative's
placed DEF (run 31): with the bound lowered to 60%, and with the reference
channel set to 24 um.

Tests of defects D1 and D2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's copy mends two defects of releases 1.0 to 1.4 (Causeway-TNR
design review, findings D1 and D2), and its testbench patch checks them in
two of the twelve runs, which have parts. Between parts the block drains as
at the end of a run, and UNDERRUNS is compared with the model's count of the
parts so far. The stripe numbers run on across parts.

- refskip first reads STATUS whole: 0x1 on the idle block after a granted
  NT_DATA read, before the first cur_tuser; 0x101 200 cycles after the
  cur_tuser of a skipped stripe that sends two rows and no vectors; 0x202
  200 cycles after the cur_tuser of an enabled stripe. It then writes
  CTRL = 0 and reads STATUS at once (0x202, the enabled stripe's snapshot),
  and sends a second skipped stripe 5,428 cycles after the enabled stripe's
  last input beat, while only that stripe's output still leaves (from 4,357
  to 6,499 cycles after the beat, as the Causeway-TNR specification gives in
  section Latency), and reads 0x302 200 cycles after its cur_tuser. Then it
  runs its own three stripes (UNDERRUNS 195), then a mark-ahead sweep: two
  stripes with every row, then for each offset from -4 to 39 cycles a
  stripe without reference whose block 13 of block row 0 is fetched as the
  next stripe's held mark passes it, followed by that stripe and one more
  with every row. UNDERRUNS totals 8,775.
- heights runs its six stripes, then the latepair case: two 24-row stripes
  with every row, then, for each offset from -4 to 39, a 16-row stripe whose
  reference mark is held to that offset of block 13's fetch in block row 0
  and a 24-row stripe held the same way in block row 4. The rest of such a
  stripe's reference follows its last block row, so every one of its blocks
  is an underrun by the interface's rules. UNDERRUNS totals 22,880.

Each held mark must be taken at its planned edge (88 in heights, 44 in
refskip), and every output beat is compared with the model. On the copy
without the two RTL patches both runs fail and the other ten pass::

    ERROR at cycle 3940 (3286.370 ns): STATUS reads 00000102 after the snapshot of skipped stripe 0, expected 00000101 (SNAP_COUNT 1, BUSY 0, IDLE 1)
    ERROR at cycle 368244 (307115.913 ns): stripe 41 row 0 column 49: expected value 133 underrun 1 tuser 08 tlast 0, got value 137 underrun 1 tuser 08 tlast 0
    ERROR at cycle 346676 (289128.201 ns): stripe 30 row 0 column 48: expected value 09c underrun 1 tuser 1c tlast 0, got value 09d underrun 1 tuser 1c tlast 0

The blocks go wrong at offsets 7 and 39 only, in both block rows, with
about 40 samples of each such block's footprint wrong (76 in refskip, 167
in heights) and UNDERRUNS two short in each run (8,773 and 22,876). The
twelve runs take about 28 s together in Verilator.

The faults planted in the lines of the mend are in section Tests of patched
lines.

Results
~~~~~~~

Every check passed on the derivative of run 35
(``runs/35-compact-mend.rst``), in the working tree of commit 89b4036, and
again with the same results in run 37 (``runs/37-release.rst``), the release
run from a clean checkout of commit 67f6996, on the same DEF:

==================== ===============================================================
check                result
==================== ===============================================================
check-floorplan      11 passed, placed cells 67.5% of the rows, 14,310 scan flops on 8
                     chains, 100 spare flops left out
coef-path            15 cycles against 18, and 15 with the tables apart
coef-path-netlist    15 cycles at the ports of the routed netlist, clk at 834 ps
xreset               no unknown output
scan-shift           eight chains, 2,022 flops on each clk chain, 156 on chain 7,
                     100 spare flops on none
check-targets        starting utilization 69.5% (target 69.5%), SLVT 9.5% (5,587 of
                     58,609 cells)
stripe-align         stripe D blended with its own stream, no beat wrong
clones               14,310 registers on both sides, 100 spare flops left out
views-check          ports within 8.4 ps of the derivative's sign-off
mutant-lockstep      48 of 48 runs at 833 ps, no output differing
mutant-proof         proved by k-induction
crossing-counts      12 counts within their ranges at 833 ps
read-capture         12 of 12 runs pass, no read-capture assertion fails
read-capture-faults  6 of 6 planted faults caught by their assertions
spare-stage-faults   4 of 4 cases as expected
==================== ===============================================================

Tests of patched lines
----------------------

The sign-off's draw of 50 mutants over the whole RTL seldom lands in the lines
that a patch adds. ``make patch-faults-compact`` plants faults in exactly
those lines. Each fault inverts or sticks one term of a line that a patch of
the derivative's copy adds (a gate's enable, its reset or test-enable term, a
select, a decode bit, a read-back, a count mask, a status term), in a fresh
copy of the derivative's sources, and must either fail a run of the copy's
testbench in the four-state simulator, with clk at the copy's period, or be
proved by k-induction to change no output of its unit (a power-only fault).
The faults come from four lists in ``tests/patch_faults/``, one for each
step of the copy that adds lines, with the runs that catch each fault and the
proofs. All four are planted in the derivative's copy, where its testbench
runs.

A fault's entry may list it as a survivor, with its reason. Such a fault must
survive every run, and the check prints it as a listed miss. A listed
survivor that a run catches, or a survivor that is not listed, fails the
check. The check also fails on a fault whose text is not found once in the
copy, on a line that its patch did not add, and on a power-only fault whose
proof gives a counterexample or no answer. Each of these was seen to fail
once on a changed list.

In run 37, the release run from a clean checkout of commit 67f6996, the
target planted the 90 faults in 82 s::

    patch-faults: 64 caught, 24 proved power-only, 2 listed survivors and 0 failed of 90 faults in 82 s

=========== ========================================= ====== ====== ========== ================
list        patches                                   faults caught power-only listed survivors
=========== ========================================= ====== ====== ========== ================
``eco01``   ECO 01 (table select)                     24     24     0          0
``g1200lp`` power-recovered grade (macro clock gates  39     14     23         2
            and open-row gates)
``eco02``   ECO 02 (table lock)                       19     18     1          0
``compact`` the derivative's mend of D1 and D2        8      8      0          0
all                                                   90     64     24         2
=========== ========================================= ====== ====== ========== ================

The two listed survivors are in the power-recovered grade's open-row read and
write gates. In each, the term that keeps the gate open until its enables are
clocked back to zero (``|re_q`` or ``|we_q``) is stuck at 0. The enables then
stay set after an access until the next access or reset, so the read port
loads the open-row register again from the same address, or the write port
writes the last word again to its address, which no run can see at the ports.
The fault can only cost power, but the proof by plain k-induction from equal
registers is undecided, since the enable registers differ.

A few faults depend on one particular check of the testbench:

- ECO 01's write enable of table 0 with SINGLE stuck at 1
  (``write-even-single-stuck-1``) makes a write to both tables with
  TABLE = 1 and SINGLE = 0 miss table 0. The regs run makes that write and
  catches it.
- The read-back of LOCK also enabled on a write
  (``lock-read-write-term-stuck-1``) is caught in rstclk, which checks that
  reg_rdata is 0 with every write's acknowledge.
- The snapshot's IDLE without its ENABLE term, hidden while ENABLE is 1, and
  the earlier stripes' status without the output that is still leaving are
  caught by refskip's reads after the enabled stripe (0x203 after CTRL = 0
  where 0x202 is due, and 0x301 where 0x302 is due).

The power-only proofs compare the unit with and without the fault from equal
registers, the macros' memories as whole arrays. An SRAM wrapper's read data
is compared only in the cycle after an access, because the model makes it
unknown in the others, so those proofs also rest on the read-capture
assertions, which simulation checks. A fault on a test-enable term is proved
with scan_en low, where it only opens the gate.

Weaknesses
----------

- The slot release check runs only where rst_n stays high, and the
  testbench's cases reach only the releases by the last block row of a
  stripe.
- The lockstep runs cover the testbench's stimulus only. Mutants 3, 29 and
  108 (run 08) rest on the arguments of section Lockstep runs and not on a
  proof.
- Mutant 103 is caught only by a mark three stripes ahead after a short
  stripe. No run offers a mark against ref_tready low while a disabled stripe
  drops its beats, the other state in which the mutant raises ready.
- ``regs`` and ``latemv`` changed their vector sources for the checks of
  ready between stripes and of late vectors (section Ready between stripes
  and late vectors).
- The tests of D1 sweep one block (block 13) over offsets -4 to 39 of its
  fetch, and the defect shows at offsets 7 and 39 alone. After a late
  pairing the rest of the reference is held until the stripe's last block
  row, so every block of such a stripe is an underrun. Blocks blended with
  their own rows after a late pairing, whose set depends on fetch times that
  the interface does not give, are not checked.
- A fault on a gate's test-enable term would stop the flops behind the gate
  in shift mode, and no check plants it there, because the scan-shift check
  shifts the real netlist only.
