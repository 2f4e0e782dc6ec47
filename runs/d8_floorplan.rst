Release 1.4: the derivative's floorplan and placed trial
========================================================

The eight-document derivative (``levee_rnk_d8``) keeps the 1.0 tiers in a narrower core:
four 256x64 feature stores in two stacks and four 256x128 leaf-value stores across the north
edge, four face-to-face pairs of bank macros below them, and the south band under the frozen
pin order. ``flow/d8_floorplan.tcl`` draws it from the measured netlist, and ``make d8-place``
builds the front (synthesis to the placement report) in ``build/d8/front`` with the released
stages, ``LEVEE_PART=d8``, the derivative's mode constraints and 4 threads.

Runs named here:

- d8-fp-0 and d8-fp-1: floorplan trials on a provisional D = 8 netlist, made before the RTL
  patch existed, outside the repository. d8-fp-1 was also placed.
- d8-place-1: ``make d8-place`` on the patched sources of ``make d8-src`` (commit e4763ea's
  flow, bump columns of a3565a0). Every figure below comes from d8-place-1 unless a row names
  another run.

Measured netlist
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - d8-place-1
   * - Cells after synthesis at 709.2 ps, macros included
     - about 25,000
     - 23,371 (23,355 standard cells and 16 macros)
   * - Registers
     -
     - 3,424
   * - Standard-cell area
     - about 3,200 um2
     - 2,747.6 um2 by Liberty, 2,964.4 um2 in LEF sizes
   * - Macro area
     - 10,674 um2
     - 10,674.0 um2

The cells come in 7% under the plan's estimate, which is more than the 3% that the plan gives
the store-tier middle.

Outline
-------

The core keeps the 1.0 height, 146.88 um (34 steps of 4.32 um), and takes its width from the
measured area at 63% starting utilization: 13,638.4 um2 / 0.63 / 146.88 = 147.420 um. The store
tier needs 6 x 16.72 um of macro, the feature channel and two leaf-value channels, 133.96 um,
and then leaves 13.46 um for its middle, under the 14 um floor.

In d8-fp-0 the script took the 63% width as it stood and stopped:

.. code-block:: text

   store tier middle 13.35 um (at least 14.00), bank tier middle 40.04 um
   Error: d8_floorplan.tcl, 366 floorplan: the derivative's tiers miss a floor: store tier middle

Since d8-fp-1 the core widens to the floor when the 63% width falls short, provided that the
start utilization stays within the floorplan check's tolerance (0.5 points). Otherwise the fit
fails on the start utilization. The cost is 0.59 um of width and 0.3 points of utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 152.334
     - 151.200
     - 23,033
   * - Core
     - 148.014
     - 146.880
     - 21,740

Start utilization is 62.7% (cells and macros over the core) and 65% after placement with taps
and repair buffers. The floorplan check (``scripts/check_floorplan.tcl`` with ``LEVEE_PART=d8``)
passes: ``core 148.014 x 146.880 um, start utilization 62.7%, 16 macros, 16 chains``.

This is an open point for the outline freeze. Either the derivative starts at 62.7%, or the
plan accepts a store-tier middle of 13.5 um, which still holds the TAP (176 registers, 14.7%
density in d8-place-1).

Fit report
----------

``build/d8/front/reports/floorplan_fit.rpt``, printed by the floorplan stage:

.. code-block:: text

   core width 147.420 um at 63.0 % utilization, 147.962 um with the store tier middle at its floor
   feature channel 11.50 um (cells 5.74, routes 11.46, 552 pins, 296 inputs)
   leaf channel 11.07 um (cells 5.54, routes 11.04, 532 pins, 276 inputs)
   bank channel 10.10 um (cells 10.07, routes 8.63, 416 pins, 288 inputs)
   channel reserve: feature 70%, leaf 70%, bank 60% placement density
   feature channel fill with the hold buffer budget and a spare cluster 23.1 % (at most 70 %)
   leaf channel fill with the hold buffer budget and a spare cluster 22.9 % (at most 70 %)
   bank channel fill with the hold buffer budget and a spare cluster 60.1 % (at most 70 %)
   store tier middle 14.05 um (at least 14.00), bank tier middle 40.74 um
   tier gap 12.00 um (at least 8.64)
   south band 17.28 um (at least 10.00), 2558 um2
   south band contents 673 um2 in 4607 cells (ingest, loaders, ring stop, score output), density 26.3 % (at most 70 %)
   spares 351 cells, about 45 um2: 7 channel clusters of 0.61 um2, the rest in full clusters
   south pins 394 at 0.371 um (7.7 tracks of 0.048 um)
   north pins 39 at 0.309 um (6.4 tracks of 0.048 um)
   west pins 36 at 0.424 um (8.8 tracks of 0.048 um)
   east pins 34 at 0.449 um (9.4 tracks of 0.048 um)

