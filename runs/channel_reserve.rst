Channel reserve at placement
============================

The first placements of the real netlist filled the bank channels to the placer's own
density target. Global placement pulls the compare logic, the BIST muxes and much of the
extraction into the 10.1 um channels between the bitvector macros, because every one of
the 208 pins of a bank macro opens into them. That left too little room for the hold
buffers that clock tree synthesis will add at the 288 macro inputs of each channel.

.. code-block:: text

   channel                                      width_um  cells  area_um2   fill   with hold
   g_bank_e[4].u_bank.u_macro | g_bank_e[5]...     10.10   1540     180.0  67.5%      106.9%
   g_bank_e[6].u_bank.u_macro | g_bank_e[7]...     10.10   1578     176.2  66.0%      105.4%

Fill is the placed cell area over the row area of the channel. The last column adds the
budget of five ``BUFx2`` for every macro input, which is more than the channel holds.

Fix
---

``flow/floorplan.tcl`` now puts a partial placement blockage over every channel. Its
density is the share of the channel rows that the hold buffer budget leaves free, within
20 to 70%: 60% in the bank channels and 70% (the placement target) in the store channels.
The blockages steer global placement only, since the legalizer refuses the fixed taps
under them, so ``flow/place.tcl`` removes them before repair.

Both runs used ``constraints/func.sdc`` and the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without reserve
     - With reserve
   * - Bank channel fill
     - 48 to 68%
     - 27 to 40%
   * - Bank channel fill with hold budget
     - 88 to 107%
     - 67 to 80%
   * - WNS at placement (ps)
     - -13.0
     - -1.1
   * - TNS at placement (ps)
     - -102.5
     - -2.1
   * - WNS on global routes (ps)
     - -26.5
     - -12.3
   * - TNS on global routes (ps)
     - -548.5
     - -122.8
   * - Global-route usage
     - 14.0%
     - 14.8%
   * - Die area above routing capacity
     - 1.9%
     - 0.3%
   * - Wire length on global routes (um)
     - 483,440
     - 503,334

The reserve moves part of the lane logic out to the channel mouths. Wire length grows by
4%, and the worst slack improves by 12 ps at placement and by 14 ps on global routes.

Not checked
-----------

Hold buffers are not inserted yet, so the fill with the budget is an estimate. Whether
five buffers per input are needed depends on where the clock tree puts the macro clock
pins, which is the next stage.
