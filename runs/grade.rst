Release 1.3: the 1.5 GHz grade
==============================

Release 1.3 is the function of release 1.2 implemented again from synthesis at a core period of
666.6 ps, in the outline, pins and bump-facing supply layers of 1.2, so that the chip can take
either part in the same place (Levee-RNK implementation plan, Release 1.3). The RTL
is the 1.2 patched RTL, unedited: ``ID`` and ``IDCODE`` keep version 3. This record gives the
trials that decided the grade's flow, the paths by class at 1.41 and 1.5 GHz, the SLVT share,
the hold buffers, the spares, the scan changes, and the own checks and netlist tests. The
sign-off runs are in the record Sign-off runs.

Runs named here:

- grade1 and grade2: the first two trials, whole sign-off runs on development builds.
- grade4: the third trial, on the development build of commit eca287e's flow (the flow inputs
  are those of d0d9fe5, and no later commit changes them). The figures below come from grade4
  unless a row names another run. build/grade3 was the same flow built in a second folder; its
  final DEF and netlist equal grade4's byte for byte.
- signoff-12: the whole ``make signoff`` on a fresh clone (Sign-off runs), which built the
  same layout.

The flow
--------

``grade/grade.mk`` runs the released stages with ``LEVEE_GRADE=1500``. The four files that take
the grade as a setting (``flow/settings.tcl``, ``constraints/core.tcl``, ``crossings.tcl``,
``scan_idle.tcl``) then give the grade's values: the core period 666.6 ps with a setup
uncertainty of 20.0 ps and the one-cycle maximum delays of crossings, reset and scan input at
666.6 ps; RVT, LVT and SLVT cells, with SLVT barred from synthesis, so that only the repairs
after placement use it; the floorplan check's start utilization of 63.5%. The func and mbist
modes read ``constraints/func_1500.sdc`` and ``mbist_1500.sdc``, which set the grade and then
read the released mode files. Two stages run new scripts (the scan order and the spares'
placement); every other stage runs a released one, the spare plan with new options:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does for the grade
   * - synthesis to placement report
     - released stages, in ``build/grade/front``
     - the 1.2 patched RTL at 666.6 ps on the 1.2 floorplan: frozen core, same macros, pins and
       power grid
   * - scan lockups
     - ``flow/eco1_scan.tcl`` (the 1.1 scan stage), ``ECO_HOP_SCOPE=all``, in
       ``build/grade/front/lockups``
     - a lockup latch on every hop that changes tree or runs over 50 um (88 latches)
   * - scan order
     - ``flow/grade_scan_order.tcl`` (new)
     - a synchronizer's first stage that would feed a lockup latch changes places with the
       flop before it on its tree (1 swap)
   * - spare plan
     - ``scripts/spare_plan.py``
     - the 1.2 rule on the grade's own placement and worst placed paths
   * - spares
     - ``flow/grade_spares.tcl`` (new), then ``flow/spares_tie.tcl``
     - the spares placed with the logic movable, then tied as in the base
   * - clock tree to GDS
     - released stages, in ``build/grade``
     - unchanged

Trials
------

Three trials were built and signed off. Each was judged from the placed paths by class and from
the checks that failed, and each change below has the cause that it answers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Built with
     - Result
     - Cause and change
   * - grade1
     - flow without the scan order stage; a 12-cluster spare plan
     - flow's own SS setup +2.3 ps; SLVT 9.0% (3,873 of 42,928 logic cells). Sign-off: slack,
       frozen, equiv, rtl, bench, gatesim (24 of 24), drc, lvs, routing, coverage, mutants,
       clocks, sdc and goals passed; crossings failed; power and ir stopped with an error
     - crossings: chain 8 ended a group on the first stage ``u_ring.u_sync_ack.sync_q1``,
       which then fed ``scan_chain8_lockup177`` with a live pin. The scan order stage swaps it
       with ``sync_q2``. The power workload was written as plusargs; it must be the run's name.
       The spare plan then took free empty sites, since the placed rows hold no fill yet, and
       a density of 0.80 in the windows (17 clusters)
   * - grade2
     - scan order stage; 17-cluster plan
     - sign-off: 28 checks passed, setup +10.1 ps, hold +11.2 ps; power and ir stopped again
       (the workload named ``test=workload +period_ns=0.6666`` in place of the run name
       ``test=workload,period_ns=0.6666``), record had no row. The own scan check on its
       placement failed: 88 hops over the 50 um lockup distance without a lockup
     - The 1.0 stitch measures its hops on the first quick placement, and the timed placement
       at 666.6 ps stretched 88 of them. The 1.1 scan stage, run with every hop in scope,
       gives each a lockup latch. The workload's name was mended
   * - grade4
     - lockup stage
     - every own check passes; sign-off in the record Sign-off runs
     - none left

