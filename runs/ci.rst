CI run time
===========

CI runs ``.ci/run``, which installs what the checks use and then runs ``make check``. Since
release 1.1, CI builds the 1.0 layout as the start of the ECO and runs the ECO's checks. The
lock fixes the inputs of the 1.0 coverage, mutant, route-check and netlist test runs, so those
run only in ``make signoff``, as does every netlist test of the ECO.

We timed it on a fresh clone of commit ``7970600`` with no build folder and an empty ``HOME``.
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
patched design, which the sign-off runs and which we do not trim.