The channels follow the 1.0 method. The feature channel takes the pins of both stacks, 4 x 138,
and is set by the routes, as are the leaf-value channels. The bank channels are set by the
cells. The south band's contents are the registers of ingest, both loaders, score output and
the ring stop with their input cones back to the next register, macro or port. The 1.2 spare
plan (1.5% of the logic cells at most) puts a small cluster in each of the 7 pin channels, and
the channel fill above includes it.

The row registers, compare enables and memory-test engines need not sit at the pins. The
flow does not steer them: they are left to the placer and measured after placement.

Placed trial
------------

All slacks are at SS with scan flops, clock gates, OCV and uncertainty, on wires estimated from
placement and ideal clocks (``make d8-place-paths``, ``scripts/report_paths.tcl`` with
``PATHS_SPEF=estimate``). The limit is 35 ps, 5% of the period. The func and mbist lists are
the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints under 35 ps
     - Port
     - Macro
     - Crossing
     - Register
     - Worst of each class (ps)
   * - d8-fp-1, provisional netlist
     - 10
     - 2
     - 1
     - 0
     - 7
     - port +17.4, macro +24.0, register +28.0, crossing +130.2
   * - d8-place-1
     - 15
     - 2
     - 8
     - 0
     - 5
     - register +6.5, port +19.9, macro +25.2, crossing +131.3

The paths of d8-place-1 within 35 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - register
     - +6.5
     - ``u_leaf_loader.write_lane`` to the comparator of ``u_lv_o1`` (``compare_q``)
   * - register
     - +7.1
     - ``u_mbist.running`` to ``u_mbist.bist_sel[6]``
   * - register
     - +16.4, +28.5, +30.7
     - comparator expect to fail flag of banks O3 and E0 and of ``u_lv_o1``
   * - port
     - +19.9
     - ``score_valid``
   * - macro
     - +25.2 to +31.4
     - bank reads to extraction's ``leaf_e`` and ``leaf_o`` (8 endpoints)

No path is negative, so the placed trial meets the plan's bar, and nothing was changed for
timing. The worst path crosses the die: the leaf loader sits between the bank-tier middle and
the tier gap, and the comparator of ``u_lv_o1`` beside the north-east store. The released
report gives +11.9 ps at placement and +3.2 ps on global routes.

A feature-store read (``make d8-place-tiers``, ``reports/place_store_read.rpt``):

.. code-block:: text

   0.0    0.0 ^ u_core.u_fs_e0.g_narrow.u_macro/clk (fakeram_256x64)
   239.8  239.8 v u_core.u_fs_e0.g_narrow.u_macro/rd_out[32] (fakeram_256x64)

With ``constraints/func.sdc`` alone, the same arc reads 228.9 ps. The worst read of each
store goes to its memory-test comparator, at +79.5 to +132.7 ps.

Tiers after placement
---------------------

From ``reports/place_tiers.rpt``. The density counts every standard cell by its centre, taps
included.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Cells (um2)
     - Density
   * - South band
     - 148.0 x 17.3
     - 750
     - 29.3%
   * - Bank-tier middle
     - 40.7 x 33.6
     - 779
     - 56.9%
   * - Tier gap
     - 148.0 x 12.0
     - 663
     - 37.3%
   * - Store-tier middle
     - 14.1 x 84.0
     - 174
     - 14.7%

The ring stop and the registers sit wholly in the south band. Of ingest and score output, 37%
and 42% of the registers sit there and the rest in the bank-tier middle and the tier gap. The
placer also put 37% of the compare registers (the row registers) in the band, below the bank
channels, and 50% of extraction's registers in the bank-tier middle. The TAP has 93% of its
registers in the store-tier middle.

Channel fill after placement (``reports/place_channels.rpt``): the bank channels hold 40.4 to
41.0% and 79.8 to 80.4% with the hold-buffer budget; the feature channels 21.6 and 34.4% (35.4
and 48.1%); the leaf-value channels 20.4 and 27.5% (33.9 and 40.9%).

Global route on the placed trial (``reports/place_congestion.rpt``): usage 13.9%, no overflow
after the extra iterations (3,829 tracks on the first routes), and 0.2% of the die above what
detailed routing can fill. The tightest spot is over the east leaf-value pair at the north
edge, (95.8, 145.9) um, at 114%.

Power grid and IR
-----------------

The grid is that of 1.0 (``flow/pdn.tcl`` unchanged). Three bump columns are centred on the
die at 26.17 + 50i um and the rows stay at 36.24 + 50j um, which puts the first row over the
middle of the bank tier. The bump at the offsets is VDD, so VDD has 5 bumps and VSS 4, and the
VSS bump at (76.17, 36.24) sits over the bank-tier middle. ``make d8-bump-sources`` writes the
feed points (260 VDD, 204 VSS) into the [power] table of the sign-off configuration, and
``make d8-check-bumps`` checks them against the grid: ``9 bumps, 9 of them fed``.

