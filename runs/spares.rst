Release 1.2 base: spare cells
=============================

The base of release 1.2 is the release 1.1 final layout with spare cells in free sites
(Levee-RNK implementation plan, Spare cells). ``make spares-flow`` builds it in ``build/spares`` from a copy of
``build/eco1/final.odb`` with the stages ``flow/spares_place.tcl``, ``spares_tie.tcl``,
``spares_route.tcl`` and ``spares_final.tcl`` (4 threads, ``SPARES_THREADS``), then the GDS by
the ECO 1 rule, the spare list and the generated goals. Figures below are from the
development build of this record, on the 1.1 build of 22 December (``make eco1-gds``).

The plan
--------

.. code-block:: text

   logic cells of 1.1 42962 (not fill, decap, tap or macro; 58172 fill and decap, 6299 taps, 24 macros)
   worst setup paths under 20.0 ps: 10, 122 cells in 26 bins of 10 um
   clusters 30: 11 full on the 30 um grid, 7 full in control logic, 12 small in pin channels
   full clusters 18, grid share 61%
   spare cells 510 (450 gates and flops, 60 ties), 1.19% of the logic cells

Cells by kind: 48 each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``; 30 each of ``AOI21x1``,
``OAI21x1``; 18 each of ``NAND3x1``, ``NOR3x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``,
``AO22x1``, ``XOR2x1``, ``XNOR2x1``; 36 ``SDFHx1``; 30 ``TIELOx1`` and 30 ``TIEHIx1``, all
``_ASAP7_75t_R``. The control clusters, with their distance from the middle of their unit's narrow registers
and from the nearest of them:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Unit
     - Place (um)
     - From the middle / the nearest register
     - Window density
   * - cregs
     - ``u_ring``, ``u_regs``
     - 93.2, 8.5
     - 17.9 / 2.1 um (kept out of the ``BATCH_COUNT`` bins)
     - 50%
   * - ctap
     - ``u_tap``
     - 100.3, 67.7
     - 3.6 / 0.6 um
     - 75%
   * - cmram
     - ``u_mbist.u_march_ram``
     - 95.9, 88.4
     - 13.1 / 5.6 um
     - 75%
   * - cmrf
     - ``u_mbist.u_march_rf``
     - 96.5, 39.8
     - 1.1 / 1.5 um
     - 60%
   * - cing
     - ingest
     - 69.8, 43.4
     - 3.8 / 8.1 um
     - 60%
   * - cext
     - extraction
     - 95.9, 51.6
     - 2.2 / 1.8 um
     - 60%
   * - cscore
     - score output
     - 107.2, 57.9
     - 11.1 / 8.0 um
     - 75%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - plan (``scripts/spare_plan.py``)
     - about 40 s
     - 30 clusters, 510 cells
   * - spares_place
     - 2 s
     - 5,612 fill and decap cells taken out of the 30 windows; 510 spares placed, none outside
       its window; 0 cells of 1.1 moved
   * - spares_tie
     - 0 s
     - 30 tie nets, 1,080 inputs tied; every supply pin connected
   * - spares_route
     - 31 s
     - 30 tie nets routed; 11 router markers after the route, 0 after two rounds of
       ``finish_route``; 0 antenna violations; 1,302 other nets' wires changed
   * - spares_final
     - 8 s
     - fill laid again; whole-layout router check: 6 markers, the six M5 macro pin-strip
       markers that 1.1 has too
   * - gds
     - 29 s
     -

The route did not close at first. Routed like any other net, each cluster's tie net of 36 or
52 pins left 1,000 to 1,800 violations after the router's rounds, while the spares placed but
not connected routed clean; further calls of ``detailed_route`` made it worse. Spreading each
cluster over its window (a target a cell), two free sites beside each spare, windows at 60%
density, the tie nets as ``-first_nets`` and ``finish_route`` brought it to 2 shorts, both on
M4 in the crowded ``u_regs`` region, where the router had moved ``_31097_`` onto
``eco1_net73`` and ``eco1_net89``; router seeds 1 to 5 did not remove them, and without the
cluster ``cregs`` the route closed. With the window of ``cregs`` at 50% density the route closed
with no marker, and it closed too with ``ctap``, ``cmram`` and ``cscore`` at 75%, which brought
them nearer their units (``ctap`` from 14.1 to 3.6 um). The router still moves neighbours:
1,302 nets besides the tie nets changed their wires, and the frozen check counts 1,469 nets
rerouted (ECO 1: 2,056). Holding the other nets as special nets (``signoff help closing``,
ECOs) was not tried.

