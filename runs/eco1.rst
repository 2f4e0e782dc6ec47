ECO 1: batch latency register
=============================

Release 1.1 adds the read-only register ``BATCH_CYCLES`` at 0x06 and moves the version fields of
``ID`` and ``IDCODE`` (interface, Changes since release 1.0). The 1.0 RTL, testbench,
constraints and flow stay as they are, so that ``make`` rebuilds the 1.0 layout, and the change
is an all-layer ECO on that layout. ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` are applied
to a copy under ``build/eco1/src``, the copy is synthesized with the 1.0 synthesis script, and
the stages ``flow/eco1_*.tcl`` work on a copy of the 1.0 ``final.odb``, each writing its own
checkpoint. ``signoff/levee_rnk_eco1.toml`` signs the result off with the 1.0 limits.

The figures below are those of the signing runs signoff-7 (commit ``7970600``) and signoff-9
(commit ``abbb39d``, the same design with the ECO's record and run records), whose ECO stages wrote the same
DEF at every stage as the development build before them.

The patch
---------

``flow/eco1_cones.py`` gives every input pin of every register, clock gate, macro and output
port of both synthesized netlists a structural signature of its fan-in cone. Synthesis had
restructured 6,012 pins whose logic did not change, so each pin whose signature differs is
compared again by function, on eight rounds of 65,536 random patterns with a bias for each
leaf. A first version with 4,096 unbiased patterns missed every ``ring_rdata`` bit, because a
read of 0x06 with the ring reply enabled came up in fewer than one pattern in 8,000; the
biased rounds find them.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells of the 1.0 and the patched synthesis
     - 35,723 and 36,417
   * - new flops (128 age bits, 32 of ``BATCH_CYCLES``, 4 pointer bits, ``batch_first_q``)
     - 165
   * - changed registers (``ring_rdata[31:0]``, ``ring_error``, ``u_tap.dr_shift[29:28]``)
     - 35
   * - gates of the patched cones taken into the database
     - 786
   * - gates of the 1.0 cones of the changed registers, the most that can be swept
     - 170
   * - gates swept, left driving nothing (``eco1_import.rpt``)
     - 84

The first version of the RTL kept a start stamp per batch and a free-running cycle counter and
subtracted at the completion. On routed wires the path from the head pointer through the stamp
multiplexer, a 32-bit subtractor and the read multiplexer into ``ring_rdata`` missed setup by
1,223 ps before repair. The patch now keeps an age count per batch in flight, started at 1 and
counting every edge, so one multiplexer lies between the ages and the register or the read data.

Placement and routing
---------------------

Each try below ran the whole chain of ECO stages from the 1.0 final database and was judged
after the incremental detailed route (``runs/README.rst``).

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of the new cells
     - Router violations left
     - Setup at SS, routed, before repair
   * - eco1-1 (stamps)
     - nearest free sites, 1.0 cells locked
     - 5,347 (2,054 end-of-line keep-out, 1,570 shorts)
     - not extracted
   * - eco1-2 (stamps)
     - nearest bin of 5 um filled to at most 55%
     - 0
     - -1,222.9 ps
   * - eco1-3 (ages)
     - as eco1-2
     - 0
     - -744.1 ps
   * - eco1-4 (ages)
     - incremental global placement, 1.0 cells locked, flow density
     - 0
     - -391.0 ps
   * - eco1-5 (ages)
     - as eco1-4, with repair on global routes before detailed routing
     - 0
     - +3.0 ps

The logic around ``u_regs`` is about 60% full in 10 um bins, so packing 951 new cells into the
nearest free sites raised it past 80% and the router could not close. Spreading cell by cell
routed, but put connected cells far apart. The placer, with every 1.0 cell locked, keeps the
cones together and spreads them at the flow's density. In eco1-4 the routed repair undid each
of its rounds although they brought setup from -391 to -179 ps (the README of the tool wrappers in tools/), so eco1-5
repairs on global routes, as the 1.0 global-route stage does: -370.3 ps before and +2.2 ps
after, at SS.

Throughout, every 1.0 cell is dont_touch and locked while a repair runs, so no 1.0 cell is
sized, moved or removed by a repair. New flops take the nearest leaf of the ungated core-clock
tree, at most six to a leaf (29 leaves), and the scan enable of the nearest 1.0 scan flop.
1,782 nets were routed again by the incremental route, and the routed repair stages found setup
and hold met and changed nothing.

Scan
----

``flow/eco1_scan.tcl`` puts each new flop between two flops of one chain on its own tree where it
adds the least wire, then balances the chains by moving boundary flops between neighbouring
strips. Hops that the 1.0 timed placement had stretched past the 50 um lockup distance get
lockups too, so that every hop of the ECO layout keeps the rule.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 1.0 flops
     - 296
     - 296
     - 296
     - 296
     - 296
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
     - 295
   * - new flops
     - 0
     - 0
     - 0
     - 0
     - 3
     - 60
     - 51
     - 3
     - 21
     - 13
     - 7
     - 6
     - 1
     - 0
     - 0
     - 0
   * - moved in or out
     - +8
     - +10
     - +11
     - +11
     - +8
     - -48
     - -39
     - +9
     - -9
     - -1
     - +2
     - +3
     - +8
     - +9
     - +9
     - +9
   * - 1.1 flops
     - 304
     - 306
     - 307
     - 307
     - 307
     - 307
     - 307
     - 307
     - 307
     - 307
     - 304
     - 304
     - 304
     - 304
     - 304
     - 304

.. code-block:: text

   chain lengths 304 to 307 flops (0.98% apart)
   moved flops 418 over 14 boundaries
   lockup latches added 35
   before flop to flop 19598 um, longest hop 113.6 um, 43 hops over 50.0 um without a lockup
   after  flop to flop 19965 um, longest hop 113.6 um, 0 hops over 50.0 um without a lockup

The scan check now holds every hop to the lockup rule. On the ECO layout it passes on all 4,829
unlatched hops; ``make eco1-check-scan-fail`` moves one new flop 80 um north in a copy of the
DEF, and the check fails on it (``FAIL: chain 5 position 35: hop of 83.1 um ... without a
lockup``). On the 1.0 final layout the rule finds 43 long hops without a lockup, because the 1.0
stitch measured hops on its first placement; signoff/pending lists them for the 1.0 checks
(``scan-hops-1.0``). The longest hop of both layouts, 113.6 um in chain 7, has a lockup in 1.1.

Sign-off
--------

The ECO configuration passes every check on the ECO layout of signoff-9. Its frozen check
compares the final DEF with the 1.0 final DEF that the same run rebuilt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 200 changes
   pass  ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   pass  listed: 0 frozen.except names that match no change

The 84 placement changes are the swept gates, and the 200 clock-tree changes the 165 new flops
and 35 lockups. The frozen check counts no fill cell, so no filler needed an exception although
the fill was removed and laid again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells added
     - at most 1,388
     - 1,320
   * - cells removed
     - at most 170
     - 84
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     -
     - 2,056

Timing by the project's route check, in ps, of the 1.0 layout and the ECO layout in signoff-7:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func and mbist, 1.0 / 1.1
     - +6.3 / +3.2
     - +39.1 / +39.3
     - +144.9 / +144.9
     - +14.5 / +14.2
   * - shift and capture, 1.0 / 1.1
     - +112.9 / +114.3
     - +34.5 / +39.3
     - +155.4 / +156.2
     - +11.9 / +11.2

The worst setup path of 1.1 (``scripts/report_paths.tcl``, func at SS) is a 1.0 path, the
increment of ``BATCH_COUNT`` from ``u_regs.batch_count[1]`` to ``batch_count[30]``, at +3.2 ps: the
flops of ``BATCH_COUNT`` now also drive the patched read multiplexer, and as 1.0 cells they may
not be sized. The worst path through the new logic is the ring address into ``ring_rdata`` under
its one-cycle bound, at +72.5 ps. The ages, ``BATCH_CYCLES`` and the pointers are not among the
2,804 worst endpoints. In hold no new endpoint is among the 129 worst.

Tests
-----

The patched testbench checks ``BATCH_CYCLES`` against its own count of every batch, from the
handshakes at the pins, within the 12 runs of the 1.0 bench. In the workload run all three
batches read 15,777 cycles, equal to the testbench's count and to the batch figure of 1.0. Each
read must match a value that the register held while the access was open; 119 of the 122 reads
of the runs saw no batch complete in that window and were exact. The slow run reads it one core
cycle after the last score beat (new figure) and in the same cycle (old figure). A memory test
started with batches in flight leaves the figure, and the next batch counts from its own first
beat; a last score beat at core edges 2 to 4 of the test start is counted, and at 5 it cannot
move. Each reset alone in mid-traffic, with a read in the first cycle the interface allows, and
ring writes to the register are checked, as are the new ``ID`` and ``IDCODE``. An assertion holds
the batches in flight to four; the runs reached three.

On the patched design the sign-off's bench, coverage and mutant checks pass: 99.6% of lines and
97.6% of branches, 30 of 30 mutants over all modules and 19 of 20 in control logic. The
survivor is ``ring_seen`` in the 1.0 ring handshake, argued in the run record Sign-off runs; the sign-off drew
no mutant in the new logic. 20 mutants of the new logic made by hand, on the first version of the
patch with start stamps, were caught but for four: a redundant guard on the stamp push, a reset
of the cycle counter that cancels in the difference, and two stuck bits at 2^20 that no run of the
time budget reaches. They were not made again on the age counts, whose top bits are as far out of
reach.

The netlist tests of the ECO layout (``make eco1-tests``) in signoff-7, which signoff-9 ran again
with the same results:

.. list-table::
   :header-rows: 1

   * - Test
     - 1.1
     - 1.0 (signoff-7)
   * - scan shift, every chain
     - 16 chains, 4,890 flops, 45 lockups, SCAN PASS
     - 16 chains, 4,725 flops, 10 lockups, SCAN PASS
   * - scan capture against the RTL
     - 48,900 bits, no mismatch
     - 47,250 bits, no mismatch
   * - capture grading, macro pin faults
     - 1,184 of 2,720; branch faults 1,472 of 1,472
     - 1,192 of 2,720; branch faults 1,464 of 1,464
   * - reset runs in four states
     - 3 passed
     - 3 passed
   * - TAP vectors, IDCODE 0x24C5_2001
     - 4,894 tck cycles; replay at the core clock and at ratio 1 pass, the flipped copy fails
     - the same with 0x14C5_2001
   * - memory-test grading, sample of 136
     - 133 detected, 3 not (two bank ``wen_in`` and one store ``we_in`` stuck at 1)
     - 133 detected, the same 3 not
   * - hand-off views and their check
     - PASS
     - PASS

Capture detects 8 fewer macro pin faults than on 1.0: the ECO's hold repair put a buffer
between the bypass tap and the pin on ``wmask_in`` bit 23 of bank E0, 59 of E4, 61 of E5 and 33
of O7, so those pins' nets feed the macro alone, as with the other undetected pins of 1.0. Their
branch faults (8 more than on 1.0) are detected. The default sample of the memory-test grading
held none of the 8 pin faults, so they were graded on their own on the netlist of signoff-7
(``make mbist-grade`` with ``MBIST_GRADE_FAULTS=206,207,918,919,1082,1083,2626,2627`` and the
ECO's capture run): all 8 are detected, 4 of them only through an unknown fail bit, as for 534 of
the 1.0 detections (run record Memory test fault grading).

Failed or not checked
---------------------

- The first ``make signoff`` with the ECO (signoff-7) was stopped before the ECO's sign-off,
  because ``runs/signoff.csv`` had no row for it and the record check fails on that. The record
  was written by a run of its own and committed, and signoff-8 ran the whole of ``make signoff``
  again, but the machine it ran on was shut down before its ECO sign-off ended, and its log went
  with it; signoff-9 ran the whole again on a new machine.
- The ECO costs setup margin: +12.5 ps in the 1.0 sign-off against +8.8 ps in the ECO's, and
  +6.3 against +3.2 ps by the route check. The worst path is the 1.0 ``BATCH_COUNT`` increment,
  whose flops now also drive the patched read multiplexer; the repair may buffer them but not
  size them.
- The bench never had more than three batches in flight, so the fourth age count holds a batch
  only in the assertion's bound, not in a run.
- The mutants made by hand on the first version of the patch were not made again on the age
  counts. The sign-off's mutant check drew none in the new logic.
- The whole-layout router check of the final stage lists six markers where the M5 pin-access
  blockages inside six macros meet the supply straps; the 1.0 layout has the same six, and the
  blockages do not reach the GDS.
- The 1.0 layout keeps its 43 hops over the lockup distance (signoff/pending,
  ``scan-hops-1.0``).
- No chip design has read the 1.1 views, as for 1.0.
