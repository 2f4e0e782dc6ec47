Runs
====

Each row is one run of the flow on the full Levee-RNK netlist (``DOCS`` = 16) against
``constraints/func.sdc`` at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
locked uncertainty. Until clock tree synthesis, clocks are ideal, so hold slack says
little. Slacks are at placement, with the global-route estimate in brackets, and on
extracted wires for a routed run. Area is that of all cells and macros, taps included. The RTL was still changing between the runs, so
the synthesized cell count is given for each.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 37,374
     - synthesis
     - -119 (estimate)
     -
     -
     -
     -
     - 20,047
     - Cell count at the first synthesis
   * - place-0
     - 37,374
     - detailed placement
     - -13.0 (-26.5)
     - -102.5 (-548.5)
     - +41.4
     - 0
     - not routed
     - 21,314
     - Channel reserve at placement
   * - place-1
     - 37,374
     - detailed placement
     - -1.1 (-12.3)
     - -2.1 (-122.8)
     - +41.4
     - 0
     - not routed
     - 21,335
     - Channel reserve at placement
   * - place-2
     - 36,270
     - detailed placement
     - +10.5 (+4.6)
     - 0 (0)
     - +22.0
     - 0
     - not routed
     - 21,259
     - Floorplan at the first placement

   * - route-0
     - 36,073
     - detailed route
     - not timed
     -
     -
     - 0
     - 1,431
     -
     - Routing and the final block
   * - route-1
     - 36,516
     - GDS
     - -449.5 (+2.2)
     - -870.9
     - -2.4 (+14.8)
     - 0
     - 0
     - 21,411
     - Routing and the final block
   * - ir-1
     - 35,723
     - GDS
     - +4.5
     - 0
     - +14.6
     - 0
     - 0
     - 21,403
     - Static IR drop
   * - route-2
     - 35,699
     - GDS, whole sign-off (signoff-1)
     - +2.9
     - 0
     - -0.4 (shift, SS)
     - 0
     - 0
     - 21,388
     - Sign-off runs
   * - route-3
     - 35,699
     - GDS with the ECO stages, whole sign-off (signoff-2)
     - +4.2 (flow), -4,752 (sign-off, scan_in)
     - 0
     - -130.8 (sign-off, lockup)
     - 0
     - 0
     - not kept
     - Sign-off runs
   * - route-4
     - 35,699
     - GDS with the ECO stages, failed checks again (signoff-3), whole sign-off (signoff-4, SIGNOFF PASS)
     - +6.3
     - 0
     - +11.9
     - 0
     - 0
     - 21,383
     - Sign-off runs
   * - signoff-5
     - 35,699
     - ``make signoff`` from a clean checkout of ``eb93e34``: the layout of route-4 byte for byte,
       own checks, whole sign-off (SIGNOFF PASS)
     - +6.3
     - 0
     - +11.9
     - 0
     - 0
     - 21,383
     - Sign-off runs
   * - signoff-6
     - 35,699
     - ``make signoff`` from a clean checkout of the release commit ``968ec06``: the same layout,
       own checks with scan capture, vector replay and views, whole sign-off (SIGNOFF PASS)
     - +6.3
     - 0
     - +11.9
     - 0
     - 0
     - 21,383
     - Sign-off runs

   * - eco1-1
     - 36,500
     - ECO with start stamps, new cells in the nearest free sites, incremental detailed route
     -
     -
     -
     -
     - 5,347
     -
     - ECO 1: batch latency register
   * - eco1-2
     - 36,500
     - as eco1-1, new cells spread into 5 um bins up to 55%
     - -1,222.9
     - -111,473.1
     - +9.0
     -
     - 0
     -
     - ECO 1: batch latency register
   * - eco1-3
     - 36,417
     - as eco1-2 with age counts in the RTL
     - -744.1
     - -73,803.5
     - +9.7
     -
     - 0
     -
     - ECO 1: batch latency register
   * - eco1-4
     - 36,417
     - as eco1-3, new cells by incremental global placement
     - -391.0
     - -32,951.0
     - +10.4
     -
     - 0
     -
     - ECO 1: batch latency register
   * - eco1-5
     - 36,417
     - as eco1-4 with repair on global routes, scan stitching, routed repair, fill, GDS
     - +3.2
     - 0
     - +11.2
     - 0
     - 0
     - 21,546
     - ECO 1: batch latency register
   * - signoff-7
     - 35,699 and 36,417
     - ``make signoff`` from a clean checkout of ``7970600``: the 1.0 layout as in signoff-6 and
       the ECO layout as in eco1-5, own checks of both, 1.0 sign-off (SIGNOFF PASS), stopped
       before the ECO sign-off for want of its record
     - +3.2
     - 0
     - +11.2
     - 0
     - 0
     - 21,546
     - Sign-off runs, run record ECO 1: batch latency register
   * - signoff-8
     - 35,699 and 36,417
     - ``make signoff`` from a clean checkout of ``7e0d27e``: both layouts and own checks as in
       signoff-7, 1.0 sign-off (SIGNOFF PASS); the machine was shut down during the ECO sign-off,
       which gave no verdict
     - +3.2
     - 0
     - +11.2
     - 0
     - 0
     - 21,546
     - Sign-off runs
   * - signoff-9
     - 35,699 and 36,417
     - ``make signoff`` from a clean checkout of ``abbb39d`` on a new machine: both layouts and own
       checks, SIGNOFF PASS on both configurations; release run on its build
     - +3.2
     - 0
     - +11.2
     - 0
     - 0
     - 21,546
     - Sign-off runs, run record ECO 1: batch latency register
   * - spares-1
     - 36,393 (1.1)
     - the base: 510 spare cells placed in free sites of the 1.1 layout with every 1.1 cell
       locked, tie nets routed, fill laid again, GDS; the tie nets' route also moved 1,302
       other nets
     - +4.6
     - 0
     - +12.4
     - 0
     - 0
     - 21,601
     - Release 1.2 base: spare cells
   * - eco2-1
     - 36,393 (1.1)
     - ECO 2 on an early base with the last-operation terms, write-pattern and version bits
       patched; 8 spares, 28 nets routed again; the equivalence check against the 1.2 RTL
       stayed undecided on the store sequencer's ``active``
     - +2.9
     - 0
     - +14.2
     - 0
     - 0
     -
     - ECO 2: memory-test write-enable escape, metal only
   * - eco2-2
     - 36,393 (1.1)
     - as eco2-1 with the store sequencer's end-of-test term; 9 spares, 31 nets routed again,
       11 masks changed, equivalent to the 1.2 RTL
     - +3.1
     - 0
     - +11.2
     - 0
     - 0
     - 21,601
     - ECO 2: memory-test write-enable escape, metal only
   * - signoff-10
     - 36,393 and 36,400
     - ``make signoff`` from a clean checkout of ``1a11f1f``: 1.0, 1.1, the base and 1.2 with own
       checks; base SIGNOFF OPEN (frozen, tool rows), 1.2 SIGNOFF FAIL on the fault builds alone;
       release run of 1.2 at ``00a5614`` on an equal layout: SIGNOFF PASS
     - +8.7
     - 0
     - +11.9
     - 0
     - 0
     - 21,601
     - Sign-off runs, run record ECO 2: memory-test write-enable escape, metal only
   * - signoff-11
     - 36,393 and 36,400
     - ``make signoff`` from a clean checkout of ``c32f664``: 1.0, 1.1, the base and 1.2 with own
       checks; base SIGNOFF PASS (spare flops under ``frozen.except``), 1.2 SIGNOFF PASS
     - +8.7
     - 0
     - +11.9
     - 0
     - 0
     - 21,601
     - Sign-off runs, run record Release 1.2 base: spare cells
   * - grade1
     - 37,180 (1.3)
     - the 1.5 GHz grade at 666.6 ps: flow without the scan order stage, 12 spare clusters;
       sign-off failed crossings (a synchronizer first stage into a lockup), power and ir
       stopped on the workload's name
     - +2.3
     - 0
     - +12.9
     - 0
     - 0
     - not read
     - Release 1.3: the 1.5 GHz grade, run record Sign-off runs
   * - grade2
     - 37,180 (1.3)
     - scan order stage, 17 spare clusters; sign-off 28 passed, power and ir stopped on the
       workload's name, no record row; own scan check: 88 hops over 50 um without a lockup
     - +0.7
     - 0
     - +14.6
     - 0
     - 0
     - not read
     - Release 1.3: the 1.5 GHz grade, run record Sign-off runs
   * - grade4
     - 37,180 (1.3)
     - lockup stage (88 lockups): every own check passes; sign-off with ``--record``: SIGNOFF
       PASS levee_rnk_1500; SLVT 9.7%
     - +7.5 at a flop (0 at lockup latches, time borrowed)
     - 0
     - +13.9
     - 0
     - 0
     - 21,523
     - Release 1.3: the 1.5 GHz grade, run record Sign-off runs
   * - signoff-12
     - 37,180 (1.3)
     - ``make signoff`` from a clean checkout of ``0d472e3``: the released chain with equal
       digests, the grade with every own script and netlist test; SIGNOFF PASS levee_rnk_1500
     - +7.5 at a flop (0 at lockup latches, time borrowed)
     - 0
     - +13.9
     - 0
     - 0
     - 21,523
     - Sign-off runs, run record Release 1.3: the 1.5 GHz grade
   * - d8-place-1
     - 23,371 (1.4, D = 8)
     - placed trial of the derivative: no path negative within 35 ps, register +6.5
     - +6.5
     - 0
     - not timed
     - 0
     - not routed
     - not read
     - Release 1.4: the derivative's floorplan and placed trial
   * - d8-1
     - 23,371 (1.4)
     - GDS on the d8-place-1 floorplan, spares without channel clusters: 2 M4 spacing
       violations at the abutted feature stacks; the spare plan failed with channels
     - +23.7
     - 0
     - +14.8
     - 0
     - 2
     - not read
     - Release 1.4: the derivative's first full pass
   * - d8-place-2
     - 23,371 (1.4)
     - placed trial with the O feature stores 2.16 um lower: register +24.1
     - +24.1
     - 0
     - not timed
     - 0
     - not routed
     - 14,126
     - Release 1.4: the derivative's floorplan and placed trial
   * - d8-2, d8-signoff-1, d8-signoff-2
     - 23,371 (1.4)
     - first full pass to GDS, 386 spares, 32 lockups; every own script passes; sign-off 29
       passed, record failed for want of a row; with ``--record``: SIGNOFF PASS levee_rnk_d8
     - +4.2 (sign-off +13.0)
     - 0
     - +8.0 (sign-off +6.2)
     - 1 track after repair
     - 0
     - 14,304
     - Release 1.4: the derivative's first full pass

