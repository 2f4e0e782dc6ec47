CI run time
===========

CI runs ``.ci/run``, which installs what the checks use and then runs ``make check``. We timed it
on a fresh clone of commit ``968ec06`` with no build folder and an empty ``HOME``. It passed in
25 min 57 s of wall time, with no process over 2.0 GB. The whole ``make signoff`` of signoff-6
ran beside it on the same 15 cores, so the figure is an upper bound. An earlier timing of the
same targets without the test runs on the final netlist (``check-test``), alone on the machine,
took 21 min 22 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - What costs most
   * - ``model-test``, ``check-function`` (lock, design, bench, coverage, mutants)
     - 8 min 3 s
     - the mutant check, 4 min 26 s of its 7 min 41 s
   * - the flow to the final netlist, ``check-floorplan``
     - 4 min 1 s
     - clock tree 45 s, global route 37 s
   * - the own checks of the routed design, ``check-route`` in four modes
     - 4 min 15 s
     - one timing session a mode and two corners
   * - ``check-equiv``
     - 24 s
     -
   * - ``check-test``: GDS, scan capture, vector replay, views and their check
     - 3 min 49 s
     - the scan capture with its fault grading, 1 min 34 s
   * - ``check-early``, the early sign-off run on the placed design
     - 5 min 25 s
     - ``constrained`` in four modes, which ends the run

The run is under the 30 minutes that CI aims at, so no part was shortened. The slowest part is
the mutant check, which the sign-off runs and which we do not trim.