Timing
------

By ``flow/spares_timing.tcl`` on each layout's own extraction (``make spares-timing``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS 1.1 / base
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +3.0 / +4.6
     - +39.3 / +39.6
     - +134.6 / +135.9
     - +14.2 / +14.8
   * - shift
     - +69.5 / +70.1
     - +39.3 / +39.6
     - +133.3 / +133.7
     - +11.6 / +12.8
   * - capture
     - +69.5 / +70.1
     - +39.3 / +39.6
     - +133.3 / +133.7
     - +11.6 / +12.8
   * - mbist
     - +3.0 / +4.6
     - +39.3 / +39.6
     - +134.6 / +135.9
     - +14.2 / +14.8

The worst setup paths (func, SS) are those of 1.1: the ``BATCH_COUNT`` increment from
``u_regs.batch_count[1]`` to bits 30, 29 and 31 at +4.6, +8.1 and +11.5 ps (1.1: +3.0, +6.4,
+9.9), then ``split_count[1]`` to ``split_count[30]`` at +17.2 ps and bank E6's compare into
``fail_q`` at +17.4 ps. Extraction's restart into ``sums[149]`` (1.1: +13.3) and ``mdl_valid``
into ``node0[2]`` (1.1: +14.9) are no longer among the five worst. No path is worse than in
1.1. The route check (``make spares-check-route``) passes in every mode at both corners (func
setup +4.6 ps SS, +145.4 ps FF; hold +39.6 and +14.8 ps; 0 router violations, 0 unrouted of
45,659 nets). The sign-off's slack check gives +8.8 ps setup and +11.9 ps hold, the figures of
1.1's sign-off.

Checks
------

.. code-block:: text

   signoff run signoff/levee_rnk_spares.toml --only frozen,rebuilt,equiv,structure,slack,electrical -j 4
   PASS  rebuilt      1 of 1 items passed
   PASS  structure    7 of 7 items passed
   FAIL  frozen       5 of 7 items passed
           fail clock_tree: 36 changes: spare_cext_sdfh_1 (added), ... and 31 more
           fail logic: 36 changes: spare_cext_sdfh_1 (added), ... and 31 more
   PASS  equiv        6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        90 of 90 items passed
   figures: cells_added 480, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1469
   SIGNOFF FAIL levee_rnk_spares (not signed off): 5 passed; failed: frozen   (first run)
   ...
   OPEN  frozen       5 of 7 items passed             (with the two tool: rows of that time)
   SIGNOFF PARTIAL levee_rnk_spares (not signed off): 5 passed; open: frozen

.. code-block:: text

   signoff run signoff/levee_rnk_spares.toml --only placement,macros,grid,routing,antenna,clocks,sdc,constrained,exceptions,crossings -j 4
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       32 of 32 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PARTIAL levee_rnk_spares (not signed off): 9 passed; not applicable: antenna

