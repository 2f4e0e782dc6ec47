Release 1.4: the derivative's first full pass
=============================================

The derivative (``levee_rnk_d8``) was taken from its placed trial through lockups, spares, the
clock tree, routing, the ECO stages and GDS, then through its whole sign-off and every own
script. The front end and the placed trial are in the run record Release 1.4: the derivative's
floorplan and placed trial, and the netlist tests in Release 1.4: netlist tests of the
derivative. All runs here are at 4 threads (``D8_THREADS``) on commit a0ff4fd's flow or later
commits that leave the final DEF unchanged.

Runs named here:

- d8-1: the first back end, in a scratch folder, on the floorplan of d8-place-1, with the pin
  channels left out of the spare plan, because the plan failed with them.
- d8-2: the back end after the two fixes below, in ``build/d8`` (commit a0ff4fd). Its final DEF
  is equal to that of the CI run on a fresh clone of eb878fa and to that of the rebuild after
  the outline was fixed (commit 980adab).
- d8-signoff-1: ``signoff run signoff/levee_rnk_d8.toml`` on d8-2, 16:49 to 17:36 UTC.
- d8-signoff-2: the same with ``--record`` on the rebuild of commit 980adab (the same final DEF),
  17:43 to 18:38 UTC, which wrote the derivative's row of ``runs/signoff.csv``.

d8-1: two faults
----------------

The spare plan stopped on the first bank channel it tried after the first:

.. code-block:: text

   spare_plan: no place for the channel cluster pb1 between u_core.g_bank_e[2].u_bank.u_macro and u_core.g_bank_e[3].u_bank.u_macro