The 1.0 IR record judged grids with the drop analysis of OpenROAD on a placement.
``make d8-ir`` (``scripts/ir_estimate.tcl``) does the same on the placed trial, fed at the
table's points. The workload is the plan's 86 mW: 5.9 mW a bank and 3.75 mW a store (the 1.2
workload's figures, the 256x64 store counted as a full one), and the 8.8 mW left over shared
by the standard cells by area. On the 1.0 placement with 138 mW and the released table, the
same script gives far more than the sign-off gave on the routed grid, so we scale by that ratio:

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Script, 1.0 placement, 138 mW
     - 56.0 mV
     - 63.0 mV
   * - Sign-off, 1.2 routed grid (ir-1)
     - 12.2 mV
     - 13.4 mV
   * - Script, d8-place-1, 86 mW
     - 76.0 mV
     - 70.5 mV
   * - d8-place-1 scaled by the 1.0 ratio
     - 16.6 mV (2.37%)
     - 15.0 mV (2.14%)
   * - First order from the bump currents (1.2: 1.75% and 1.91%)
     - 17.2 mW a bump, 1.75%
     - 21.5 mW a bump, 2.08%

The worst VDD pins lie at the row ends west of the bank-tier middle, around (57, 31) um, 31 um
from the nearest VDD bump. The scaled figure comes within 0.2 mV of the 2.4% limit, so the
margin is not shown. The mean drop (9.8 and 12.8 mV against 10.6 and 11.1 mV on 1.0) is close
to that of 1.0. The sign-off's ir item on the first routed layout decides.

Early run
---------

``signoff run signoff/levee_rnk_d8.toml --early build/d8/front/place.def -j 4 --out
build/d8/signoff/early``, 2 min: SIGNOFF PARTIAL, with lock, placement (taps), constrained,
exceptions and sdc passed (40 of 40 sdc items, 35,318 timed endpoints).

Run times
---------

Synthesis took 3 s, the floorplan 1 s, the other stages through placement 8 s and the
placement report 1 s. The two path reports took about 15 s each, the IR estimate 58 s and the
early run 2 min.

Released parts
--------------

Without ``LEVEE_PART`` every setting keeps its released value. ``make check-digests
DIGESTS_PART=sdc`` with the new settings (the four released layouts taken as built, 7 min)
gave ``release digests: 8 passed, 0 failed``, and the 1.0 floorplan stage, run again from the
1.0 netlist, wrote the same DEF and report byte for byte.

Checks that fail on a bad input
-------------------------------

- The floorplan script stops with the floors that it misses, as in d8-fp-0.
- ``scripts/check_floorplan.tcl`` with ``LEVEE_PART=d8`` on the 1.0 placed DEF exits with 1:
  ``FAIL: 24 macros, 16 planned``. On the 1.0 DEF without the setting it passes as before.

Not checked
-----------

- The scan check on the placed trial lists 16 hops over 50 um without a lockup (the longest is
  94.7 um, in chain 4). The 1.3 lockup stage of the back end is meant to close them.
- Spares are not placed. The clusters near the pin channels are budgeted, not drawn.
- Nothing steers the bank-tier middle's contents, and 37% of the row registers sit in the
  south band.
- The IR figures are estimates on a placement with the power spread by area, and the scaling
  rests on one layout of 1.0. Hold, the clock tree and routed timing come with the back end.

d8-place-2: the stacks one grid step apart
------------------------------------------

The first back end on d8-place-1 left two M4 spacing violations where the E and O feature stores
of a stack abut (run record Release 1.4: the derivative's first full pass). In d8-place-2
(commit a0ff4fd) each O store stands 2.16 um lower, so the tier gap under the feature stacks is
9.84 um and the south band keeps 17.28 um. The placed trial was taken again
(``make d8-place-paths d8-place-tiers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 35 ps, func (mbist the same)
     - Worst slack (ps)
     - Path
   * - register
     - 9
     - +24.1
     - ``u_extract.stage_step[16]`` to ``u_extract.value_o[103]``
   * - macro
     - 3
     - +31.6
     - bank E2 read to ``u_extract.leaf_e[21]``
   * - port
     - 1
     - +32.6
     - ``feat_valid`` to ``u_feature_loader.feat_ready``
   * - crossing
     - 0
     -
     -

No path is negative, so d8-place-2 meets the bar too. The south band holds 29.6% of cells, the
bank-tier middle 58.1%, the store-tier middle 15.1%, and a feature-store read is still 239.8 ps
clock to output. The IR estimate was not taken again; the routed sign-off's ir of the first
full pass passed.
