CI run time
===========

CI runs ``.ci/run``, which installs what the checks use and then runs ``make check``.

Release 1.4, digests
--------------------

CI compares the derivative's 1.4 digests after the grade's frozen check and the 1.3 digests.
``.ci/run`` on a fresh clone of commit ``7c2d58f`` with an empty HOME and an empty build folder,
alone on the machine, passed in 23 min 46 s (02:44:06 to 03:07:52 UTC, exit 0), with
``release digests: 7 passed, 0 failed`` for 1.4, against 22 min 24 s before the 1.4 digests
(6ddccef).

Release 1.4, first step
-----------------------

CI now runs four make jobs side by side after the model's tests: the function checks of 1.2, the
layout chain, the grade and the derivative (``ci-d8``). The derivative's job proves its patch at
16 documents, runs its model at 8 and its function check, builds its flow to GDS and runs its
early run, route check and equivalence. The comparison of the 1.3 digests joins the grade's
frozen check at the end. ``.ci/run`` on a fresh clone of commit ``eb878fa`` with an empty HOME
and an empty build folder, beside a whole sign-off of the derivative (d8-signoff-1), passed in
26 min 34 s with 2.7 GB at most (17:05:44 to 17:32:18 UTC). The time is an upper bound, since
the sign-off took 8 jobs of the machine for all of it.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended (minutes from the start)
   * - derivative: patched sources
     - 0.1
   * - derivative: model, equivalence at 16 documents, function check (lock, design, bench)
     - 6.7
   * - derivative: flow to GDS
     - 9.2
   * - derivative: route check and equivalence of the final netlist
     - 11.8
   * - derivative: early run
     - 14.8
   * - grade: flow to GDS, early run
     - 12.3
   * - layout chain: 1.2 GDS, then its checks and the 1.2 digests
     - 21.3
   * - function checks of 1.2 (lock, design, bench, coverage, mutants)
     - 21.6
   * - grade's frozen check, 1.3 digests
     - 26.6

The function checks of 1.2 and the layout chain still set the length; the derivative's job
ended about 7 minutes before them. Its final DEF equals that of the development build.

It ran again alone on a fresh clone of commit ``6ddccef``, with the derivative's outline fixed
and its sign-off row recorded, and passed in 22 min 24 s (18:42:21 to 19:04:45 UTC), with the
same final DEF of the derivative.

Release 1.3
-----------

Since release 1.3, CI runs three make jobs side by side after the model's tests: the function
checks of the 1.2 patched design (lock, design, bench, coverage, mutants); the layout chain of
1.0, 1.1, the base and 1.2 with its checks as in 1.2, then the GDS of 1.0, 1.1 and the base and
the comparison of the 20 release digests; and the 1.5 GHz grade at full size to GDS with its
early run, route check and equivalence check. The grade's frozen check reads the 1.2 final
DEF, so it runs last, once both jobs are done. Nothing left CI for the grade.

``.ci/run`` ran on a fresh clone of commit ``0d472e3`` in ``/work/ci13``, with no build folder
and an empty ``HOME``, from 07:24:57 UTC. It passed (exit 0) in 18 min 35 s of wall time
(1,116 s), with 2.7 GB of peak resident memory. The whole ``make signoff`` of signoff-12 ran
beside it on the same 15 cores, so the figure is an upper bound. No ``overriding recipe``
warning appeared in its log. The times of the parts come from the files that each part wrote
last, in seconds from the start.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended at
     - What costs most
   * - ``model-test``, the patched copies of 1.1 and 1.2
     - about 3 s
     -
   * - ``eco2-check-function``, beside the layout jobs
     - 1,056 s
     - the mutant check
   * - ``check-layout``: the 1.0 flow to the functional ECO stage, ``check-floorplan``
     - 116 s
     -
   * - 1.1, the base and 1.2 to the 1.2 GDS
     - 292 s
     -
   * - ``spares-check-route``, ``spares-check-frozen``, ``spares-check-equiv``
     - 490 s
     - the route check in four modes
   * - ``eco2-verify-fail``, ``eco2-check-early``, ``eco2-check-route``, ``eco2-check-frozen``,
       ``eco2-check-equiv``
     - 705 s
     - the early run (about 2 min 40 s)
   * - GDS of 1.0, 1.1 and the base, ``check-digests``
     - 1,021 s
     - the SDC of each mode of 1.0 and 1.2 written in a timing session each (about 5 min)
   * - ``grade-flow``: the grade from synthesis to GDS
     - 286 s
     - placement to the placed database with spares (195 s)
   * - ``grade-check-route``, ``grade-check-equiv``, ``grade-check-early``
     - 582 s
     - the early run
   * - ``grade-check-frozen``, after the three jobs
     - 1,114 s
     - 58 s

The function checks set the length, as in 1.2; the grade's job ended 7 min 54 s before them and
the layout chain 35 s before them.

Release 1.2
-----------

Since release 1.2, CI builds 1.0, 1.1, the base and 1.2 through the incremental route, and runs
the function checks of the 1.2 patched design (lock, design, bench, coverage, mutants) beside
that layout chain, as a second make job. The lock fixes the inputs of 1.0 and 1.1, so their
function checks left CI. The layout chain ends with the comparison of the patched registers on
the unpatched base (which must fail), the early run and the route check of the 1.2 layout, and
the frozen and equivalence checks of the base and of 1.2.