.. code-block:: text

   signoff run signoff/levee_rnk_spares.toml --only drc,lvs,power,ir,gatesim -j 4
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed      (74 of the die's 368 windows, as for 1.1)
   figures: power_mw 138.38 (1.1: 138.4), ir_drop 1.91% (13.4 mV, 1.1: 1.91%), drc_violations 0
   SIGNOFF PARTIAL levee_rnk_spares (not signed off): 5 passed

In this first configuration the frozen check kept ports, pins, pin order, outline and
placement unchanged and accepted the spare gates under ``logic``, but counted each spare flop as
an added clock-tree sink and an added register. Its clock tree lists every flop whatever drives
its clock pin, and its logic comparison takes a register whose inputs are tied low and whose
output nothing reads as a new end. Its notes say that spares need no entry, so the two items
were first listed in signoff/pending as ``tool:`` rows, which left the base SIGNOFF OPEN in
signoff-10.

The check's ``frozen.except`` takes names with a reason, so ``scripts/spare_goals.py`` now
writes the 36 spare flops' exact names under it in the generated include, beside the goals, and
the two pending rows are gone. The check still judges every other cell, and its ``listed`` item
fails on a name that matches no change. On the development build:

.. code-block:: text

   signoff run signoff/levee_rnk_spares.toml --only frozen,record -v
   PASS  frozen       8 of 8 items passed, 82 s
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 36 changes
           note: logic: frozen.except allows 36 changes
   figures: cells_added=480 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1469

The generator stops on a spare list without spare flops. The check counts 480 cells added: it
leaves out cells without a connected pin, as it leaves out fill, so the 30 TIEHI, whose output
is open, are not counted, and the generated goal is 480.

Own checks on the base:

- ``scripts/check_scan.tcl``: ``36 spare flops, in no chain, all inputs tied low``; chains 16,
  4,890 scan flops, 304 to 307 (0.98%), 0 hops over 50 um without a lockup. On a copy of the
  DEF with ``spare_cext_sdfh_1/SI`` moved onto the SI net of a chain flop
  (``make spares-check-scan-fail``) it fails: ``FAIL: spare flop spare_cext_sdfh_1: SI is on
  _00012_, not tied low``. The changed script passes on the 1.0 final layout (43 long hops
  listed as pending, as before) and on the 1.1 final layout.
- ``scripts/check_cells.tcl``: SLVT 0.0%, utilization 67.1% (limit 75%).
- ``scripts/check_clocks.tcl`` and ``scripts/check_bumps.tcl`` pass (15 bumps fed).
- ``scripts/check_route.tcl`` passes (``make spares-check-route``).
- ``scripts/check_lockup_paths.py`` proves the lockup false path on the base netlist.
- ``scripts/spare_list.py``: 510 spares, 510 free, 0 used. On the DEF copy with the moved SI it
  lists ``spare_cext_sdfh_1 ... used  SI on _00012_``; it exits 1 on a missing file, on a file
  that is no DEF and on the 1.1 DEF, which holds no spare.
- ``make spares-check-equiv`` against the 1.1 patched RTL (with the stage hints of the 1.1
  synthesis): ``[equiv] EQUIVALENT (exit 0)``, with ``scan_en`` and ``test_mode`` at 0; the
  65,004 cells without pins (fill, taps and the 30 TIEHI) are left out.
- ``make spares-tests`` (the 1.1 netlist tests on the base, by the ECO 1 machinery, 655 s):
  scan shift of 16 chains, 4,890 flops and 45 lockups, SCAN PASS; scan capture 48,900 bits, no
  mismatch, pin faults 1,184 of 2,720 and branch faults 1,472 of 1,472, as in 1.1; the full
  capture, the reset runs in four states, the TAP vectors with their failing copy, the
  memory-test grading and the views pass; ``check-views`` fails (below).

Failed or not checked
---------------------

- ``scripts/check_scan_wire.tcl`` stops on the base (``invalid command name "NULL"``, line 133):
  it follows a buffer on a scan net to its output net, and a spare buffer's output is open. So
  ``make spares-checks`` fails at its third script; the clock and bump checks were run by hand.
  The script is a 1.0 file and was not changed: a buffer whose output has no net should count
  as serving no scan.
- The frozen check fails on the 36 spare flops (above); the verdict can be at best SIGNOFF
  OPEN until signoff itself is mended.
- The router moved 1,302 other nets; only the tie nets were meant to change.
- ``cmram`` stands 5.6 um from the nearest register of its sequencer (13.1 um from their
  middle), ``cscore`` 8.0 um, and ``cregs`` 17.9 um from the middle of the ring and register
  flops (2.1 um from the nearest), because the worst-path bins and the density of the windows
  push them out of the crowded control logic.
- ``check-views`` (``scripts/check_views.py``, a 1.0 file, not changed) fails on the base's
  views with 4 failures: the 36 spare flops ``are not in exactly one chain`` and ``do not take
  SE from scan_en``, because it counts every SDFH flop as a chain flop; and the 30 TIEHI, which
  have no connected pin, are read on one side only (``the instances differ from the flow's
  netlist: 30 only on one side``, and the same for the netlist with supplies), although both
  view netlists hold them. It needs to learn the spares from the chain list, as
  ``scripts/check_scan.tcl`` did.
- Not run: the whole ``make spares-signoff``, the CI target ``spares-check`` as one target, and
  the sign-off groups other than those named here (lock, design, bench, coverage, mutants,
  size, rtl, corners, parasitics, levels, faults, record). No sign-off run has judged the
  base as a whole.
