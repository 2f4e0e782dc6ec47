Clock trees
===========

``flow/cts.tcl`` builds the trees of ``clk``, ``rr_clk`` and ``tck`` in one call on the placed
design, with the test-mode clock muxes and every clock gate in place. ``func.sdc`` holds
``test_mode`` at 0, so the core and ring trees start at the functional inputs of their muxes,
and the ``tck`` tree serves the TAP and the two capture gates ahead of the muxes. Clock wires
are estimated on M5 (``set_wire_rc -clock``), since the trunks route on M4 to M7. After the tree
the SDC is read again with the wires estimated, so that the port budgets count from the mean
arrival, and the design is repaired for setup at SS and for hold at SS and FF with 15 ps in hand.
``flow/test_hold.tcl`` then repairs hold once more in ``shift`` mode.

Buffer threshold
----------------

The first tree used RVT buffers. Its 9 levels put about 350 ps between the clock pin and the
registers at SS, and the 5% derates on both sides of a path cost up to 35 ps of it that the
common path does not give back. The worst real path after repair ran from
``u_core.u_extract.restart`` to the accumulators, whose gated branch arrived 53 ps before the
launching flop. Three trees were compared on one placement, each followed by the same repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at SS (ps)
     - Tree skew (ps)
     - WNS after repair (ps)
     - Hold buffers
   * - RVT buffers, 20 sinks and 50 um per cluster
     - 337 to 364
     - 27
     - -17.4
     - 1,309
   * - LVT buffers, 20 sinks and 50 um
     - 270 to 295
     - 25
     - +0.5
     - 1,118
   * - LVT buffers, 30 sinks and 60 um
     - 278 to 301
     - 23
     - +2.0
     - 1,191

The settings now name the LVT buffers with 20 sinks and 50 um. The tree is built from
``BUFx4``, ``BUFx8`` and ``BUFx12f``, which are not SLVT, so the SLVT share does not move.

Macro clock pins
----------------

Every one of the 40 macro clock pins (one per store, a read and a write clock per bank) hangs on
its own clock gate in the macro wrapper. The tree builder balances each gate output like a
register pin and puts the gate where its output reaches the macro near the register arrival, so
the pins are not taken off the tree before it is built. On the routed block the macro pins are
clocked as follows (early arrival, derates included):

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro clock pins (ps)
     - Register clock pins (ps)
   * - SS
     - 280 to 293
     - 236 to 295
   * - FF
     - 158 to 169
     - 134 to 173

The macros are thus clocked in the later half of the register spread, which costs hold margin at
their inputs and gives it to the compare stage into them. The routed block holds 2,193 hold
buffers. Of the 1,692 chains of them, 671 end at scan inputs, 258 at macro pins, 232 at flop data
inputs and the rest at gate inputs, most of them the BIST muxes in front of the macros. Setting
the macro pins earlier is untried.

Trees on the routed block
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency at SS from the tree builder (ps)
     - Skew (ps)
   * - ``clk``
     - 4,649 (flops, clock gates and lockup latches)
     - 410
     - 269 to 284
     - 15
   * - ``rr_clk``
     - 132
     - 11
     - 162 to 164
     - 3
   * - ``tck``
     - 178
     - 31
     - 82 to 331
     - 249

The ``tck`` figure counts the two capture gates near the root, which feed the muxes and whose
outputs carry no tree in ``func``. ``scripts/check_clocks.tcl`` gives the register latencies
and skew of each clock on the extracted wires.

Shift mode
----------

In ``shift`` and ``capture`` the core and ring trees both hang on ``tck`` behind their muxes, so
paths between them, from the scan ports and along the chains meet on one clock. Hold repair in
that mode, after the functional repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold WNS before (ps)
     - Hold TNS before (ps)
     - Hold WNS after (ps)
   * - SS
     - -27.4
     - -150.7
     - +18.5
   * - FF
     - -24.1
     - -218.9
     - +15.0

The sign-off's ``slack`` check then passed ``shift`` and ``capture`` at SS, TT and FF, with the
least hold slack 9.6 ps at FF (``scan_in[1]`` into a chain).

Not checked
-----------

- Skew at the port registers (the sign-off's ``clocks`` check) has not run.
- The alternative of clocking the macros earlier than the registers, and its cost in compare-stage
  setup, has not been measured.