The channel held only 41% of cells, so the window's density was not the cause. With
``--free-sites`` the plan takes the free runs of each row from the placed cells, and the
derivative's rows are cut into segments at the macros. For each segment the script walked every
cell of the whole row, so a cell past the segment's end added a run that ends before it starts.
Every window that held such a run had a negative free length and failed. The fix clips the runs
to their segment, behind a new option ``--row-segments`` that only the derivative passes: the
1.3 plan, made without it, is reproduced byte for byte (its inputs rerun on the grade's build).
With the option the grade's own inputs would give 621 spares (1.53%) instead of 391 (0.96%), so
this fault of the script is part of why 1.3 stayed under 1%. Release 1.3 is left as signed off.

With the channels left out for d8-1, the back end ran to GDS in 2 min 37 s. It met timing
(setup +23.7 ps at SS, hold +14.8 ps at FF on the final extraction) but left two router
violations:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_04577_ inst:u_core.u_fs_o0.g_narrow.u_macro
   	bbox = (18.8560, 107.0400) - (18.8800, 107.0880) on Layer M4
   violation type: Metal Spacing
   	srcs: net:_04641_ inst:u_core.u_fs_o1.g_narrow.u_macro
   	bbox = (30.3820, 107.0400) - (30.4060, 107.0880) on Layer M4

Both lie on the line where the E store of a feature stack abuts the O store below it. The
lowest pin of the upper store and the highest pin of the lower store face each other across
that line, and their wires on M4 come closer than the rule allows. The floorplan now puts each
O store one macro grid step (2.16 um) lower, which takes the tier gap under the feature stacks
from 12.00 to 9.84 um (floor 8.64 um) and leaves the south band at 17.28 um.

d8-2: the pass
--------------

The spare plan (``--free-sites --row-segments --worst-limit 35 --grid 45``) keeps its
clusters out of the bins of the placed paths within 35 ps of zero, the plan's bar, because no
path of the new placement is under the 20 ps that 1.3 used. It gives 386 spares in 22 clusters:
7 on the 45 um grid, 7 in control logic and 8 small ones, one in each pin channel. That is
1.56% of the placed logic cells as the plan counts them (24,810 before the clock tree) and 1.47%
of the final logic cells (26,237). The lockup stage put 32 lockup latches on hops that change
tree or run over 50 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to placement, with the placement report
     - 19
   * - lockups, scan order, worst paths, spare plan, spares and ties
     - about 20
   * - clock tree, shift hold, global route, route, two ECO stages, final
     - 54
   * - GDS
     - 13

The flow's own figures on the final extraction:

.. code-block:: text

   slow  setup WNS     4.2 TNS       0.0  hold WNS    42.6 TNS       0.0
   fast  setup WNS   135.6 TNS       0.0  hold WNS    14.0 TNS       0.0

Global route left 1 track of overflow on one edge after repair, and detailed routing ended
with no violation. The route check (``make d8-check-route``) read 0 router violations and
positive slack in every mode at both corners, the worst setup +4.2 ps (func and mbist, SS) and
the worst hold +8.0 ps (shift and capture, FF).

The picture ``runs/levee_rnk_d8_route.png`` is drawn from d8-2 by ``make d8-picture``.

Sign-off
--------

d8-signoff-1 took 46 min 44 s and 4.5 GB, beside the CI run on a fresh clone for most of its
time:

.. code-block:: text

   figures: bench_batch_cycles=15773 bench_mbist_cycles=4584 synth_cells=23355 die_area_um2=23033 core_area_um2=21740 cell_area_um2=3502.7 wire_length_um=2.4492e+05 power_mw=86.787 period_ns=0.7092 setup_slack_ns=0.013001 hold_slack_ns=0.006168 ...
   SIGNOFF FAIL levee_rnk_d8 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check passed in every mode: lock, design, bench (17 items), coverage (99.6% of lines,
97.7% of branches), mutants (100% and 95%, survivor ``u_regs.ring_seen`` as in every
release), gatesim (24 of 24), size, equiv, rtl, structure (the unread ``feat_data[127:64]``
allowed with its reason), crossings (16 of 16), placement, macros, grid, routing, power
(86.8 mW on the workload), ir, drc (52 of the die's 256 windows drawn), lvs (metal traced to
the cells' pins), corners, parasitics, slack (90 of 90), clocks (32 of 32), electrical, sdc (40
of 40), constrained, exceptions, goals (batch 15,773 cycles against 16,999, memory test 4,584
against 40,000) and faults. Only record failed, because ``runs/signoff.csv`` had no row of
the derivative yet:

.. code-block:: text

   error run: runs/signoff.csv has no row for levee_rnk_d8: run once with --record, and commit it

d8-signoff-2 then recorded the figures and passed, in 54 min 33 s and 4.5 GB, alone on the
machine but for the end of the netlist tests:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS levee_rnk_d8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off's setup figure is 13.0 ps and its hold figure 6.2 ps, from its own extraction, and
its static drop 2.23% (15.6 mV) against 2.4%, close to the placed estimate. The macro paths,
power and IR rest on typical-only macro views and are estimates. The first pass is on the
development build; ``make signoff`` from a clean checkout, the signing run, has not been made
with the derivative in it.

Own scripts
-----------

On d8-2, one after another (16:50 to 16:55 UTC):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``d8-check-floorplan``
     - pass, 23 s
     - 16 macros, outline, utilization, pin sides, chains on the placed database
   * - ``d8-checks``
     - pass, 67 s
     - 26,237 logic cells, SLVT 0.0%; utilization 65.8%; 16 chains of 202 to 203 flops (0.49%
       apart), 32 lockups, no hop over 50 um without one, 28 spare flops in no chain with
       every input tied low; scan wire 6.79% of routed wire; clk skew 35.6 ps at SS against
       70.9; all 9 bumps fed
   * - ``d8-check-scan-fail``
     - pass, 4 s
     - the scan check fails on a spare flop's scan input moved onto a chain net
   * - ``d8-check-lockups``
     - pass, 5 s
     - all 32 lockups proved: the 32 register pins that they reach are ignored while
       ``scan_en`` is 0
   * - ``d8-check-equiv``
     - pass, 7 s
     - final netlist equal to the derivative's RTL
   * - ``d8-spare-list``
     - pass, 2 s
     - 386 spares, all free, 22 clusters
   * - ``d8-check-early``
     - pass, 121 s
     - SIGNOFF PARTIAL on the placed DEF, nothing failed
   * - ``d8-netlist-tests``
     - pass, 6 min 56 s
     - scan shift, capture and its grading, four-state resets, TAP vectors at ratios 1 and 14
       with failing copies, memory-test grading (record Release 1.4: netlist tests of the
       derivative)

Open
----

- The spares are 1.56% of the placed logic cells by the plan's count, just over its 1 to 1.5%,
  and 1.47% of the final logic cells.
- The kit's DRC deck ran on 52 of 256 windows; no other draw was made.
- The derivative has no views and no integration notes yet; they come with its closure.
