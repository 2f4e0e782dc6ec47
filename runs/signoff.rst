Sign-off runs
=============

The sign-off command ran on routed layouts of the full block, of release 1.0 under
``build/levee_rnk/`` and, from signoff-7 on, of the release 1.1 ECO under ``build/eco1/``. Each
run read the layout that the flow had just written.

signoff-1, whole run on route-2
-------------------------------

Run on the layout of the first GDS from the RTL with the ring's reset record fixed, before the
new power grid. 23 checks passed. The misses:

.. code-block:: text

   FAIL  structure    fail latch: 10 latches not listed under [[allow]] what = "latch": scan_chain5_lockup128, ...
                      fail unread_input: 14 unread inputs not listed ...: mdl_data[103], mdl_data[120], ...
   FAIL  crossings    fail pending/unlisted/func: nothing fails under the pending row ...: remove the row
                      fail reset/rst_n: u_rst_core.rst_q2: matches no crossing that an earlier entry has not taken
   FAIL  ir           fail drop/VDD: 12.053 % (at most 2.4), 84.4 mV at u_core.g_bank_o[7].u_bank.u_macro
   FAIL  slack        fail hold/shift/SS: -0.000403 ns, scan_in[2] to u_core.u_ingest.touched[202]$_SDFFE_PP0P_/SI
   FAIL  constrained  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   FAIL  exceptions   fail paths: 4 of 34 exceptions match no path in any mode (the lockup bounds)

The lockup latches and the unused bits of the model beat are now listed with their reasons,
the stale crossing name and pending rows are gone, the grid was rebuilt (run record Static IR drop), and the
ECO stages repair the last shift-mode hold misses on the routed design.

signoff-2, whole run on route-3
-------------------------------

Run with the new grid and the ECO stages, with ``--record``. 26 checks passed, among them ir
(1.75% on VDD, 1.91% on VSS), drc, lvs, routing, equiv, rtl, crossings, clocks, power, coverage,
mutants and faults. The misses:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -4.752 ns, scan_in[0] to u_core.u_compare_e.bin[100]$_DFF_P_/SI
                      fail hold/func/SS: -0.13075 ns, scan_chain8_lockup177/Q to u_regs.ring_rdata[29]$_SDFF_PP0_/SI
   FAIL  gatesim      fail final/test=workload: fails from seed1: ... score beat 0 after the last batch
   FAIL  sdc          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

The sign-off times the scan inputs of the flops with ``scan_en`` at 0 too. Giving ``scan_in`` a
``tck`` input delay in func had made it a tck-to-clk path, and the lockup bounds written with
``-through`` the latch outputs did not match the paths that start at the latches. ``scan_in`` is
now bounded as a static asynchronous input, and the lockup bounds start from the latch cells.
The gate-level failure was the testbench's: from a random start ``score_valid`` read 1 at core
cycle 2, before the reset had acted, and the monitor counted it. It now counts moves only after
the first reset.

signoff-3, the failed checks again on route-4
---------------------------------------------

Run with ``--only`` on the layout of the fixed constraints and the frozen outline:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        90 of 90 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  crossings    fail other/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken

The ``scan_in`` crossing entry named inputs that reach no crossing, and it was removed. The
remaining checks of this run, and crossings, bench, coverage and mutants again, are in the table
of the README with the run that gave each figure.

Surviving mutants
-----------------

The mutant check passed in signoff-2 with 27 of 30 mutants caught over all modules and 17 of 20
in control logic. The survivors, and why the testbench does not see them:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why it survives
   * - ``lr_sram_wrap.sv:86``, ``u_lv_o1``
     - one control bit of the test-mode bypass mix inverted
     - the bypass is seen only through the scan chains, which the RTL does not have
   * - ``lr_regfile_wrap.sv:101``, ``g_bank_e[4]``
     - the data and mask term of the bypass mix stuck at 1
     - the same
   * - ``lr_mbist.sv:135``
     - bit 3 of the delay from the last compare to done
     - done then rises 32 core cycles after the last compare instead of 24, and the interface
       gives no exact latency
   * - ``lr_mbist_march.sv:99``, ``u_march_rf``
     - ``op_write`` stuck at 1
     - the extra writes put back the value already stored, so a fault-free model shows nothing
   * - ``lr_regs.sv:77``
     - the clear of ``ring_seen`` inverted
     - it differs only if the request toggle moves on consecutive core cycles, which one
       request in flight on a clock 5.6 times slower never does
   * - ``lr_regfile_wrap.sv:62``, ``g_bank_e[6]``
     - ``b_sel`` stuck at 0 for reads
     - the memory test then reads stale words that equal the expected ones in a fault-free model

signoff-4, whole run on route-4
-------------------------------

Run on the layout of signoff-3, with ``--record``, which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        90 of 90 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=35699 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5469.4 wire_length_um=4.2532e+05 power_mw=138.07
     period_ns=0.7092 setup_slack_ns=0.012528 hold_slack_ns=0.012844 timed_endpoints=52966
     exceptions=36 excepted_endpoints=4556 max_delays_ns=17.209
   SIGNOFF PASS levee_rnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst drop is 1.91% (13.4 mV), the worst setup slack +12.5 ps (func at SS) and the worst
hold slack +12.8 ps (shift at FF). The layout was built stage by stage by the make targets;
``make signoff``, which rebuilds it from an empty build folder before the run, has not been made.

signoff-5, ``make signoff`` from a clean checkout
-------------------------------------------------