The derivative's runs (d8-1 and the others) are at D = 8 against ``constraints/func_d8.sdc``. Their placed
slacks are those of the project's path report on estimated wires, and the routed ones the
flow's own at SS on the final extraction, hold at FF, with the sign-off's figures in brackets.

The grade runs' setup slacks are the flow's own at SS after the final stage (grade1, grade2)
and the project's path report on the final extraction (grade4), hold at FF. Their area is that
of the cell check (cells and macros).

The eco1 runs start from the 1.0 final layout. Their slacks are at SS on extracted wires after
the incremental detailed route and before any routed repair, those of eco1-5 and later by the
route check of the final ECO layout, hold at FF.

place-0 had no channel reserve. place-1 and place-2 run the current flow, place-2 on the
latest RTL with buffers on the two case-analysis ports. The limit for this stage is a worst
slack of -35 ps, 5% of the 709.2 ps period. route-0 was the first detailed route, before the
pin strips at the bank macros. route-1 runs the whole flow to the GDS. Its worst slacks are
those of two clock-domain crossings that the constraints do not bound yet, and the figures in
brackets leave them out. Its hold slack is at FF, the others at SS. ir-1 is the whole flow with the
power grid and bump array of the run record Static IR drop, its hold slack at FF as well. The scan chains, the clock
trees and the own checks of route-1 are in the run records Scan chains, Clock trees and
Own checks.

