Scan chains
===========

Levee-RNK has 16 scan chains of about 296 flops. They are stitched by ``flow/scan_stitch.tcl``
on a first global placement without timing, and the timed placement then starts again with the
chains in place. The same script writes the chain list, ``build/levee_rnk/scan_chains.txt``,
which is the hand-off to the test engineers.

Method
------

- Every ``SDFH`` flop is in a chain. The TAP flops, the reset synchronizers and the flops with an
  asynchronous reset stay plain since the flop swap, so no chain holds them.
- The flops are cut into 16 strips of equal count from west to east, one strip a chain. A chain
  runs south through the west half of its strip and back north through the east half, so both
  ends lie near the scan pins over the store tier middle.
- Flops of a minority clock tree in a chain are drawn together, so each chain enters and leaves
  such a tree once. A ``DLLx1`` lockup latch on the launching tree sits at each crossing. A
  latch also goes between two flops of one tree that lie over 50 um apart. No chain has such a
  hop at present (the longest is 46 um).
- A chain never ends on the first stage of a synchronizer (``*.sync_q1*``).
- ``scan_in[i]`` feeds chain i, and an ``AND2x2`` gated by ``test_mode`` drives the port buffer
  of ``scan_out[i]`` in place of the tie cell that synthesis left there.
- ``SDFH`` has only ``QN``, so every flop inverts. The list gives for each element whether its
  state is the complement of the bit shifted in.

The list has one row per element, with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - chain number, equal to the index of its ``scan_in`` and ``scan_out`` port
   * - ``position``
     - order from ``scan_in`` (0) to ``scan_out`` (last)
   * - ``kind``
     - ``port``, ``flop`` or ``lockup``
   * - ``instance``
     - port or instance name
   * - ``clock_root``
     - the clock mux output whose tree clocks the element
   * - ``inverted``
     - 1 where the element holds the complement of the bit shifted in

Result
------

On the frozen netlist (4,725 scan flops):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chain lengths
     - 295 to 296 flops (0.34% apart)
   * - Flops on the core tree, ring tree
     - 4,598 and 127
   * - Lockup latches
     - 10, at the core and ring crossings of 5 chains (chains 5 to 9)
   * - Flop-to-flop distance at the first placement
     - 10,991 um, longest hop 46 um
   * - Scan wire after routing
     - 5.8% of the routed signal wire (limit 8%)

The ring flops all sit in the south band near the ring stop, so only the strips over them cross
trees. Earlier netlists (131 ring flops) gave 12 latches in 6 chains, because those flops spread
over six strips.

Lockups in the functional modes
-------------------------------

The scan input of an ``SDFH`` flop has a setup and hold check that does not depend on
``SE``, so a lockup latch on one tree and the next flop on the other form a path between
``clk`` and ``rr_clk`` in ``func`` and ``mbist``. The first placement with the chains read
these paths as synchronous:

.. code-block:: text

   Startpoint: scan_chain9_lockup144 (negative level-sensitive latch clocked by rr_clk)
   Endpoint: u_core.u_compare_o.stage_mask[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   ...
   -93.8   slack (VIOLATED)

After the tree the worst of them was -406 ps, and the repair treated the whole clock as out of
reach (more than 4% missed), so it stopped closing the real paths at higher prices. The paths are
false in the functional modes (``scan_en`` is 0), but a crossing must keep a bound, so
``flow/scan_lockup.sdc`` gives each direction the one-cycle ``set_max_delay`` with
``-ignore_clock_latency`` and a ``set_false_path -hold``, as the other crossings have. The flow
reads it after the mode's SDC wherever both functional clocks exist. These four lines belong
with the crossings in ``constraints/crossings.tcl``, which the sign-off reads. Until they are
there, the sign-off run sees the same violations.

The bounds have since moved into ``constraints/crossings.tcl`` (section SCAN LOCKUPS), and
``flow/scan_lockup.sdc`` is gone.

With the bounds, and the same tree, the repair after the tree took the worst of the other
paths from -71 ps to -17 ps and the total from -10,139 ps to -17 ps.

Not checked
-----------

- ``scripts/check_scan.tcl`` traces each chain through the netlist, over buffers and inverters,
  and checks the inversion of every element against the list. ``make scan-shift`` then shifts
  every chain of the final netlist in simulation (run record Scan shift simulation).
- Capture is not simulated, and the shift simulation has no cell delays.
