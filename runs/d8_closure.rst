Release 1.4: closure of the derivative
======================================

After the derivative's RTL freeze (run record Release 1.4: the derivative's first full pass)
the RTL and the outline stay as they are. Closure changed one setting of the spare plan and
added the derivative's views, path tables and digests. No RTL file changed. Runs named here:

- d8-3: the back end with the spare setting below, in ``build/d8`` of the development
  checkout at 4 threads (commit d84c7a7, final DEF sha256 ``22e8131047b9d66d...``).
- signoff-13: ``make signoff`` on a fresh clone of commit 593769c, the signing run (record
  Sign-off runs).

Spares
------

The plan counts its share against the logic cells of the layout that it reads: the 1.1 final
layout for 1.2 (510 spares, 1.19%) and the placed grade for 1.3 (391, 0.96%). On that basis the
first pass had 386 spares, 1.56% of 24,722 placed logic cells, over the plan's 1 to 1.5%.
``scripts/spare_plan.py`` has a new option ``--max-share`` that drops grid clusters, the one
nearest another cluster first, until the share is met. Only the derivative passes it (1.5).
Without it the plans of 1.2, 1.3 and d8-2 are written byte for byte as before (the d8-2 plan
compared, and the 1.2 and 1.3 digests pass in signoff-13).

.. code-block:: text

   clusters 21: 6 full on the 45 um grid, 7 full in control logic, 8 small in pin channels
   grid cluster g1 dropped for the share of at most 1.5%: another cluster 12.0 um away (Manhattan)
   spare cells 363 (321 gates and flops, 42 ties), 1.47% of the logic cells

.. list-table::
   :header-rows: 1

   * - Figure
     - d8-2
     - d8-3
   * - Spares, clusters
     - 386, 22
     - 363, 21 (all free, 26 flops)
   * - Share on the plan's count
     - 1.56%
     - 1.47%
   * - Share of the final logic cells
     - 1.47% (26,237)
     - 1.39% (26,120)
   * - Flow setup at SS, hold at FF (route check)
     - +4.2, +8.0 ps
     - +15.3, +10.5 ps
   * - Router violations, overflow after repair
     - 0, 1 track
     - 0, 1 track
   * - Utilization (cell check)
     - 65.8%
     - 65.7%

Every own script passed on d8-3 (floorplan, cells, scan with its failing copy, scan wire,
clocks, bumps, route check, lockup proof with 32 lockups, equivalence, spare list, early run
with 40 of 40 SDC items) and the netlist tests (scan shift, capture with 20 patterns and the
full runs, four-state resets, vectors at ratios 1 and 14 with their failing copies and the
IDCODE check, memory-test grading with its 12 controls). The picture
``runs/levee_rnk_d8_route.png`` is redrawn from d8-3.

Paths by class
--------------

``make d8-paths`` lists every endpoint within 35 ps (setup, SS) or 20 ps (hold, FF) of zero on
the final extraction of d8-3, one corner a session, and the paths into the lockup latches. Shift
and capture take the route check's copies of the sequential Liberty, whose open clock-gate arc
has no condition, since with ``scan_en`` held at 1 the kit's own files lose ``tck`` behind the
gate and the two modes would time only the TAP. Class counts:

.. code-block:: text

   [d8 paths] func SS max: 59 endpoints under 35 ps, port 0 macro 55 crossing 0 register 4 scan 0 lockup 0
   [d8 paths] mbist SS max: 59 endpoints under 35 ps, port 0 macro 55 crossing 0 register 4 scan 0 lockup 0
   [d8 paths] func FF min: 368 endpoints under 20 ps, port 49 macro 0 crossing 0 register 40 scan 279 lockup 0
   [d8 paths] shift FF min: 479 endpoints under 20 ps, port 138 macro 0 crossing 0 register 57 scan 284 lockup 0
   [d8 paths] capture FF min: 495 endpoints under 20 ps, port 153 macro 0 crossing 0 register 57 scan 285 lockup 0
   [d8 paths] mbist FF min: 368 endpoints under 20 ps, port 49 macro 0 crossing 0 register 40 scan 279 lockup 0
   [d8 paths] shift FF min to the lockups' D: 32 endpoints read, worst +22.6
   [d8 paths] capture FF min to the lockups' D: 32 endpoints read, worst +22.6