Stage times
-----------

Wall times of place-2 with 8 threads (those of route-1 are in the run record Routing and the final block):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 13
   * - floorplan, taps, power grid, pins, scan swap
     - 6
   * - placement
     - 22
   * - reports with global route
     - 3

Worst paths
-----------

The worst paths of ``clk`` in place-2 end at the 512 accumulator flops of extraction
(``u_core.u_extract.sums``). On global routes the worst runs from
``u_core.u_extract.restart`` to ``u_core.u_extract.sums[467]`` with 4.6 ps to spare: the
flop (62 ps), five buffers and inverters that spread ``restart`` over the accumulators
(108 ps), then 18 cells of the 32-bit carry logic and the select into the flop, 640 ps in
all against 645 ps required. The next is a bank read (``g_bank_e[1]``) into the leaf
registers of extraction, with 12.4 ps at placement.

The early sign-off run (``signoff run --early``) on the placed DEF of place-2 passed lock,
the tap rule, ``sdc``, ``constrained`` and ``exceptions`` in every mode (SIGNOFF PARTIAL).

Not checked
-----------

- At place-2 the whole sign-off had not run on a routed layout. It ran later on route-2 to
  route-4 and in signoff-5 (run record Sign-off runs).

Files
-----

``levee_rnk_place.png`` is the placement and ``levee_rnk_route.png`` the routed block of
the latest run, both written by ``make picture``. Reports of the current run are in ``build/levee_rnk/reports/``. The other
records of this folder: Scan capture simulation, Memory test fault grading, Test vectors and
Hand-off views, for the test and hand-off runs on the final netlist.