``.ci/run`` ran on a fresh clone of commit ``29ea243`` with no build folder and an empty
``HOME``. It passed in 20 min 2 s of wall time (1,202 s). Two partial sign-off runs (the
recording runs of the base and of 1.2, at 4 jobs each) ran beside it on the same 15 cores, so
the figure is an upper bound. The times of the parts come from the files that each part wrote
last.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - What costs most
   * - ``model-test``, the patched copies of 1.1 and 1.2
     - about 20 s
     -
   * - ``eco2-check-function``, beside the layout chain
     - 19 min 51 s
     - the mutant check (1,195 s); the bench check, with its extra bench of three runs, ended at
       415 s and coverage at 791 s
   * - ``check-layout``: the 1.0 flow to the final layout, ``check-floorplan``
     - about 3 min 50 s
     -
   * - 1.1, the base and 1.2 to the 1.2 GDS
     - about 3 min
     - the GDS streams, about 30 s each
   * - ``spares-check-route``, ``spares-check-frozen``, ``spares-check-equiv``
     - about 3 min 15 s
     - the route check in four modes
   * - ``eco2-verify-fail``, ``eco2-check-early``, ``eco2-check-route``, ``eco2-check-frozen``,
       ``eco2-check-equiv``
     - 6 min 15 s
     - the early run (3 min 10 s), the route check (2 min)

The layout chain ended at 17 min; the function checks set the length.

It ran again on a fresh clone of commit ``807a39d``, which holds the base's frozen
exceptions and the macro models with random start contents behind a plusarg, with no build
folder and an empty ``HOME``. It passed in 19 min 5 s (1,145 s). The base's frozen check now
passes (8 of 8 items) where it was open on the spare flops. A partial sign-off run (gate
simulation and faults of 1.2, at 4 jobs) and the 1.2 netlist tests ran beside it, so this too
is an upper bound. The mutant check (1,140 s) set the length again, and the layout chain had
built the 1.2 GDS at 4 min 40 s.

An earlier try on commit ``e550619`` failed in 16 min 17 s: the spare plan named the 1.1 setup
report as a prerequisite with no rule, and the design check refused the 1.2 bench's 15 runs
(twelve are allowed). Both were fixed before the run above (run record ECO 2: memory-test write-enable escape, metal only, CI).

Release 1.1
-----------

In release 1.1, CI builds the 1.0 layout as the start of the ECO and runs the ECO's checks. The
lock fixes the inputs of the 1.0 coverage, mutant, route-check and netlist test runs, so those
run only in ``make signoff``, as does every netlist test of the ECO.

It was timed on a fresh clone of commit ``7970600`` with no build folder and an empty ``HOME``.
It passed in 30 min 8 s of wall time, with no process over 2.1 GB. The whole ``make signoff``
of signoff-7 ran beside it on the same 15 cores, so the figure is an upper bound. The times of
the parts come from the files that each part wrote last.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - What costs most
   * - ``model-test``, ``check-function`` (1.0 lock, design, bench)
     - 2 min 54 s
     - the bench, 2 min 49 s
   * - ``check-layout``: the 1.0 flow to the final netlist, ``check-floorplan``
     - 2 min 38 s
     - global route 29 s, clock tree 25 s
   * - ``check-equiv`` on the 1.0 final netlist
     - 18 s
     -
   * - ``check-early``, the early sign-off run on the placed 1.0 design
     - 3 min 54 s
     - ``constrained`` in four modes
   * - ``eco1-check-function`` (lock, design, bench, coverage, mutants of the patched design)
     - 14 min 2 s
     - the mutant check, which ended at 14 min 1 s; the bench check ended at 6 min 5 s
   * - the patched synthesis and the ECO stages to the final layout
     - 1 min 42 s
     - the incremental route with its repair on global routes, 24 s
   * - ``eco1-check-route``, the own checks of the routed ECO layout in four modes
     - 2 min 57 s
     - one timing session a mode and two corners
   * - ``eco1-check-frozen`` (frozen, rebuilt)
     - 1 min 30 s
     -
   * - ``eco1-check-equiv`` on the ECO final netlist against the patched RTL
     - 13 s
     -

The run is at the 30 minutes that CI aims at. The largest part is the mutant check of the
patched design, which the sign-off runs and which is not trimmed.

Release 1.5
-----------

``.ci/run`` on a fresh clone of 5847ab5 with an empty build folder and no ``HOME`` ran from
20:11 to 20:39 UTC: 27 min 48 s, exit 0. It ran beside the grade's sign-off (signoff-15, 8
jobs), so the figure is high. The ECO chain of 1.0 to 1.2 and the digest comparisons are no
longer in it; the three parts' flows to GDS with their early runs, route checks and equivalence,
the function checks of the 1.41 GHz configuration and the grade's drop-in check are.

``.ci/run`` on a fresh clone of 040f4a2 (the grade's scan-enable repair and the route check one
corner a session) with an empty build folder and an empty ``HOME`` ran from 22:28 to 22:55 UTC:
27 min 23 s, exit 0, with no other run on the machine. Its three final DEFs have the digests of
the layouts that signoff-14 (1.41 GHz part, p1410-3), signoff-17 (grade, grade-4) and signoff-16
(derivative, d8-3) read.

``.ci/run`` on a fresh clone of 57d40c5 (the grade's configuration as now locked) with an empty
build folder and an empty ``HOME`` ran from 06:55 to 07:21 UTC on 25 December: 25 min 44 s,
exit 0, with no other run on the machine. Its three final DEFs have the digests of the layouts
that signoff-20, 21 and 22 signed off.