``make signoff`` ran on a fresh clone of commit ``eb93e34`` with no build folder, at the pinned
thread counts (8 for the flow stages, ``-j 8`` for the sign-off). It rebuilt the layout from the
RTL, passed the own checks (floorplan, scan, cells, scan wire, clocks, bumps, routed timing in
all modes, the reset runs in four states and the scan shift of every chain), and then ran the
whole sign-off. The run took 50 min 31 s of wall time, of which 4 min were the flow to the GDS, 8 min
the own checks and 39 min the sign-off, and no process held more than 6.8 GB.

.. code-block:: text

   PASS  slack        90 of 90 items passed, 997 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  ir           2 of 2 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=35699 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5469.4 wire_length_um=4.2532e+05 power_mw=138.07
     period_ns=0.7092 setup_slack_ns=0.012528 hold_slack_ns=0.012844 timed_endpoints=52966
     exceptions=36 excepted_endpoints=4556 max_delays_ns=17.209
   SIGNOFF PASS levee_rnk: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure equals the one of signoff-4 in ``runs/signoff.csv``, and the synthesized netlist,
the final netlist and the scan chain list are byte for byte those of route-4, so the flow
repeats exactly at these thread counts and no input of route-4 was left uncommitted. The lock
check had nothing to compare in the clone, which has no copy of the locked files beside it;
``signoff run --only lock`` passed in the working checkout on the same commit.

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

``scripts/report_paths.tcl`` times the final layout of signoff-5 with the sign-off's own
parasitics, one corner a session, and sorts the worst endpoint of each path into port, macro,
crossing or register to register. It gave the sign-off's worst setup slack to the tenth of a
picosecond. func at SS, setup:

.. code-block:: text

   +12.5  port      mdl_valid -> u_core.u_ingest.node0[8]/D
   +12.7  port      mdl_valid -> u_core.u_ingest.node1[20]/D
   +15.1  port      mdl_valid -> u_core.u_ingest.node0[2]/D
   +17.2  macro     u_core.g_bank_e[1].u_bank.u_macro/rdata_out[17] -> u_core.u_extract.leaf_e[11]/D
   +17.4  port      mdl_valid -> u_core.u_ingest.mdl_ready/D
   +17.7  register  u_core.u_extract.restart/QN -> u_core.u_extract.sums[184]/D
   +17.8  register  u_core.u_extract.restart/QN -> u_core.u_extract.sums[183]/D
   +17.9  port      mdl_valid -> u_core.u_ingest.node0[31]/D
   +18.0  register  u_core.u_extract.restart/QN -> u_core.u_extract.sums[149]/D
   +18.7  port      mdl_valid -> u_core.u_ingest.node1[24]/D
   worst crossing: +101.7  u_ring.address[7]/QN -> u_regs.split_count[15]/D

func at FF, hold:

.. code-block:: text

   +14.1  register  u_core.u_ingest.lane_e_node[12]/QN -> u_core.u_ingest.lane_e_node[9]/SI
   +14.2  register  u_core.u_extract.pair_sum[166]/QN -> u_core.u_extract.value_e[125]/SI
   +14.2  register  u_core.u_score_out.buffer[351]/QN -> u_core.u_score_out.buffer[287]/SI
   +14.4  register  u_core.u_leaf_loader.low_data[2]/QN -> u_core.u_leaf_loader.write_data[85]/SI
   +14.5  register  u_core.u_extract.value_o[123]/QN -> u_core.u_extract.value_e[127]/SI
   +14.7  register  u_core.u_ingest.lane_o_node[14]/QN -> u_core.u_ingest.lane_o_node[8]/SI
   +14.7  register  u_regs.split_count[25]/QN -> u_regs.scratch[30]/SI
   +14.9  register  u_core.u_score_out.buffer[278]/QN -> u_core.u_extract.sums[208]/SI
   +15.0  register  u_core.u_leaf_loader.low_data[13]/QN -> u_core.u_leaf_loader.write_data[33]/SI
   +15.0  register  u_core.u_compare_o.pair_threshold[0]/QN -> u_core.u_compare_o.bin[4]/SI
   worst macro: +16.8  u_core.u_compare_o.pair_valid[1]/QN -> u_core.g_bank_o[3].u_bank.u_macro/wen_in
   worst port:  +21.8  tdi -> u_tap.ir_shift[3]/D
   no crossing among the 2,419 worst hold endpoints

What limits each class:

- Port, setup. ``mdl_valid`` arrives 285 ps after the clock at the register nearest the mean
  arrival, and fans out to the 2 x 128 node registers of ingest as their load enable. The path
  also carries three hold buffers (111 ps), which the port's hold budget at FF needs, so the
  port class is held between the setup budget at SS and the hold budget at FF.
- Macro, setup. The bank's read clock-to-output is 240 ps (the typical view with its 10% derate)
  and the leaf pick of extraction follows it in the same cycle.
- Register to register, setup. The ``restart`` register of extraction clears 256 sum bits and
  is the largest fan-out of the core.
- Crossing, setup. Every crossing is a maximum-delay bound of one core cycle or more and keeps
  over 100 ps.
- Register to register, hold. The worst are scan paths, where one flop's ``QN`` feeds the next
  flop's ``SI``: the sign-off times them in func too. Repair keeps the 5 ps routed hold margin of
  the flow settings, and these stand about 9 ps above it.
- Macro, hold. The bank and store inputs need about 50 ps of hold at FF, which the hold buffers
  of the flow give with 16.8 ps to spare.

Each slack keeps the margins of the flow settings at every corner and mode (10 ps of setup for the
wires, 5 ps of hold on extracted wires).