Paths by class
--------------

The plan's budget: at 666.6 ps every path loses 41.3 ps against 709.2 ps, so every path within
41.3 ps of zero at 709.2 ps fails until it gains the difference. All tables are the project's
path report (``scripts/report_paths.tcl``): every endpoint under the limit, by class, at SS for
setup.

At 1.41 GHz, on the 1.2 final layout (``build/eco2``, extracted wires, propagated clocks,
``constraints/MODE.sdc``), limit 41.3 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints under 41.3 ps
     - Port
     - Macro
     - Crossing
     - Register
     - Worst of each class (ps)
   * - func
     - 390
     - 32
     - 113
     - 1
     - 244
     - port +14.2 (``mdl_valid``), macro +16.6 (bank E1 read), crossing +31.4 (``u_ring.address``),
       register +3.1 (``BATCH_COUNT``)
   * - mbist
     - 390
     - 32
     - 113
     - 1
     - 244
     - the same paths
   * - shift, capture
     - 0
     -
     -
     -
     -
     - test-clock paths, over 80 ps

On the grade's placed trial (``build/grade/front/place.def``, wires estimated from placement,
ideal clocks, OCV and uncertainty in):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Limit
     - Endpoints under it
     - Worst
   * - func and mbist at 709.2 ps (released SDC)
     - 41.3 ps
     - 0
     - over 41.3 ps
   * - func and mbist at 666.6 ps
     - 0 ps
     - 0
     - +11.0 ps, register (extraction ``leaf_e[25]`` to ``value_e``)
   * - func at 666.6 ps (``make grade-place``, the spare plan's input)
     - 20 ps
     - 13: port 1, macro 4, register 8
     - register +11.0, port +13.2 (``score_valid``), macro +15.3 (bank E0 to ``leaf_e``)

Synthesis for 666.6 ps and the repairs at placement, with SLVT, left no path of the 390 within
the budget: the placed trial was met, so it was routed.

On the routed grade (``make grade-paths``, extracted wires, propagated clocks, 666.6 ps), limit
20 ps; func and mbist list the same paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints under 20 ps
     - Worst of each class (ps)
   * - setup at SS
     - 32: port 1, macro 25, register 6
     - macro +7.5 (``u_lv_o0`` read to ``value_o[145]``), port +14.4 (``mdl_data[34]``),
       register +0.0 (a lockup latch's D, see below; the worst path between two flops is
       +15.6, ``pair_sum`` to ``sums``), crossing +109.1
   * - hold at FF
     - 260: register 24, scan 236
     - scan +14.4, register +15.8, macro +20.4 (``read_o`` to bank O1 ``ren_in``), port +20.5
       (``mdl_data[74]``)

The six register endpoints at +0.0 ps are the D pins of lockup latches in func mode. A lockup
latch is open while its clock is low, so the timer lets the path borrow into the latch's open
phase and reports the borrow as slack 0; the bit then goes on only to a scan input, which has
over 270 ps. The sign-off's slack check passed them.

The classes of the plan, on the routed grade:

.. list-table::
   :header-rows: 1

   * - Class
     - At 1.41 GHz (1.2 final)
     - At 1.5 GHz (grade4 final)
     - What was done
   * - Port, ``mdl_valid`` to the node-register enables
     - setup +14.2 ps at 709.2 ps
     - setup +23.7 ps at SS, hold +31.5 ps at FF (127 endpoints)
     - nothing beyond the released flow's repair; the table below gives the budget stage by
       stage
   * - Macro, bank read to the leaf pick
     - +16.6 ps (bank E1)
     - +18.1 ps (bank O1 to ``leaf_o[15]``); the class's worst is the store read of
       ``u_lv_o0`` to ``value_o``, +7.5 ps
     - SLVT by the repair; the earlier bank clock of the plan was not needed and not applied
   * - Macro, compare to the bank write mask (the side that an earlier bank clock would pay)
     - not in the 1.2 list
     - setup +25.0 ps (``pair_threshold`` to bank E7 ``wmask_in[44]``), hold +20.8 ps at FF
       (``pair_fail_mask`` to bank E4 ``wmask_in[46]``)
     - none
   * - Register, extraction ``restart`` to ``sums``
     - +13.3 ps
     - +29.5 ps, with one ``restart`` register
     - the repair's buffering; no duplicate was made, so equivalence had none to prove
   * - Register, ``BATCH_COUNT`` increment
     - +3.1 ps
     - +53.4 ps
     - placement and repair

Port class budget (``make grade-port-budget``), the paths from ``mdl_valid`` in func:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Clocks
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - placement
     - estimated
     - ideal
     - +30.7
     - +65.5
   * - spares tied
     - estimated
     - ideal
     - +30.7
     - +65.5
   * - clock tree
     - estimated
     - propagated
     - +16.1
     - +22.1
   * - global route
     - estimated
     - propagated
     - +17.5
     - +27.3
   * - final
     - extracted
     - propagated
     - +23.7
     - +31.5

Setup and hold of the port class held at both corners at every stage, so the plan's hold
delay on the branches and SLVT on the trunk were not needed, and no hold buffer left RVT.

SLVT and hold buffers
---------------------

``make grade-check-cells-stages`` (``scripts/check_cells.tcl`` on each stage's DEF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic cells
     - SLVT share
   * - placement
     - 40,613
     - 9.9%
   * - scan order (with the 88 lockups)
     - 40,701
     - 9.9%
   * - spares tied
     - 41,092
     - 9.8%
   * - clock tree
     - 42,724
     - 10.4%
   * - shift-mode hold
     - 42,831
     - 10.4%
   * - global route
     - 43,241
     - 9.7%
   * - route, ECO, functional ECO, final
     - 43,341 (route: 43,241)
     - 9.7%

The limit is 25% at every stage. In the final DEF, 4,187 cells are SLVT: 3,192 synthesized
cells that the repairs swapped, 839 repair buffers, 128 remapped cells, 17 port buffers and 7
RTL-named cells. Synthesis used none. The final holds 32,345 RVT and 6,809 LVT cells.

The flow inserted 1,670 hold buffers (1,049 at the clock tree, 107 for shift-mode hold, 414 at
global route, 100 in the ECO stage), all RVT; 1.2 has 1,739.

Spares
------

The plan is the 1.2 rule on the grade's own placement (G6): the mix of a full cluster, about
two thirds of the full clusters on the 30 um grid and one third in the control logic, all
inputs tied low, the flops in no chain, and no cluster in a bin of 5 um that holds a cell of the
grade's 13 worst placed paths under 20 ps (82 cells in 36 bins). Three choices differ from the
base, because the grade places its spares before the clock tree, where the base placed them
into a finished layout:

- Empty sites count as free (``--free-sites``): the placed rows hold no fill yet.
- No small clusters in the 12 pin channels (``--no-channels``): the channels' room is kept for
  the macro inputs' hold buffers, which come with the clock tree. This drops the 1.2 review's
  fix M7. The nearest spare to a macro's origin lies at most 79.4 um away (mean 18.0), against
  31.9 (mean 15.1) in 1.2, measured Manhattan from each macro's lower left corner.
- Windows may reach a density of 0.80, the placement's own, and placement bins are 5 um with
  clusters snapped to 10 um.

Result: 17 clusters (10 on the grid, 7 in control logic), 391 spares with 34 flops, 0.96% of
the logic cells (1.2: 510, 1.19%). ``flow/grade_spares.tcl`` placed them with the logic
movable; legalization moved 381 logic cells by 74.0 um in all, and placed 14 spares again
inside their windows. The share is just under the base's 1 to 1.5%, because the channel
clusters are left out.

Scan
----

``flow/scan_stitch.tcl`` stitched 16 chains of 305 to 306 flops (4,890), with 6 lockup latches
on changes of tree. On the timed placement 88 hops ran over 50 um; the lockup stage gave each a
latch, so the final has 94 lockups and no hop over the distance without one (longest hop
115.7 um, over a lockup). The chains stay 305 to 306 flops long (0.33% apart). The scan order
stage made one swap (chain 8, ``u_ring.u_sync_ack.sync_q1`` ahead of ``sync_q2``). Scan wire
is 7.34% of the routed signal wire (limit 8%).

Own checks
----------

All passed on grade4 (``make grade-signoff``'s list):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``scripts/check_floorplan.tcl``)
     - start utilization 63.5% against the grade's 63.5%, 24 macros, 16 chains
   * - scan on placement and final (``check_scan.tcl``)
     - 16 chains of 305 to 306 flops (0.33%), 94 lockups, 0 hops over 50 um without one, 34
       spare flops in no chain, all inputs tied low
   * - scan check's failing copy
     - failed as it must on ``spare_cext_sdfh_1/SI`` moved onto a chain net
   * - scan wire
     - 7.34%
   * - cells
     - SLVT 9.7%, utilization 66.9% (limit 75%)
   * - clocks
     - ``clk`` skew 40.4 ps at SS and 27.0 at FF against 66.7 ps (10% of 666.6 ps);
       ``rr_clk`` and ``tck`` far under
   * - bumps
     - 15 bumps, all fed; 412 VDD and 364 VSS feed points on their straps
   * - route check (``check_route.tcl``)
     - 0 router violations; every mode at SS and FF met: func setup +0.0 ps at SS (the latch
       borrow above), hold +14.4 ps at FF
   * - lockup proof (``check_lockup_paths.py``)
     - all 94 lockups proved
   * - equivalence (``make grade-check-equiv``)
     - equivalent, exit 0, against the 1.2 patched RTL through the grade's synthesis stages
   * - spare list
     - 391 spares, all free

The clock check reads the period from the mode's SDC. Its first run on grade4 read the
released ``constraints/func.sdc``, which the make run exports for every stage, and held the
skew to 70.9 ps; the grade's checks now pass the grade's SDC, and the limit is 66.7 ps.

Netlist tests
-------------

``make grade-netlist-tests`` on the grade's final netlist and chain list:

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - scan shift
     - 16 chains, 4,890 flops, 0 failures
   * - scan capture, and the full runs of sampled faults
     - pass
   * - four-state reset runs at 0.6666 ns
     - 3 of 3
   * - TAP vectors at ratio 1 and at ratio 15, each with its failing copy
     - pass; the file expects ``IDCODE`` 0x34C5_2001; at ratio 1 the test of all 24 macros took
       2,848 core cycles and the replay 5,297 tck cycles
   * - memory-test grading of every pin fault that capture misses, ratio 15
     - see below
   * - views and their check
     - pass: 8 timing models, 0 arcs over budget

Memory-test grading: the first run on build/grade3, with the 1.2 controls (17 and 77 required
missed), failed as its check must on a wrong expectation::

   [mbist-grade] memory test: 1500/1500 (100.0 %) of the graded faults of the list detected
   [mbist-grade] capture or memory test: 2720/2720 (100.0 %) pin faults detected (1220 by capture, 1500 more by the memory test)
   [mbist-grade] FAIL: control fault 17 must be missed, it was detected
   [mbist-grade] FAIL: control fault 77 must be missed, it was detected

In 1.2 the nets of faults 17 and 77 (``we_in`` at 1 of ``fs_e0`` and ``fs_o1``) also fed the
stores' compare enable, so the memory test could not see them. On the grade's netlist it
detects them, so the grade's controls require all nine (286, 319, 37, 57, 97, 117, 157, 17,
77) detected. No fault of the grade's list is left undetected, so the grade has no must-miss
control.

Power and IR
------------

See the record Sign-off runs for the figures of the signing run.

Failing inputs of the new targets
---------------------------------

Each new check target was run once on a bad input and failed:

.. code-block:: text

   make grade-check-cells-stages GRADE_CELL_STAGES="final nosuchstage"
   [grade cells by stage] nosuchstage: exit 1, no SLVT line in build/grade/reports/check_cells_nosuchstage.rpt
   [grade cells by stage] failed: nosuchstage                     (make exit 2)

   make grade-port-budget GRADE_PORT_FROM=no_such_port GRADE_PORT_STAGES=final:spef:propagated
   FAIL: PATHS_FROM names no port: no_such_port
   [grade port budget] final SS failed, see build/grade/reports/port_final_SS_max.log

The scan check's failing copy (``make grade-check-scan-fail``) and the memory-test grading with
the 1.2 controls (Netlist tests) failed as they must. The floorplan check holds the grade to
63.5% within the released tolerance of 0.5 points. The grade's start utilization is 63.508%
(4,715.6 um2 of cells and 15,730.2 um2 of macros in 32,194 um2 of core, from the floorplan
report), 0.51 points over the released 63%, so the released figure would fail it; that was
reckoned from the report, not run, because the released settings do not read the SLVT cells
that the placed DEF holds.

What failed, or was not checked
-------------------------------

- The plan's measures for the macro and port classes (an earlier clock at the bank clock pins,
  hold delay moved to the branches of ``mdl_valid``, SLVT on its trunk) were not applied: the
  released repair met both classes. Their effect is not measured.
- No ``restart`` duplicate was made, so the plan's proof of cloned registers by equivalence did
  not arise.
- The pin channels hold no spares (M7 of the 1.2 review not carried); the share is 0.96%.
- The IR drop was not checked on the placed trial, only on the routed layout by the sign-off.
  A run of the sign-off's power and ir checks on the placed DEF (run grade_placed_ir, a scratch
  copy of the grade's configuration with ``def`` set to ``build/grade/place.def``, not kept)
  stopped with ``extraction found no routed net``, and the project has no drop script of its
  own. The routed drop, 2.01% against 2.4%, needed no change of the straps.
- The spare plan's report labels the logic cells of its input as "of 1.1", a fixed text of the
  script; the grade's figure is that of its own placement.