The worst path of each class, in ps (func and mbist time alike, so mbist is not repeated):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, func and mbist, SS
     - Hold, FF
     - What limits it
   * - Register
     - +15.3, ``u_regs.batch_count[0]`` to ``batch_count[26]``
     - +15.1 (every mode), ``u_rst_tap_core.rst_q1`` to ``rst_q2``
     - Setup: the carry of the 32-bit batch counter in one cycle. Hold: the reset
       synchronizer's back-to-back flops, held by the flow's hold margin.
   * - Macro
     - +21.5, ``u_compare_o.pair_threshold[9]`` to bank O3 ``wmask_in[37]``
     - +20.2, ``u_compare_o.pair_valid[0]`` to bank O0 ``wen_in``
     - Setup: the compare-to-write-mask path of 1.0, across the bank tier to the last O bank.
       55 of the 59 setup endpoints within 35 ps are bank inputs. Hold: the 50 ps input hold
       of the banks' pins.
   * - Port
     - +36.4, ``mdl_valid`` to ``u_ingest.node0[6]``
     - +11.0 (capture), +11.5 (shift), +15.2 (func), ``lv_data[31]`` to
       ``u_leaf_loader.beat_data[31]``
     - The south budgets: 285 ps outside at SS, and a minimum input delay of 0 that the hold
       buffers behind each pin must cover at FF.
   * - Scan hop
     - none within 35 ps (+504.8 from ``scan_in[3]``)
     - +10.1 (capture), +10.6 (shift), ``scan_in[13]`` to ``u_extract.value_o[101]`` SI;
       +14.3 (func), ``u_extract.stage_step[14]`` QN to ``sums[130]`` SI
     - In shift and capture the first hop of chain 13 from its north pin, against a minimum
       input delay of 0 at ``tck``. In func the QN-to-SI hops between neighbouring flops.
   * - Crossing
     - +105.9, ``u_ring.address[4]`` to ``u_regs.split_count[28]``
     - none within 20 ps
     - The ring-to-core path under its maximum delay.
   * - Lockup
     - not listed (``tck`` paths at 10 ns)
     - +22.6, ``u_ingest.half`` to ``scan_chain5_lockup81`` D
     - The latch's own hold at the end of a hop; the paths out of the latches end on a scan
       input and fall in the scan class, none of them within 20 ps.

The hold margin of the first pass's sign-off (+6.2 ps in d8-signoff-2) was the shift-mode path
from ``scan_in[13]`` to ``u_core.u_extract.value_o[101]`` SI at FF, a scan hop from a port. On
d8-3 the same endpoint reads +10.6 ps in the path report and +10.5 ps in the route check; the
sign-off's own extraction reads hold paths about 4 ps worse than the flow's (d8-2: +8.0 in the
route check, +6.2 in the sign-off). In the signing run signoff-13 on the same layout the
hold margin is +9.1 ps in shift and capture at FF, on ``scan_in[15]`` to
``u_core.u_lv_o0.expect_q[1]`` SI, again the first hop of a chain from its north pin (scan hop
from a port), and setup +18.8 ps on the batch counter (register class). Every class is met, so
nothing was changed for timing.

Timing paths through the latches' Q pins (``-through``) did not end within 40 minutes, because
the timer then enumerates the transparent paths as well, so that run was stopped and left out.
The path report's new pin filter failed, as it must, on a pattern that matches no pin
(``FAIL: PATHS_TO matches no pin: no_such_lockup*/D``).

Further DRC draws
-----------------

The sign-off runs the kit's deck on 52 of the die's 256 windows of 10 um. On d8-3,
``--only drc`` ran with ``--seed`` 1, 2 and 3, each another draw of 52 windows, side by side at
``-j 2``:

.. code-block:: text

   signoff run signoff/levee_rnk_d8.toml --only drc --seed 1 -j 2
   PASS  drc          3 of 3 items passed, 736 s
   signoff run signoff/levee_rnk_d8.toml --only drc --seed 2 -j 2
   PASS  drc          3 of 3 items passed, 735 s
   signoff run signoff/levee_rnk_d8.toml --only drc --seed 3 -j 2
   PASS  drc          3 of 3 items passed, 720 s

The draws overlap and the windows were not counted, so with the signing run's draw the deck saw
between 52 and 208 of the 256 windows. The whole die has not been checked in one run.

Views
-----

``make d8-views`` writes the views of ``levee_rnk_d8`` from the final database, one session a
step, mode and corner, and runs the views check on them (15 s for the sessions on d8-3):

.. code-block:: text

   chains: 16 chains of 202 to 203 flops and 32 lockups listed, traced in the netlist from scan_out to scan_in; 3238 scan flops, 32 latches and 26 spare flops in no chain in the netlist
   pins: 503 signal pins in 31 ports, compared with both netlists, the DEF, the interface and 8 timing models; edges east M4, north M5, south M5, west M4
   budget func ss: 800 arcs, 0 over budget, 78 unread inputs without arcs
   budget shift ff: 846 arcs, 0 over budget, 78 unread inputs without arcs; least margin in ps: ... 1.0 (input hold, scan_in[13] against tck) ...
   check-views: PASS, 0 failures

The TAP and memory-test vector files of ratios 1 and 14 are copied beside the views only where
their replay passed on the same netlist and their failing copy failed. The first ``make
d8-views`` after the spare change stopped there, because the files had been replayed on the
netlist of d8-2:

.. code-block:: text

   [d8-views] build/d8/tests_netlist/vectors_r1/levee_rnk_d8_tap.vec was replayed on another netlist than build/d8/final.v

After the netlist tests on d8-3 it copied both files. The least margin of the views, 1.0 ps of
input hold on ``scan_in[13]`` at FF in shift and capture, is the view's margin against the
port's budget, the same first hop as in the path table.

Not done or left alone
----------------------

- The flow's chain list (``build/d8/scan_chains.txt``) keeps the header lines of the scan
  stages that it comes from, which name the 1.5 GHz grade, because the derivative runs the
  grade's scan-order stage. The chain list of the views is traced in the routed database and
  has the derivative's name. The flow file is left as the stages write it.
- The lockup paths were listed only into the latches' D pins.
