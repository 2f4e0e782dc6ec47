Routing and the final block
===========================

The flow takes the block from the clock tree to a routed, filled and streamed layout in four
stages: ``flow/global_route.tcl`` (global route, repair on its parasitics, incremental
reroute), ``flow/route.tcl`` (detailed route on M2 to M7 with the cell pins on M1, antenna
check, repair on extracted wires), ``flow/final.tcl`` (fill, final views, timing on extracted
wires) and ``flow/gds.py`` (GDS stream by KLayout). ``make gds`` rebuilds everything from the
committed files.

.. image:: levee_rnk_route.png
   :width: 100%

Pin access at the bank macros
-----------------------------

The first detailed route ended with 1,431 violations after six rounds in which the count had
stopped falling. Almost all were on M4 at the pin edges of four bank macros (``g_bank_e[6]``,
``g_bank_o[1]``, ``g_bank_o[2]`` and ``g_bank_o[7]``): 658 spacing, 426 end-of-line, 148 short
and 134 corner spacing markers, with the rest on V4, V5 and M5.

The macro pins are 24 nm squares on M4 at the macro edge, with the macro's own VDD and VSS
stripes starting 48 nm inside. At these four macros the router reached the pins with vias from
M5 dropped straight onto them, and the M4 enclosure of each via reached the supply stripe ends. The other
twelve bank macros were entered on M4 from the channel and were clean. ``flow/global_route.tcl``
now puts an M5 routing blockage over a 0.1 um strip inside each macro along its pin edge, so
every pin is entered on M4 from the channel. The strip lies inside the macro, so the channels
lose no track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the strips
     - With the strips
   * - Router violations
     - 1,431
     - 0
   * - Detailed route (s)
     - 34
     - 10
   * - Wire length (um)
     - 432,255
     - 431,931

Timing on extracted wires
-------------------------

The first routed timing reports showed 589 hold misses at the macro inputs, down to -20 ps at
FF, that no repair stage had seen. The extraction had not reached the timer, and the reports
timed the wires as empty. ``flow/route.tcl`` and ``flow/final.tcl`` now write the SPEF and read
it back at each corner, and read the SDC only after that, as the sign-off does, so that the
port budgets count from the same register as there. The estimates on placement and global
routes follow the extraction rules (see the README of the tool wrappers in ``tools/``), and on global routes they put the
core clock within 1 ps of the extracted latency.

Results
-------

On the current netlist, at the end of ``make gds``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0 (7,030 tracks over at the first pass, gone after rerouting), usage 15.1%
   * - Router violations
     - 0
   * - Antenna violations
     - 0 (the kit's LEF has no antenna rules)
   * - Routed signal wire
     - 418,164 um, 434,846 vias
   * - Utilization (cells, taps and macros over the core)
     - 66.2%
   * - Logic cells
     - 41,883, of them 37.4% LVT and no SLVT
   * - Hold buffers
     - 2,193
   * - Fill cells
     - 60,272
   * - Scan wire
     - 5.8% of the routed signal wire

Timing on the flow's extraction, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Setup without the two ack crossings
     - Hold
     - Hold without the two ack crossings
   * - SS
     - -449.5
     - +2.2 (``mdl_valid`` input)
     - +7.7
     - +7.7
   * - FF
     - -372.6
     - +137.5
     - -2.4
     - +14.8

The two ack crossings (``u_mbist.ack_q`` to ``u_tap.u_sync_ack.sync_q1`` and ``u_regs.ack_q``
to ``u_ring.u_sync_ack.sync_q1``) entered the RTL after the constraints were written. They have
no ``set_max_delay`` and no ``set_false_path -hold``, so they are timed as synchronous between
``clk`` and ``tck`` or ``rr_clk``. Their bounds belong in ``constraints/crossings.tcl``.

Sign-off subsets
----------------

``signoff run signoff/levee_rnk.toml --only slack,electrical`` on the routed DEF, with its own
extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ns)
     - Hold SS / TT / FF (ns)
   * - func
     - -0.451 / -0.401 / -0.373
     - -0.093 / -0.076 / -0.068
   * - mbist
     - -0.451 / -0.401 / -0.373
     - -0.093 / -0.076 / -0.068
   * - shift
     - +0.086 / +0.124 / +0.143
     - +0.012 / +0.011 / +0.010
   * - capture
     - +0.086 / +0.124 / +0.143
     - +0.012 / +0.011 / +0.010

``electrical`` passed in every mode and corner (worst slew 0.255 ns against 0.32, worst load
15.2 fF against 23.0, a buffer at every port). In ``func`` and ``mbist`` eight endpoints miss
setup and three or four miss hold, all of them crossings without a bound:

- setup: the two ack crossings above (-451 and -417 ps at SS) and the six scan lockup crossings
  of the run record Scan chains (-336 to -40 ps);
- hold: the three lockup crossings from the ring tree into the core tree (-93 to -88 ps at SS),
  and at FF also the ack crossing into the test port (-2 ps).

The flow reads the lockup bounds from ``flow/scan_lockup.sdc``, and the sign-off does not yet.
Those bounds are now in ``constraints/crossings.tcl``, which both read.
Every other path meets, the tightest by 4.5 ps in setup (``mdl_valid`` at SS) and by 14.8 ps in
hold (at FF). Figures that rest on the macros' typical-only views are estimates. The run took
11 minutes with 4 cores.

Stage times
-----------

Wall times of ``make gds`` from a clean build folder with 8 threads, on a machine that other
jobs shared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 12
   * - floorplan, taps, power grid, pins, scan swap
     - 6
   * - first placement and scan stitching
     - 3
   * - placement
     - 20
   * - clock trees and repair
     - 60
   * - shift-mode hold repair
     - 13
   * - global route and repair
     - 77
   * - detailed route and repair
     - 39
   * - fill and final views
     - 14
   * - GDS stream
     - 40

The flow through detailed routing takes about four minutes.

Not checked
-----------

- The whole sign-off (``drc``, ``lvs``, ``routing``, ``crossings``, ``clocks``, ``gatesim``) has
  not run on this layout.
- The GDS holds the kit's cell layouts. The memory macros have no layout in the kit and are
  empty cells in it.
