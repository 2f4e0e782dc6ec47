Release 1.5: ring reset, memory-test start edge and scan enable
===============================================================

Release 1.5 mends two faults seen at the ports and one gap in the constraints, in every part in
service, and implements each part again from synthesis. Runs named here:

- p1410-1, grade-1, d8-1: the first layouts on the 1.5 sources, in ``build/p1410``,
  ``build/grade`` and ``build/d8`` of the development checkout (commit 34eb5b8's flow).
- p1410-3, grade-3, d8-3: the layouts of the changes below that the first layouts and the
  lock called for (commit e9b9173's flow). A second set in between was dropped when the
  project's lock check showed that it had changed locked files. p1410-3 and d8-3 are the
  layouts signed off.
- grade-4: the grade again from the clock tree on, with its shift-mode repairs reading
  ``scan_enable.sdc`` and mending slew and capacitance as well (commit e2db9c5's flow). The
  same flow rebuilt p1410-3 and d8-3 with the same final DEF digests.
- signoff-14, signoff-15, signoff-16: ``signoff run`` with ``--record`` on p1410-3, grade-3 and
  d8-3, in
  the tree of commit a0e5cf9 (signoff-16 from 18:52 and signoff-14 from 19:07 UTC side by side,
  at ``-j 8`` and ``-j 6``, then signoff-15 from 19:43 UTC). The own scripts and netlist tests
  of each part ran before them on the same builds.
- signoff-17: ``signoff run`` with ``--record`` on grade-4 in the tree of commit e2db9c5, from
  21:23 to 22:27 UTC at ``-j 8``, beside the grade's own scripts and netlist tests on the same
  build, which passed.
- signoff-20, 21, 22: ``make signoff`` on a fresh clone of commit ab30c9e (the grade's
  configuration as locked, listing the ring-reset record's synchronizer and timing shift and
  capture with ``scan_enable.sdc``), from 02:07 to 06:08 UTC on 25 December, at ``-j 8`` with no
  other run: the 1.41 GHz part, the grade and the derivative, each from synthesis with every own
  script and netlist test, then its sign-off.
- signoff-23: ``signoff run --release`` on the grade in the same clone and build, from 06:09 to
  06:55 UTC at ``-j 8`` with no other run.

Ring reset at slow core clocks
------------------------------

After ``rr_rst_n`` the ring stop could start a request while the core still refused requests
because of its record of the ring reset (``u_regs.ring_seen``, cleared some six core cycles
after the stop leaves reset and then synchronized). With ``clk`` slower than about a quarter of
the ``rr_clk`` period the first write after the reset was answered with an error. The stop also
compared its request toggle with an acknowledge still on its way from before the reset, so it
could take a late acknowledge, with its data and error flag, as the reply to the new request,
and the core could act on a toggle from before the reset with the new frame's address and the
old write data (a cut read's word 1 reached ``SCRATCH``).

The record now returns to the ring stop through three flops like the acknowledge
(``seen_sync_q1``, ``seen_sync_q2``, ``seen_q``), which the stop's own reset sets, and
``aligned`` requires it clear. The stop is in reset on the two ``rr_clk`` edges before it can
take a frame, so even a reset pulse too short for the first flop to sample the record holds the
first request back. The flops stay scan flops, and no source file is added, because the grade's
design file, which lists the sources, is locked. The core
clears the record only once the request and acknowledge toggles agree, so when the stop reads it
clear, every acknowledge from before the reset has arrived. The stop also holds a taken frame
apart and loads ``address``, ``write`` and ``wdata`` for the core only with the request toggle,
so a toggle from before the reset that the core still acts on keeps its own fields (41 flops).
The crossing is bounded in ``crossings.tcl`` to 2,000 ps like the acknowledge, with no hold
relation.

Memory test on the last score beat's edge
-----------------------------------------

``lr_regs`` sets ``STATUS.lost`` on ``test_start && st_busy``. The count of batches in flight
took a batch off one edge late, because ``batch_done`` is registered, so a batch whose last
score beat moved on the start edge (edge 4) set ``lost``. ``st_busy`` now counts after the
edge's completion (``batches_in_flight != batch_done``), and a first model beat on edge 4 still
sets ``lost``.

Tests
-----

Three runs of the project's bench (``eco/r15/tb.patch``) in the extra bench of the 1.41 GHz
and derivative configurations and in ``make eco2-bench``. Failing trials of the simulator, on
the 1.2 sources and with the 1.5 RTL patch, at 16 documents and at 8 (the derivative's
sources with and without the patch gave the same counts):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2 sources
     - 1.5 sources
   * - ``ring_reset_idle``, ``clk`` 10 ns (30 resets, core idle)
     - 30 of 30
     - 0
   * - ``ring_reset_idle``, ``clk`` 6 ns
     - 20 of 30
     - 0
   * - ``ring_reset_cut``, ``clk`` 1.2 ns (200 cut accesses)
     - 24 of 200
     - 0
   * - ``ring_reset_cut``, ``clk`` 2.5 ns (60)
     - 15 of 60
     - 0
   * - ``ring_reset_cut``, ``clk`` 6 ns (60)
     - 52 of 60
     - 0
   * - ``ring_reset_cut``, ``clk`` 10 ns (60)
     - 59 of 60
     - 0
   * - ``lost_start_edge`` (six placements)
     - 1 of 6 (``STATUS`` 0x2)
     - 0

``ring_reset_cut`` cuts a read or write of ``SCRATCH`` by a 0.9 ns pulse or one of 1 to 4
cycles, in one of the first four ``rr_clk`` cycles after word 1, and then writes ``SCRATCH``
with word 0 on edge 3 after the rise and reads it back. At 10 ns some trials failed without an
error reply (``SCRATCH reads f133ab4e after the first write of bbaf4616``). At 1.2 ns the fault
shows only when the reset falls in the first cycle after word 1, so half the trials cut there.
``lost_start_edge`` checks on the DUT that the test started on edge 4, with controls on edges 3
and 5, a first model beat on edge 4 and a batch still in flight. The twelve design runs and the
three extra runs of 1.2 pass on the 1.5 sources. A sweep of ``clk`` from 0.7092 to 20 ns (four
seeds, 150 trials each) and chained ring resets found no failure. ``tck`` stays at 10 ns in
``lost_start_edge``, not 10.65 ns, because the bench has no setting for it.

Scan enable
-----------

``shift.sdc`` and ``capture.sdc`` hold ``scan_en`` by case analysis, so no mode timed the pin,
and both files are locked. ``constraints/scan_enable.sdc`` is the shift and capture transition:
``test_mode`` at 1 and ``scan_en`` free, so its net to every scan enable and clock-gate test
enable is timed against ``tck`` with the 4,500 ps input delay of ``scan.tcl``. The 1.41 GHz
configuration reads it for shift and capture and its flow repairs hold with it, and the
derivative's ``shift_d8.sdc`` and ``capture_d8.sdc`` source it. A fifth mode was tried first, but
the locked limits give no clock or port budget for a mode of another name, and the sign-off's
sdc check failed on it. The grade's configuration, as now locked, reads it for shift and capture
too, so every part's sign-off times the pin; the report below stands beside it.

``make p1410-scan-en``, ``grade-scan-en`` and ``d8-scan-en`` report the paths to the pin's loads
in that mode (``PATHS_LOADS_OF`` of the path report, seen to fail on a port name that does not
exist). A search from the port itself ran on through the lockup latches and did not end in 40
minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 1.41 GHz (p1410-3)
     - +3,944.0 (``u_cap_gate_core`` clock gate)
     - +91.2 (``u_ingest.block_first``)
   * - 1.5 GHz (grade-3)
     - +3,819.3 (``u_extract.u_gate_sum`` clock gate)
     - +111.0 (``u_mbist.bist_clear``)
   * - derivative (d8-3)
     - +4,218.5 (``u_score_out.u_gate_buffer`` clock gate)
     - +18.7 (``u_lv_o0.compare_q``)

Layouts
-------

Each part runs its released flow from synthesis. The 1.41 GHz part takes the grade's rules with
the released settings (``LEVEE_GRADE=1410``, ``func.sdc``, RVT and LVT). Two changes came from
the first runs:

- On p1410-1 and grade-1 the spare plan stopped: ``no place for the control cluster ctap within
  25 um``. It counted the free sites of a row cut by macros wrongly. Both 24-macro parts now
  pass ``--row-segments``, as the derivative did: 575 spares in 25 clusters each, 1.46% and
  1.41% of the plan's logic cells.
- p1410-1 failed the scan check on one hop: ``u_mbist.bist_sel[0]`` to ``bist_sel[2]`` in
  chain 4 measured 51.2 um without a lockup, because the repairs after the lockup stage moved the
  flops. Each part's lockup stage now runs with ``LEVEE_LOCKUP_MARGIN=5.0``, which the settings
  take off the lockup distance for that stage, so it adds a latch on every hop over 45 um. The
  scan check keeps 50 um.
- With the record's synchronizer in the ring stop, the derivative's chain 8 ran
  ``u_ring.seen_sync_q1`` and ``u_ring.u_sync_ack.sync_q1`` into a lockup, and the scan-order
  stage stopped, since the flop before the first stage was a first stage too. It now swaps a
  first stage that feeds a lockup with the nearest earlier flop of its tree that is not one.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1410-3
     - grade-3
     - d8-3
   * - Setup, func at SS, route check (ps)
     - 0.0 (lockup latches borrow)
     - +4.9
     - +29.4
   * - Hold, worst mode at FF (ps)
     - +7.0 (shift, capture)
     - +9.2 (shift, capture)
     - +5.5 (shift, capture)
   * - Router violations
     - 0
     - 0
     - 0
   * - Logic cells, SLVT share
     - 44,494, 0.0%
     - 43,465, 9.8%
     - 26,749, 0.0%
   * - Utilization
     - 67.4%
     - 67.0%
     - 66.0%
   * - Chains, lockups on long hops
     - 307 to 308, 68
     - 307 to 308, 108
     - 204 to 205, 20
   * - Spares (plan's share), all free
     - 598 in 26 clusters (1.46%)
     - 621 in 27 (1.53%)
     - 363 in 21 (1.45%)

Every own script passed on the three layouts: floorplan, cells, scan and its failing copy, scan
wire, clocks, bumps, route check, scan enable, lockup proof, equivalence and spare list. The
grade's spares are 1.53% of the plan's logic cells, a little over the plan's 1 to 1.5%; the
derivative's ``--max-share`` was not given to the 24-macro parts.

The netlist tests (scan shift and capture, four-state resets, TAP vectors at ratio 1 and at 14
or 15 with their failing copies, memory-test grading, views and their check) passed on each
part once the grading's controls followed the new netlists. A store's write enable stuck at 1
ahead of the branch to its comparator stops every compare, so only capture covers it
(interface, Memory test), and synthesis decides per store where that branch sits. The memory
test missed 37, 57 and 97 on the 1.41 GHz part, 97 and 157 on the grade and 117 on the
derivative, all detected by capture, and the controls now hold these misses. The capture list
leaves 117 of the grade and 136 of the derivative out of the grading, so they are no controls.
The branch was not traced per store.

Sign-off
--------

**SIGNOFF PASS levee_rnk_1410** (signoff-14, 53 min, 29 passed) and **SIGNOFF PASS
levee_rnk_d8** (signoff-16, 46 min, 29 passed); record is not applicable, because ``--record``
wrote the rows in ``runs/signoff.csv``. signoff-15 did not pass (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14 (1.41 GHz)
     - signoff-16 (derivative)
   * - Setup, worst mode at SS
     - +3.6 ps, func (``u_mbist.bist_sel[5]`` to the D of a chain 4 lockup)
     - +36.7 ps, func (``u_mbist.bist_sel[7]`` to the clock-gate enable of ``u_lv_o1``)
   * - Hold, worst
     - +7.5 ps, capture at FF (``scan_in[6]`` to ``u_leaf_loader.beat_data[29]`` SI)
     - +3.4 ps, shift and capture at SS (``scan_in[14]`` to ``u_extract.sums[215]`` SI)
   * - IR drop, VSS and VDD
     - 1.90% (13.3 mV), 1.75%
     - 2.22% (15.6 mV), 1.24%
   * - Power, TT
     - 138.6 mW
     - 86.7 mW
   * - Batch, memory test (bench)
     - 15,777, 4,584 cycles
     - 15,773, 4,584 cycles
   * - Coverage, mutants
     - 99.6%, 97.7%; 100%, 95%
     - 99.6%, 97.7%; 100%, 95%
   * - Synthesized cells, wire
     - 37,259, 433,893 um
     - 23,572, 246,378 um

Both configurations list the ring-reset record's crossing, and the crossing check passed (19
items each). The mutant check reports one survivor in control logic (95%, against at least 70%): the held
value of ``u_regs.ring_seen`` inverted, so that the record toggles on each core edge at which the
ring toggles disagree instead of holding, and still clears once they agree. It survived every run
of both benches, the new ring runs included: with that mutant switched on in signoff-14's own
build, ``reset_ring``, ``ring_reset_idle`` at 10 ns and ``ring_reset_cut`` at 1.2 ns (200 trials)
and 10 ns passed. By reasoning, not by a test: the record and the acknowledge change on the same
core edge and reach the stop through synchronizers of equal depth, and the stop waits for both, so
the mutant can only move the cycle in which a parked request goes to the core, by a core cycle,
and no reply's data or error. The interface gives the ring no reply latency to test.

signoff-15 on the grade passed every check that had ended by the time of this record but
electrical: lock, placement, size, structure, grid, frozen (7 of 7 against the 1.41 GHz part),
design, lvs, parasitics, slack (90 of 90), corners, equiv, rtl, power, bench, macros, clocks,
constrained, exceptions, sdc, coverage, routing, gatesim, ir, drc, mutants (survivor
``ring_seen``) and goals. Crossings and faults were still running; a run of the crossing check
alone on grade-1 had failed on the unlisted synchronizer. Its figures were not recorded here.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 193 s
           fail slew/func/SS: 37 pins over; worst u_core.u_extract.stage_valid[4]$_SDFF_PP0_/SE
           0.3576 ns (at most 0.32), u_core.u_extract.step[0]$_SDFFE_PP0P_/SE 0.3576 ns (at most 0.32)

The 37 pins are scan enables, the same in every mode, driven by buffers of the flow's repair (the worst by
``rebuffer251``, an INVx1). The functional mode holds ``scan_en`` at 0 and
``shift.sdc`` at 1, so no repair of the flow saw a transition on those nets, and the shift-mode
routed repair of the ECO stage mended hold only. In grade-4 that stage reads ``scan_enable.sdc``
and also mends slew and capacitance: it found two nets over the limit and buffered them. The
functional setup repair that follows started at -18.6 ps and ended at +1.0 ps in the flow's view.
The same flow left the 1.41 GHz part and the derivative as they were (their ECO stage found no
net over a limit, and their final DEFs kept their digests), so signoff-14 and signoff-16 stand.

The own route check first read -0.7 ps of setup on grade-4 at SS in func and mbist, with both
corners loaded in one session; with one corner a session, as the sign-off times, it reads
+1.3 ps, and it now times each mode one corner a session (run record Checks, Routed design).

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-4
   * - Setup, func at SS, route check (ps)
     - +1.3 (``mdl_valid`` to ``u_ingest.node0[47]``)
   * - Hold, worst mode at FF (ps)
     - +14.5 (func, shift, capture, mbist)
   * - ``scan_en`` to its loads, setup SS and hold FF (ps)
     - +3,922.5 (``u_extract.u_gate_sum`` clock gate), +109.5 (``u_mbist.bist_clear``)
   * - Logic cells, SLVT share, utilization
     - 43,558, 13.2%, 67.1%
   * - Chains, lockups on long hops, spares
     - 307 to 308, 108, 621 all free (1.53%)

**SIGNOFF OPEN levee_rnk_1500** (signoff-17, 64 min, 29 passed, open: crossings), not signed
off: its configuration then listed the crossings of 1.2 only and timed shift and capture with
``scan_en`` held. With the configuration as now locked, which lists the synchronizer and reads
``scan_enable.sdc`` in shift and capture, the same layout passed crossings (19 of 19), slack (90
of 90: setup and hold unchanged, shift and capture hold +14.4 ps at FF with ``scan_en`` free) and
electrical (25 of 25) at once, so no layout change followed, and its rows for constrained,
clocks, exceptions and sdc were renewed with ``--record`` (timed endpoints 54,958 to 64,822,
exceptions 38 to 35). **SIGNOFF PASS levee_rnk_1500** (signoff-21, in ``make signoff``, 54 min,
31 passed, record 17 of 17, lock 3 of 3): electrical 25 of 25, slack 90 of 90, frozen 7 of 7
against the 1.41 GHz part, mutants (the survivor above), faults, drc (74 of 368 windows) and
the rest. Its release run (signoff-23, 46 min) passed too: **SIGNOFF PASS levee_rnk_1500**, 31
passed, record 17 of 17. Setup +2.5 ps (func and mbist at SS, ``mdl_valid`` to ``u_ingest.node0[47]``), hold
+14.4 ps (every mode at FF, ``u_extract.value_o[66]`` to ``value_o[79]`` SI), IR 2.03% VSS
(14.2 mV) and 1.87% VDD, 147.4 mW at TT, batch 15,777 and memory test 4,078 cycles in the bench,
37,436 synthesized cells.

Paths by class
--------------

``make p1410-paths``, ``grade-paths`` and ``d8-paths`` on p1410-3, grade-4 and d8-3 (func at SS
for setup and at FF for hold, on each layout's final extraction, one corner a session), and
``make p1410-port-budget`` and ``grade-port-budget``: the worst endpoint of each class, in ps.
mbist gives the same figures as func.

.. list-table::
   :header-rows: 1

   * - Class
     - p1410-3 setup, hold
     - grade-4 setup, hold
     - d8-3 setup, hold
   * - port
     - +29.8, +15.4
     - +1.3, +19.4
     - +38.6, +11.3
   * - macro
     - +5.5, +19.5
     - +2.9, +19.4
     - +33.9, +20.3
   * - crossing
     - +93.1, none among the worst 2,489
     - +121.4, none
     - +105.4, none
   * - register
     - +0.0 (lockup latches borrow), +15.7
     - +19.4, +16.1
     - +29.4, +15.2
   * - scan
     - +494.5, +14.5
     - +286.7, +14.5
     - +532.5, +14.4

From ``mdl_valid`` (port budget), setup at SS and hold at FF, by stage: the grade from +43.8 and
+38.1 ps at placement to +19.0 and +24.7 after the clock tree, +12.0 and +33.2 at global route and
+1.3 and +34.3 on the final extraction; the 1.41 GHz part from +21.1 and +54.6 to +16.2 and +21.0,
+28.7 and +23.9, and +29.8 and +24.6. The grade's worst setup endpoints are these port paths (31
of the 38 endpoints under 20 ps), the 1.41 GHz part's the macro paths (15 of 19).

Seen and left alone
-------------------

- ``ID`` and ``IDCODE`` keep the values of 1.2 and 1.4: the part marking tells 1.5 apart.
- signoff-14 to 17 ran on the development build, signoff-18 and 19 on CI's fresh clone of
  040f4a2 and signoff-20 to 23 on a fresh clone of ab30c9e; the three layouts have the same final
  DEF digests in all three builds. No release digests of 1.5 were taken.
- signoff-14 and signoff-16 overlapped by 36 minutes on the 15 cores.
- The ECO 2 layout stages and the 1.1, base and release-digest make files run at commit
  ff04375, which rebuilds 1.0 to 1.4 as released.
