Floorplan at the first placement
================================

Levee-RNK is one flat block of 24 macros and about 40,500 placed standard cells. The
floorplan is drawn by ``flow/floorplan.tcl`` from the measured netlist, so the numbers
below follow the netlist of the run in ``runs/README.rst`` and move when the RTL changes.

.. image:: levee_rnk_place.png
   :width: 100%

Outline
-------

The core area is the standard-cell area of the synthesized netlist (4,599 um2 in LEF
sizes) plus the macro area (15,730 um2), divided by the starting utilization of 63%. The
core is a 1.5:1 rectangle with its long side south. Its height is rounded up to a multiple
of 4.32 um, which is both an even number of rows (0.27 um) and a whole number of M4 tracks
(0.048 um), so that a macro flush with the north edge still has its pins on track. A margin
of 2.16 um between core and die carries the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 224.046 x 151.200 um
   * - Core
     - 219.726 x 146.880 um
   * - Utilization at the floorplan
     - 63.0%
   * - Utilization after placement (cells, taps and macros)
     - 66%

Macro tiers
-----------

The macros stand in two tiers, and every pair faces one channel with its pins. The pins of
both kits' macros lie on the left edge on M4, so the west macro of a pair is mirrored (MY)
and the east one is not (R0). Backs abut, and the outer macros of each tier are flush with
the core edge.

- The store tier is flush with the north edge. Feature stores (``u_fs_e0`` and ``u_fs_e1``,
  ``u_fs_o0`` and ``u_fs_o1``) are the two west pairs, leaf-value stores (``u_lv_e0`` and
  ``u_lv_e1``, ``u_lv_o0`` and ``u_lv_o1``) the two east pairs. The middle between them holds
  the row registers, the select logic, the BIST engines and the TAP.
- The bank tier holds the 16 bitvector macros as 8 pairs, bank E (``g_bank_e[0]`` to
  ``[7]``) west and bank O east, each lane flush with its core edge.
- The gap between the tiers is a third of the height left over, at least 8.64 um, and the
  south band takes the rest.

A channel must give every pin a way out and hold the cells that sit at the pins. It is sized
as the larger of two widths:

- cells: per macro input one BIST mux (``AO22x1``, 0.131 um2) and five hold buffers
  (``BUFx2``, 0.073 um2 each), per output one bypass mux, for both macros, over the macro
  height at 60% fill, plus a 1.08 um halo on each side;
- routes: every signal pin of both macros over the vertical tracks of M3, M5 and M7
  (64 per um), of which the router may use 75%.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins
     - Inputs
     - For cells (um)
     - For routes (um)
     - Width (um)
   * - Store pair (``fakeram_256x128``, 84 um tall)
     - 2 x 266
     - 2 x 138
     - 5.54
     - 11.04
     - 11.07
   * - Bank pair (``fakeregfile_128x64``, 33.6 um tall)
     - 2 x 208
     - 2 x 144
     - 10.07
     - 8.63
     - 10.10

Store channels are set by the pins, bank channels by the cells. Their rows are 8 to 9 um
long, shorter than the 14 um below which the stock tap step leaves rows without taps. Here
the tap cell also serves as the end cap, so every row piece has a tap at each end, and the
early sign-off run on the placed DEF of place-2 found every one of the 40,465 cells within
reach of a tap.

A partial placement blockage over every channel keeps global placement below the density
that still leaves the hold buffer budget free, 60% in the bank channels. The run that
decided this is in the run record Channel reserve at placement.

Fit
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Store tier middle
     - 41.69 um
   * - Bank tier middle
     - 5.18 um
   * - Gap between the tiers
     - 12.00 um
   * - South band
     - 17.28 um
   * - Bank channel fill after placement
     - 38 to 41%
   * - Bank channel fill with the hold buffer budget
     - 77 to 81%
   * - Store channel fill after placement
     - 25 to 31%
   * - Global-route usage, overflow
     - 14.7%, none
   * - Die area above routing capacity
     - 0.8%

The floorplan fits at 63%. The bank tier binds, with 5.18 um left in its middle, so the
bank channels cannot grow by more than about 0.6 um each at this utilization. The south
band is the other tight spot: it holds the ingest, the loaders and the score output under
394 pins.

Pins
----

``flow/pins.tcl`` places every port by script from the frozen bus sequence, each bus in
ascending bit order followed by its handshake bits, spread evenly over the free tracks of
its edge. A track next to a supply strap of the pin layer is not used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east or south to north
     - Layer
   * - South
     - ``mdl_*``, ``lv_*``, ``clk``, ``rst_n``, ``feat_*``, ``score_*`` (394)
     - M5
   * - West
     - ``rr_clk``, ``rr_rst_n``, ``rr_in_*`` (36), beside the south band
     - M4
   * - East
     - ``rr_out_*`` (34), beside the south band
     - M4
   * - North
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``,
       ``scan_in*``, ``scan_out*`` (39), over the store tier middle
     - M5

``clk`` lands at 111.85 um, at the centre of the south edge (112.02 um).

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 rails on the rows, M5 and M6 straps at 5.4 um, M7 straps
at 10.8 um, and an M8 and M9 mesh of 1.6 um straps in VDD and VSS pairs. The bumps stand on
a 50 um grid at (25 + 50i, 25 + 50j) um from the die origin, VDD and VSS alternating. One
strap pair is centred under every row and column of bumps and one halfway between, with the
VDD strap 2.4 um west (or south) of the pair centre and the VSS strap 2.4 um east (or
north). A bump of either net therefore lands on a strap of its own net. The macros join the
grid through M4 to M5 vias. The static drop on this grid is not analysed yet.
