Static IR drop
==============

The block draws 138 mW at TT on the sustained-scoring workload, 125 mW of it in the macros.
The 16 bank macros take 5.9 mW each (95 mW in all) in one strip from y = 19.4 to 53.0 um, so
the bank tier is the load that the grid has to serve. The limit is 2.4% (16.8 mV) on each rail.

A grid is judged by the sign-off's own drop analysis. It reads the routed DEF, the
per-instance power of the workload and the feed points of ``signoff/levee_rnk.toml``, and feeds
a 1.6 um square on M9 at each point. Resistances are the kit's, whatever the flow sets:
M7, M8 and M9 are all 0.40 ohm a square, V7 8.2 ohm and V8 6.3 ohm a cut.

.. code-block:: text

   signoff run signoff/levee_rnk.toml --only power,ir --out DIR

For trial grids the same analysis ran in OpenROAD on the placement of route-1, with the
per-instance power of the sign-off run and the grid redrawn by ``pdngen``. On the grid of
route-1 it gave exactly the sign-off's figure (85.5 mV, 12.22%), so the trials below are
comparable with each other and with the sign-off.

Cause
-----

Route-1 dropped 85.5 mV on VDD (12.2%) and 68.5 mV on VSS (9.8%), with a mean of 34 mV over all
pins. The resistance of one layer group at a time was set to almost nothing, and the worst
VDD drop was read again:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - Worst VDD drop (mV)
   * - none (route-1)
     - 85.5
   * - M8
     - 19.3
   * - M9
     - 38.5
   * - M7 and V6
     - 43.8
   * - M4 and V4 (macro joins)
     - 76.5
   * - V7 and V8
     - 82.4

Most of the drop was lateral in the top mesh. A 1.6 um strap at 0.40 ohm a square is 0.25 ohm
for each um, and the straps stood 25 um apart, so each bump reached the bank tier through a few
thin straps. The flow's ``set_layer_rc`` on M8 and M9 only serves its own analysis and does not
change this. The bump array from (25, 25) made it worse, because it left the east bank
macros 43 um beyond the last bump column and no bump row over the bank tier.

Changes
-------

- M8 and M9 carry only the supplies, so they are now almost solid: 0.48 um straps with 0.08 um
  between them, VDD and VSS alternating at 1.12 um (86% metal). A strap stays under 0.5 um,
  because from 0.5 um on the technology LEF wants 0.5 to 1.0 um between wide straps.
- The block sits under the bump array with its first bump at (12.32, 36.24). That gives five
  columns 12.3 um inside the west and east edges and three rows, the first one over the middle of
  the bank tier: 15 bumps (8 VDD, 7 VSS) whose pads lie wholly on the block, against 12 before.
- M7 straps stand at 5.4 um instead of 10.8, and M6 straps at 2.7 um instead of 5.4.
- Each bump feeds every M9 strap of its net under its 16 um pad, at four points 4 um apart
  (412 VDD and 364 VSS points). ``scripts/check_bumps.tcl`` writes the table from the grid as
  built (``CHECK_BUMPS_LIST=FILE``), and its check now also needs every point under a bump of
  its own net and every bump to have points.

Each step on the route-1 placement, worst drop in mV:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - route-1
     - 85.5
     - 68.5
   * - M8 and M9 as 2.0 um straps at 6 um, old bumps
     - 25.8
     -
   * - same, bumps from (12.32, 36.24)
     - 19.7
     - 18.5
   * - same, M7 at 5.4 um
     - 15.8
     -
   * - M8 and M9 as 0.48 um straps at 1.04 um, M7 at 5.4 um
     - 13.2
     - 14.9
   * - 0.48 um straps at 1.12 um, M6 at 2.7 um, M7 at 5.4 um
     - 11.2
     - 12.6
   * - same, four points a strap instead of eight
     - 11.4
     - 12.8

M5 at 2.7 um in place of M6 gave the same gain (12.4 against 12.5 mV without the denser M7).
M5 stays at 5.4 um, because it is the layer that reaches the macro pins. Swapping which net
takes the first bump changed the worse rail by 0.2 mV.

Result
------

The sign-off's power and drop checks on the routed DEF of ir-1 both pass:

.. code-block:: text

   PASS  power        5 of 5 items passed, 558 s
   PASS  ir           2 of 2 items passed, 911 s
   figures: power_mw=138.25

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - ir-1
   * - Power on the workload (TT)
     - 138.0 mW
     - 138.2 mW
   * - Worst drop, VDD
     - 85.5 mV (12.2%)
     - 12.2 mV (1.75%)
   * - Worst drop, VSS
     - 68.5 mV (9.8%)
     - 13.4 mV (1.91%)
   * - Mean drop, VDD and VSS
     - 34.5 and 33.2 mV
     - 4.0 and 4.6 mV
   * - Feed points, VDD and VSS
     - 36 and 32
     - 412 and 364

That leaves 3.4 mV to the limit on the worse rail. The worst VDD pins are still the bank
macros (``g_bank_o[3]`` at 12.2 mV), and the worst standard cell drops 11.6 mV. The ir check
took 15 minutes on a loaded machine, against about 2 for route-1.

The routed run with the new grid kept the signal routing and the timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (current RTL)
     - New grid
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS (ps)
     - +0.9
     - +4.5
   * - Hold WNS at FF (ps)
     - +14.7
     - +14.6
   * - M6 and M7 use at global route
     - 18.1% and 13.2%
     - 18.8% and 13.5%

Not checked
-----------

- The kit's DRC deck and LVS have not run on the new grid. The 0.08 um gap between M8 and M9
  straps meets the technology LEF below 0.5 um of width. The deck's spacing rules for long M8
  and M9 edges are among those that stock blocks break and the sign-off does not judge.
- The figures rest on the macros' typical-only Liberty and the specification's per-macro power.
- Current density is not judged (ASAP7's LEF states no limit).
