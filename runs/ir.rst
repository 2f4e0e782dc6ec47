Static IR drop
==============

The grid of ``flow/pdn.tcl`` feeds the block from bumps on a 50 um grid at
(25 + 50i, 25 + 50j) um, VDD and VSS alternating, through 1.6 um M8 and M9 straps in pairs at
25 um, M7 straps at 10.8 um, M5 and M6 straps at 5.4 um and the M1 and M2 rails. The macros
join it through their M4 stripes and the M5 straps above them. Over the 224.6 x 151.2 um die
that is six VDD bumps and six VSS bumps.

We ran the sign-off's own power and drop analysis on the routed DEF of route-1, since no VCD or
SAIF of the workload was at hand for an analysis of our own on the placement:

.. code-block:: text

   signoff run signoff/levee_rnk.toml --only power,ir --out /var/cache/levee_rnk/flow2/so_ir

The sign-off runs the sustained-scoring workload (``+test=workload``) on the final netlist at
the signed-off periods, annotates every pin with its activity and computes power at TT. Each bump
feeds its strap at the points that ``signoff/levee_rnk.toml`` lists, and ``scripts/check_bumps.tcl``
finds all 68 of them on M9 straps of their own net in the grid as built.

Result
------

.. code-block:: text

   PASS  power        5 of 5 items passed, 532 s
   fail drop/VDD: 12.22 % (at most 2.4), 85.5 mV at u_core.g_bank_o[7].u_bank.u_macro (218.3, 36.384)
   fail drop/VSS: 9.7787 % (at most 2.4), 68.5 mV at u_core.g_bank_e[0].u_bank.u_macro (6.34, 36)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload (TT)
     - 138.0 mW, of which the macros 125.4 mW
   * - Workload
     - 34.0 us, 4,695 nJ
   * - Power density
     - 4.1 W/mm2
   * - Worst drop, VDD and VSS
     - 85.5 mV (12.2%) and 68.5 mV (9.8%)
   * - Mean drop over all pins, VDD and VSS
     - 34.5 mV and 33.2 mV
   * - Limit
     - 2.4% (16.8 mV)

The power lies inside the 130 to 160 mW that the macro clock gates were planned to give, so the
gating works as intended. The drop is not local. Even the mean drop is twice the limit, and the
worst pins are the bank macros at the east and west ends of the bank tier, the east ones 43 um
beyond the last bump column at x = 175 um. The VDD drop at the standard-cell pins by column:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0
     - 25
     - 50
     - 75
     - 100
     - 125
     - 150
     - 175
     - 200
   * - Least VDD (V)
     - 0.672
     - 0.660
     - 0.653
     - 0.655
     - 0.661
     - 0.649
     - 0.634
     - 0.623
     - 0.619

The figures rest on the macros' typical-only Liberty and the specification's per-macro power,
so they are estimates. At this density the grid cannot meet 2.4% without changes to the grid or
the floorplan, which are the next work on this target. Nothing has been changed yet.

Not checked
-----------

- No own analysis with OpenROAD's ``analyze_power_grid`` and bump sources has run, because the
  workload's activity exists only inside the sign-off run.
- Current density is not judged (ASAP7's LEF states no limit).