Survivors answered
------------------

The six survivors of signoff-2 each have a test now, but for the hold of ``ring_seen``, which no
stimulus at the pins can reach. A run of the function checks on the new testbench (``--only
design,bench,coverage,mutants``, ``-j 4``) then caught 30 of 30 mutants over all modules and 19
of 20 in control logic, with one more proved equivalent. The draw is the same as before, since
the RTL has not changed. Coverage stayed at 99.4% of lines and 97.3% of branches, and the 12
runs took 13.7 s together.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - New test
     - Verdict
   * - ``lr_sram_wrap.sv:86``, ``u_lv_o1``
     - bit 88 of the bypass mix, control bit 8 inverted
     - tap run: one-block batches scored in test mode with the memory bypass on; a batch on odd
       trees must score as its mirror on even trees, and its exit leaf 5 reads that bit
     - caught (``test=tap``)
   * - ``lr_regfile_wrap.sv:101``, ``g_bank_e[4]``
     - bit 34 of the bypass mix, data and mask term stuck at 1
     - the same run: where no node can fail, all 16 documents must score alike; document 9's
       tree 0 exits at leaf 29 instead of 31
     - caught (``test=tap``)
   * - ``lr_mbist.sv:135``
     - bit 3 of the delay from the last compare to done
     - the interface gives the test timing; a planted fault fails the last compare of bank
       macro 14, and four tests capture ``MBIST_STATUS`` half a core period before and after the
       fail edge (1,798) and the done edge (1,821)
     - caught (``test=mbist,macro_fault=14``)
   * - ``lr_mbist_march.sv:99``, ``u_march_rf``
     - ``op_write`` stuck at 1
     - the macro models count each March element's reads and writes against the interface's
       element table; element 1 shows 256 writes
     - caught (``test=reset_tap``)
   * - ``lr_regs.sv:77``
     - hold of ``ring_seen`` inverted
     - none (see below)
     - survived
   * - ``lr_regfile_wrap.sv:62``, ``g_bank_e[6]``
     - ``b_sel`` stuck at 0 for reads
     - memory test run with ``+macro_fault=14`` expects exactly fail bit 14; the missing reads
       also break the March count
     - caught (``test=reset_core``, by the March count)

The bypass checks compare scores that must be equal rather than exact values, because exact
test-mode scores depend on the macro addresses of every extraction cycle, which the interface
does not specify. The two equalities are stated in the interface (Scan). The ``b_sel`` mutant
is caught first by the March count. With the count taken out of the models, in a local copy,
the fail-bit check of the memory test run alone caught it too.

With its hold inverted, ``ring_seen`` toggles while the request and acknowledge toggles
disagree. While it is 0, a request then sets it for one cycle, and ``ignore`` two cycles later,
which could only affect a request whose toggle reached the synchronizer output two cycles after
the previous one. The ring stop moves its toggle only after its synchronizer has seen the
acknowledge, which the core moves two cycles after the toggle arrived, so requests reach the
core at least four cycles apart at any ratio of ``rr_clk`` to ``clk``. During a ring reset the
record is held at 1, and after it the reset's own toggle change is ignored alike. This
survivor is listed as argued, not tested.

signoff-6, the signing run of release 1.0
-----------------------------------------

``make signoff`` ran on a fresh clone of the release commit ``968ec06`` with no build folder, at
the pinned thread counts. It rebuilt the layout, passed every own script (floorplan, scan, cells,
scan wire, clocks, bumps, routed timing in all modes, the reset runs in four states, the scan
shift and capture simulations, the vector replay and its failing copy, the hand-off views and
their check), and gave SIGNOFF PASS. The run took 51 min 3 s of wall time, with the CI timing of
the run of the record CI run time beside it for its first 26 minutes, and no process held more than 6.7 GB.

.. code-block:: text

   [scan-capture] pin faults: 1192/2720 (43.8 %) detected; branch faults: 1464/1464 (100.0 %) detected
   [scan-capture] exit 0, 79 s, CAPTURE PASS
   [test-vectors] replay: exit 0, 6 s, VECTORS PASS
   [test-vectors] replay_flipped: exit 1, 3 s, VECTORS FAIL
   check-views: PASS, 0 failures
   PASS  slack        90 of 90 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=35699 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5469.4 wire_length_um=4.2532e+05 power_mw=138.07
     period_ns=0.7092 setup_slack_ns=0.012528 hold_slack_ns=0.012844 timed_endpoints=52966
     exceptions=36 excepted_endpoints=4556 max_delays_ns=17.209
   SIGNOFF PASS levee_rnk: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The synthesized netlist, the final netlist and DEF are byte for byte those of signoff-5 and
route-4, so every layout figure and the path lists of signoff-5 hold for it, and
``runs/signoff.csv`` needed no new record. The mutant check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic (the ``ring_seen`` survivor above), and coverage stayed at
99.4% of lines and 97.3% of branches. The lock check had nothing to compare in the clone;
``signoff run --only lock`` passes in the working checkout on the same commit.

The release bars
~~~~~~~~~~~~~~~~

On the build of signoff-6, ``signoff run --release`` (``-j 8``) then held the release bars, with
nothing allowed open, and gave the same verdict in 35 min (00:09 to 00:45 UTC):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1916 s
           note: survivor 101 (control): rtl/lr_regs.sv:77: u_regs.ring_seen inverted in 'ring_seen <= 1'b0;', in the logic of u_regs.ring_seen
   PASS  faults       2 of 2 items passed, 199 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``make views`` and ``make check-views`` ran again on that build and passed, and ``make picture``
drew the routed picture of the README byte for byte as committed; the placement picture was
drawn anew from it.

signoff-7, the first make signoff with the ECO
----------------------------------------------

``make signoff`` ran on a fresh clone of ``7970600`` placed beside the working checkout, with an
empty build folder, so that the lock check ran inside the whole run. The 1.0 part rebuilt the
layout of signoff-6 (the same DEF and netlist), passed every own script and gave SIGNOFF PASS,
now with the lock compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1434 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO part then built the ECO layout with the same DEF at every stage as the development build,
and passed its own scripts: the layout checks, the route check in four modes, the hop rule and
its failing copy, the reset runs in four states and ``eco1-tests`` (scan shift, scan capture with
its grading and full runs, vectors with their failing copy, memory-test grading, views and their
check). It was stopped before its ECO sign-off, because ``runs/signoff.csv`` had no row for
``levee_rnk_eco1`` yet, and the record check fails on that:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for levee_rnk_eco1: run once with --record, and commit it

The run took 63 min 16 s up to that point, with the CI timing beside it, and no process held
more than 6.7 GB.

The ECO record
~~~~~~~~~~~~~~

On the working checkout, whose ECO layout has the same DEF, netlist and SPEF as signoff-7's, the
ECO configuration ran with ``--record`` on the checks that give the main figures (bench,
placement, size, slack, power, routing, constrained, exceptions) in 30 min 42 s, and wrote the 15
rows of ``levee_rnk_eco1`` into ``runs/signoff.csv`` (commit ``7e0d27e``):

.. code-block:: text

   PASS  slack        90 of 90 items passed, 747 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=36393 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5627.7 wire_length_um=4.3643e+05 power_mw=138.37
     period_ns=0.7092 setup_slack_ns=0.008804 hold_slack_ns=0.011889 timed_endpoints=54426
     exceptions=36 excepted_endpoints=4840 max_delays_ns=17.209

signoff-8, cut off
------------------

``make signoff`` ran again on a fresh clone of ``7e0d27e``, which adds the ECO's record to
``7970600``, beside the working checkout and with an empty build folder, from 05:30. Its 1.0 part
gave SIGNOFF PASS on ``levee_rnk`` (30 passed, the lock compared), and its ECO part passed every
own script (layout checks, route check, the hop rule's failing copy, the four-state reset runs,
``eco1-tests``). The ECO sign-off started at 06:54; read at 07:49, every check that had ended had
passed, ``ir`` (2,717 s) and ``mutants`` (2,685 s) among them, and ``faults`` and ``record`` were
still running. The machine it ran on was then shut down, and its build folder and log went with
it, so signoff-8 gave no verdict on the ECO configuration, and no line of it is quoted here.

signoff-9, the signing run of release 1.1
-----------------------------------------

``make signoff`` ran on a fresh clone of ``abbb39d``, which adds run records to ``7e0d27e`` and
changes nothing that the build reads, on a new machine, beside the working checkout and with an
empty build folder. It rebuilt the 1.0 layout and the ECO layout
with the same figures as signoff-7, passed every own script on both, and gave SIGNOFF PASS on both
configurations, the lock compared in both, in 71 min 24 s of wall time (09:15 to 10:26 UTC, ``-j 8``)
with 6.6 GB peak:

.. code-block:: text

   SIGNOFF PASS levee_rnk: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 101 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 200 changes
   PASS  slack        90 of 90 items passed, 805 s
   PASS  exceptions   3 of 3 items passed, 1397 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/crossings.tcl:61
   PASS  mutants      2 of 2 items passed, 1456 s
           note: survivor 101 (control): .../eco1/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted in 'ring_seen <= 1'b0;'
   PASS  faults       2 of 2 items passed, 476 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=36393 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5627.7 wire_length_um=4.3643e+05 power_mw=138.37
     period_ns=0.7092 setup_slack_ns=0.008804 hold_slack_ns=0.011889 timed_endpoints=54426
     exceptions=36 excepted_endpoints=4840 max_delays_ns=17.209
   SIGNOFF PASS levee_rnk_eco1: 32 passed; not applicable: antenna, levels

The note of the exceptions check is new with the ECO: its lockups on long hops sit on the same
tree as the flops they feed, so the hold false path from every lockup in func and mbist
(``crossings.tcl``) is, for them, a false path inside one clock. ``make eco1-check-lockups``
(``scripts/check_lockup_paths.py``) is its proof, added after signoff-9 and run on signoff-9's
build: on both final netlists every lockup reaches only the scan input of a scan flop, through
buffers alone, whose next state ignores that input while its scan enable, driven from
``scan_en`` through buffers with no inversion, is 0, which the func and mbist SDC set (10 of 10
lockups in 1.0, 45 of 45 in 1.1); it failed, as it must, on a copy with one flop's scan enable
on its data net and on a copy with a lockup fed into a data input. The whole ``make signoff``
has not run again with it.

The release bars
~~~~~~~~~~~~~~~~

``signoff run --release`` on the ECO configuration (``-j 8``) then ran on signoff-9's build, with
nothing allowed open, and gave the same verdict in 30 min 1 s (11:16 to 11:46 UTC, 6.9 GB peak),
with the same figures and notes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 86 s
   PASS  slack        90 of 90 items passed, 504 s
   PASS  drc          3 of 3 items passed, 1224 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  faults       2 of 2 items passed, 476 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk_eco1: 32 passed; not applicable: antenna, levels

An earlier release run (``-j 4``, 96 min 14 s) on the working build of the machine that signoff-8
ran on had given the same verdict; that build and its log went with the machine.

The frozen figures of the run: 1,320 cells added, 84 removed, 0 resized, 0 moved and 2,056 nets
routed again. Static drop 13.4 mV (1.91%) on VSS and 12.8 mV (1.83%) on VDD.

signoff-10, the signing run of release 1.2
------------------------------------------

``make signoff`` ran on a fresh clone of ``1a11f1f`` beside the working checkout, with an empty
build folder, from 21:32 to 23:20 UTC (1 h 48 min 6 s, ``-j 8``, 7.2 GB peak, exit 2). It rebuilt
1.0 and 1.1, built the base and 1.2 with the same DEFs and netlists as the development build
(sha256 of ``final.def`` equal for both), passed every own script on both layouts, the lockup
proof and the netlist tests with the memory-test grading of every pin fault that capture misses
included, and gave:

.. code-block:: text

   OPEN  frozen       5 of 7 items passed, 114 s
           fail clock_tree: 36 changes: spare_cext_sdfh_1 (added), ... [open: tool: ...]
           fail logic: 36 changes: spare_cext_sdfh_1 (added), ... [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN levee_rnk_spares (not signed off): 31 passed; open: frozen; not applicable: antenna, levels
   PASS  frozen       9 of 9 items passed, 92 s
   PASS  slack        90 of 90 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 1871 s
   PASS  mutants      2 of 2 items passed, 2069 s
   ERROR faults       0 of 2 items passed, 5 s
           error regfile_stuck_bit: the fault's build failed, which is no catch
   SIGNOFF FAIL levee_rnk_eco2 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The base is open only on the two frozen items that signoff/pending lists with reasons that begin
'tool:': the check counts the 36 spare flops, whose clock is on their cluster's tie, as added
clock sinks and registers, although its notes exempt spares (run record Release 1.2 base: spare cells).

The fault check of 1.2 failed to build both planted faults of the bank model. Each fault patch
moves the lines that the 1.2 model patch finds, so that patch applied with an offset and kept a
backup, and the fault patch left a backup beside the sources. The rule that makes the patched
copy refuses backups, to catch a patch that no longer fits. Commit ``00a5614`` lets the fault
builds apply with ``--no-backup-if-mismatch`` and leaves backups beside the sources out of the
copy. Ordinary builds stay strict.

The release bars
~~~~~~~~~~~~~~~~

``signoff run --release`` on the ECO 2 configuration at ``00a5614`` (``-j 6``, 22:33 to 23:26
UTC, beside signoff-10) ran on the development build, whose base and 1.2 ``final.def`` and 1.2
``final.v`` are byte for byte those of signoff-10:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        90 of 90 items passed
   PASS  drc          3 of 3 items passed, 2123 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2212 s
           note: survivor 101 (control): .../eco2/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=4584 synth_cells=36400 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5687.3 wire_length_um=4.3841e+05 power_mw=138.38
     period_ns=0.7092 setup_slack_ns=0.008748 hold_slack_ns=0.011893
   SIGNOFF PASS levee_rnk_eco2: 31 passed; not applicable: antenna, rebuilt, levels

signoff-11 below is the whole ``make signoff`` with the mended fault builds. The frozen figures of 1.2:
0 cells added, removed, resized or moved, 32 nets routed again. Of the base: 480 cells added (the
30 tie-high spares have no pin connected and are not counted), none removed, resized or moved,
1,469 nets routed again. The base and 1.2 were recorded into runs/signoff.csv by partial runs
with ``--record`` on the development build before signoff-10, whose record check then passed
on both.

signoff-11, the signing run of release 1.2
------------------------------------------

The base's frozen check now takes the 36 spare flops under ``frozen.except``, by exact name from
the generated include (commit ``c32f664``, run record Spare cells of the release 1.2 base), and
the two ``tool:`` rows are gone from signoff/pending. ``make signoff`` ran on a fresh clone of
``c32f664`` beside the working checkout, with an empty build folder, from 23:53 to 02:07 UTC
(2 h 13 min 54 s, 7.4 GB peak, exit 0). It ran beside a memory-test grading and three extra DRC
draws, which explains the longer wall time than signoff-10. It rebuilt 1.0 and 1.1, built the
base and 1.2, and passed every own script on both layouts: the layout, route and scan checks
with the scan check's failing copy, the lockup proof (45 lockups), equivalence, the netlist tests
(scan shift and capture, four-state reset, the TAP vector files at ratios 1 and 14 with their
failing copies, the memory-test grading, the views and their check). The lock was compared.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 140 s
           note: clock_tree: frozen.except allows 36 changes
           note: logic: frozen.except allows 36 changes
   PASS  slack        90 of 90 items passed, 762 s
   PASS  faults       2 of 2 items passed, 507 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=36393 die_area_um2=33794
     power_mw=138.38 period_ns=0.7092 setup_slack_ns=0.008804 hold_slack_ns=0.011889
   SIGNOFF PASS levee_rnk_spares: 32 passed; not applicable: antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 125 s
   PASS  mutants      2 of 2 items passed
           note: survivor 101 (control): .../eco2/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted
   PASS  faults       2 of 2 items passed, 683 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=4584 synth_cells=36400 die_area_um2=33794
     power_mw=138.38 period_ns=0.7092 setup_slack_ns=0.008748 hold_slack_ns=0.011893
   SIGNOFF PASS levee_rnk_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals signoff-10's, and the base, 1.2, 1.1 and 1.0 ``final.def`` and the base and
1.2 ``final.v`` are byte for byte those of the development build. The record check passed on
both configurations against runs/signoff.csv, whose rows were written with ``--record`` before
signoff-10, so no row changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1.2
   * - Setup, worst (func and mbist at SS)
     - +8.8 ps
     - +8.7 ps
   * - Hold, worst (shift and capture at FF)
     - +11.9 ps
     - +11.9 ps
   * - Coverage, lines and branches
     - 99.6% and 97.6%
     - 99.6% and 97.7%
   * - Mutants, all and control
     - 100% and 95%
     - 100% and 95%
   * - Static IR drop
     - 1.91% (13.4 mV)
     - 1.91% (13.4 mV)
   * - Cells added, removed, resized, moved; nets routed again
     - 480, 0, 0, 0; 1,469
     - 0, 0, 0, 0; 32
   * - Memory-test grading of the pin faults that capture misses
     - 1,525 of 1,528
     - 1,534 of 1,536

Further DRC draws
~~~~~~~~~~~~~~~~~

The sign-off runs the kit's deck on 74 of the die's 368 windows of 10 um. On the development
build, whose 1.2 layout is that of signoff-11 (``final.def`` equal, and the drc check's own
``gds/wires`` and ``gds/cells`` items hold its GDS to that database), ``--only drc`` ran with
``--seed`` 1, 2 and 3, each another draw of 74 windows:

.. code-block:: text

   signoff run signoff/levee_rnk_eco2.toml --only drc --seed 1 -j 2
   PASS  drc          3 of 3 items passed, 1058 s
   signoff run signoff/levee_rnk_eco2.toml --only drc --seed 2 -j 2
   PASS  drc          3 of 3 items passed, 995 s
   signoff run signoff/levee_rnk_eco2.toml --only drc --seed 3 -j 2
   PASS  drc          3 of 3 items passed, 1076 s

The draws overlap, and the windows were not counted, so the share of the die that the deck saw
in all four runs lies between 74 and 296 of the 368 windows. The whole die has not been
checked in one run.

The release bars
~~~~~~~~~~~~~~~~

``signoff run signoff/levee_rnk_eco2.toml --release -j 8`` ran in the clone and build of
signoff-11 after it, from 02:09 to 02:53 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 82 s
   PASS  slack        90 of 90 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  faults       2 of 2 items passed, 726 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are those of signoff-11.

Test models after signoff-11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``807a39d`` gives the macro models random start contents behind ``+mem_init_seed``, off
by default (run record Memory test grading with random macro contents). No whole ``make
signoff`` has run on it. On the development build, with the 1.2 sources copied again from that
commit, these runs read the changed models:

.. code-block:: text

   signoff run signoff/levee_rnk_eco2.toml --only gatesim,faults -j 4
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  faults       2 of 2 items passed, 806 s

   make eco2-netlist-tests
   scan-shift, scan-capture, scan-capture-full, four-state, vectors at ratios 1 and 14,
   mbist-grade, views, check-views: pass
   [mbist-grade] memory test: 1534/1536 (99.9 %) of the graded faults of the list detected

The bench, coverage and mutant checks of 1.2 passed in CI on that commit (run record CI run time). The
grading gives the same 1,534 detections, the same two misses and the same 538 detections
through an x fail bit as signoff-11, as it runs without the plusarg.

Release 1.3, the 1.5 GHz grade
------------------------------

``signoff/levee_rnk_1500.toml`` signs off the grade (run record Release 1.3: the 1.5 GHz grade).
The first three runs were whole runs on development builds of the grade, ``signoff run
signoff/levee_rnk_1500.toml -j 8``, each on the layout that the flow had just written.

grade1 and grade2
~~~~~~~~~~~~~~~~~

grade1, the first trial: slack (90 of 90), frozen, equiv, rtl, bench, gatesim (24 of 24), drc,
lvs, routing, coverage, mutants, clocks, sdc and goals passed. It failed crossings, where chain
8 carried the first synchronizer stage ``u_ring.u_sync_ack.sync_q1`` into
``scan_chain8_lockup177``, and stopped power and ir with an error, because the workload was
given as plusargs and not as the run's name.

grade2, with the scan order stage and the 17-cluster spare plan:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 74 s
   PASS  crossings    16 of 16 items passed, 795 s
   ERROR power        0 of 1 items passed, 575 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.6666, ...
   ERROR ir           0 of 1 items passed, 575 s
   PASS  slack        90 of 90 items passed, 907 s
   PASS  faults       2 of 2 items passed, 671 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for levee_rnk_1500: run once with --record, and commit it
   figures: ... setup_slack_ns=0.010144 hold_slack_ns=0.011156 ...
   SIGNOFF FAIL levee_rnk_1500 (not signed off): 28 passed; failed: power, ir, record; not applicable: antenna, rebuilt, levels

The workload now carries the run's name, ``test=workload,period_ns=0.6666``. The sign-off
does not check the hop rule, but the project's scan check failed on grade2's placement with 88
hops over 50 um without a lockup; the grade's flow now gives them lockups.

grade4, with --record
~~~~~~~~~~~~~~~~~~~~~

On the development build of commit eca287e's flow, with ``--record``, beside the grade's own
scripts and netlist tests (which lengthened power to 1,764 s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  power        5 of 5 items passed, 1764 s
   PASS  ir           2 of 2 items passed, 1953 s
   PASS  slack        90 of 90 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 101 (control): .../eco2/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_batch_cycles=15777 bench_mbist_cycles=4078 synth_cells=37180 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5609.8 wire_length_um=4.4013e+05 power_mw=147.3
     period_ns=0.6666 setup_slack_ns=0 hold_slack_ns=0.013854
   SIGNOFF PASS levee_rnk_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

The setup figure of 0 ps is that of lockup latches' D pins in func and mbist at SS
(``u_core.u_extract.leaf_o[66]`` to ``scan_chain11_eco1_lockup72/D``): such a path arrives
while the latch is open, borrows time, and is reported at slack 0; the latch feeds only a scan
input. At TT the same class of path has +80.1 ps and at FF +139.7 ps. The least setup slack at
a flop or port in func at SS, by the project's path report on the same layout, is +7.5 ps
(``u_lv_o0`` read to ``u_core.u_extract.value_o[145]``); the least output setup in the
sign-off is +53.2 ps (``score_data[36]``). Hold: +13.9 ps at FF (shift, capture, func and
mbist, ``row_index[6]`` to ``row_index[4]/SI``), +40.2 ps in func at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (grade4)
     - 1.2 (signoff-11)
   * - Power on the workload, TT, func
     - 147.3 mW (leakage 3.1 mW)
     - 138.4 mW
   * - Static IR drop, VDD and VSS
     - 1.86% and 2.01% (14.1 mV at bank E0)
     - 1.91% (13.4 mV)
   * - Frozen: ports, pins, pin order, outline, M8, V8, M9
     - 0 changes each, against the 1.2 final DEF
     - (against the base)
   * - Cells added, removed, resized, moved against 1.2; nets routed again
     - 9,151, 9,269, 26,963, 34,171; 51,550
     - 0, 0, 0, 0; 32
   * - Mutants, all and control
     - 100% and 95% (``ring_seen`` survives, as in every release)
     - 100% and 95%

signoff-12, the signing run of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a fresh clone of ``0d472e3`` in ``/work/so12`` beside the working
checkout, with an empty build folder, from 07:22:50 to 08:38:30 UTC (1 h 15 min 40 s, 7.3 GB
peak resident memory, exit 0). CI on the same commit ran beside it (run record CI run time).
It rebuilt 1.0, 1.1, the base and 1.2 and compared their digests (``release digests: 20
passed, 0 failed``), built the grade, passed every own script on it (floorplan, cells at every
stage, scan with its failing copy, scan wire, clocks, bumps, route check, lockup proof with 94
lockups, equivalence, spare list) and its netlist tests (scan shift, capture and the full runs
of sampled faults, four-state reset runs, the vector files at ratios 1 and 15 with their failing
copies, the memory-test grading with all nine controls detected, the views and their check),
and signed it off:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  crossings    16 of 16 items passed, 753 s
   PASS  rtl          6 of 6 items passed, 1071 s
   PASS  slack        90 of 90 items passed, 1118 s
   PASS  bench        17 of 17 items passed, 1215 s
   PASS  power        5 of 5 items passed, 1222 s
   PASS  coverage     3 of 3 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1797 s
           note: survivor 101 (control): .../eco2/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted
   PASS  faults       2 of 2 items passed, 609 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_batch_cycles=15777 bench_mbist_cycles=4078 synth_cells=37180 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5609.8 wire_length_um=4.4013e+05 power_mw=147.3
     period_ns=0.6666 setup_slack_ns=0 hold_slack_ns=0.013854
   SIGNOFF PASS levee_rnk_1500: 31 passed; not applicable: antenna, rebuilt, levels

Every other check passed as well (placement, size, structure, design, lvs, grid, parasitics,
electrical, corners, routing, macros, clocks, constrained, exceptions, sdc, goals). The record
check held the figures to the rows that grade4 wrote. The grade's ``final.def`` and
``final.v`` are byte for byte those of the development build (grade4), so the figures of
grade4 above are those of signoff-12 as well.

On the development build, three more draws of the kit's DRC deck (``--only drc --seed 1``, ``2``
and ``3``, ``-j 2``) passed, in 812 s, 764 s and 780 s. The draws overlap and the windows were
not counted, so with the signing run's draw the deck saw between 74 and 296 of the die's 368
windows of the 1.3 layout.

The release bars of 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/levee_rnk_1500.toml --release -j 8`` ran in the clone and build of
signoff-12 after it, from 08:40:38 to 09:15:59 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 77 s
   PASS  slack        90 of 90 items passed, 290 s
   PASS  power        5 of 5 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1413 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  faults       2 of 2 items passed, 627 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk_1500: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are those of signoff-12. Release 1.3 is commit ``0d472e3`` with the records that
follow it.

make signoff-1.2 after the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.2``, the target that keeps the 1.2 sign-off, ran on the development build
(commit 6bb4cba's make files and scripts; the 1.2 layouts are those of signoff-11, as the
release digests show) from 09:22:58 to 11:07:39 UTC, exit 0. It ran every own script and
netlist test of the base and of 1.2 and gave:

.. code-block:: text

   SIGNOFF PASS levee_rnk_spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS levee_rnk_eco2: 31 passed; not applicable: antenna, rebuilt, levels

It was not run on a fresh clone.

Release 1.4, the derivative's first full pass
---------------------------------------------

d8-signoff-1 (16:49 to 17:36 UTC) and d8-signoff-2 (``--record``, 17:43 to 18:38 UTC) ran
``signoff run signoff/levee_rnk_d8.toml -j 8`` on the derivative's first full pass in the
development build (final DEF of commit a0ff4fd's flow, unchanged at 980adab). The first passed 29
checks and failed only record, because ``runs/signoff.csv`` had no row of ``levee_rnk_d8``. The
second wrote the row and gave **SIGNOFF PASS levee_rnk_d8** (29 passed; frozen, antenna,
rebuilt, levels and record not applicable): setup +13.0 ps, hold +6.2 ps, 86.8 mW, drop
2.23%, batch 15,773 cycles, memory test 4,584, 23,355 synthesized cells. The run record
Release 1.4: the derivative's first full pass gives the report lines. Neither is a signing run:
``make signoff`` from a clean checkout has not yet run with the derivative.


signoff-13, the signing run of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff D8_SIGNOFF_ARGS=--record`` ran on a fresh clone of ``593769c`` in ``/work/so14``
beside the working checkout, with an empty build folder, from 20:26:21 to 23:04:59 UTC (2 h 38
min 37 s, 7.9 GB peak resident memory, exit 0). Three DRC draws and the derivative's path
tables ran beside it in the development build for the first 50 minutes. It rebuilt 1.0, 1.1, the base and 1.2 and
compared their digests (``release digests: 20 passed, 0 failed``), built the grade, compared
its digests (``release digests: 7 passed, 0 failed``), passed every own script and netlist test
of the grade and signed it off (**SIGNOFF PASS levee_rnk_1500**, 31 passed, record 17 of 17
against the 1.3 row). Then it built the derivative, whose final DEF and netlist are byte for
byte those of the development build (d8-3), ran its own scripts and signed it off:

.. code-block:: text

   [d8 own scripts] d8-check-floorplan: pass, 27 s
   [d8 own scripts] d8-checks: pass, 76 s
   [d8 own scripts] d8-check-route: pass, 83 s
   [d8 own scripts] d8-check-scan-fail: pass, 4 s
   [d8 own scripts] d8-check-lockups: pass, 5 s
   [d8 own scripts] d8-check-equiv: pass, 7 s
   [d8 own scripts] d8-spare-list: pass, 2 s
   [d8 own scripts] d8-netlist-tests: pass, 468 s
   [d8 own scripts] d8-views: pass, 28 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  slack        90 of 90 items passed, 542 s
   PASS  routing      6 of 6 items passed, 1627 s
   PASS  rtl          6 of 6 items passed, 1776 s
   PASS  power        5 of 5 items passed, 1782 s
   PASS  bench        17 of 17 items passed, 1829 s
   PASS  coverage     3 of 3 items passed, 1871 s
   PASS  drc          3 of 3 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 1921 s
   PASS  mutants      2 of 2 items passed, 1961 s
           note: survivor 103 (control): .../d8/src/rtl/lr_regs.sv:80: u_regs.ring_seen inverted
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 719 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_batch_cycles=15773 bench_mbist_cycles=4584 synth_cells=23355 die_area_um2=23033
     core_area_um2=21740 cell_area_um2=3481.9 wire_length_um=2.441e+05 power_mw=86.708
     period_ns=0.7092 setup_slack_ns=0.018846 hold_slack_ns=0.009113
   SIGNOFF PASS levee_rnk_d8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed as well (placement, size, structure, grid, design, crossings, lvs,
parasitics, electrical, corners, macros, clocks, constrained, exceptions, sdc, gatesim). The
goals hold the outline: ``die_area_um2`` 23,033 against 23,028 to 23,038. The drop is 2.23% on
VSS (15.6 mV at bank E0) and 1.21% on VDD. Setup is +18.8 ps at SS in func and mbist
(``u_regs.batch_count[0]`` to ``batch_count[26]``, register class), and hold +9.1 ps at FF in
shift and capture (``scan_in[15]`` to ``u_core.u_lv_o0.expect_q[1]`` SI, the first scan hop of a
chain from its port).

The run was given ``--record`` for the derivative, because the spare change of closure moved its
figures from the row that d8-signoff-2 had written, so record reports N/A and wrote the new row.
The release run below compares the figures with that row. The row in ``runs/signoff.csv`` is
the one that signoff-13 wrote:

.. list-table::
   :header-rows: 1

   * - Figure
     - d8-signoff-2 (d8-2)
     - signoff-13 (d8-3)
     - Why it moved
   * - ``setup_slack_ns``
     - 0.013001
     - 0.018846
     - the placement after the spare change; the worst path moved from the extraction's pair
       sums (``value_o[33]`` to ``pair_sum[49]``) to the batch counter. The cause of the gain
       was not traced further.
   * - ``hold_slack_ns``
     - 0.006168 (``scan_in[13]``)
     - 0.009113 (``scan_in[15]``)
     - the placement and hold buffers of d8-3
   * - ``cell_area_um2``
     - 3502.67
     - 3481.86
     - 23 spares fewer
   * - ``power_mw``
     - 86.7869
     - 86.7076
     - fewer cells and wire
   * - ``wire_length_um``
     - 244921
     - 244096
     - the new placement

Every other figure is unchanged.

The release bars of 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/levee_rnk_d8.toml --release -j 8`` ran in the clone and build of
signoff-13 after it, from 00:22:44 to 01:00:48 UTC (38 min, 4.7 GB peak, exit 0), with the row
that signoff-13 had written:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 787 s
   PASS  equiv        6 of 6 items passed, 794 s
   PASS  slack        90 of 90 items passed, 1258 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS levee_rnk_d8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of signoff-13, and record compared them with its row. Release 1.4 is the
commit that adds the 1.4 digests (``bbbaafc``) with the records that follow it.
