Own checks
==========

The targets that the sign-off does not measure are held by short scripts under ``scripts/``,
which OpenROAD runs on the DEF. Each prints its figures and exits with 1 when a figure misses
its limit or the input cannot be read. ``make check-floorplan`` runs the first two on the placed
design, for CI. ``make checks`` runs the other five on the final design. The limits stand in the
CHECKS section of ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Script
     - Holds
     - Limit
   * - ``check_floorplan.tcl``
     - start utilization from the floorplan's measured areas, core aspect, macros fixed in the
       core on the M4 tracks and facing a partner across their pin channel, no cell in a macro
       halo, every port on the edge and layer of its group, 16 chains within 1% with no
       kept-out flop, signal routes on M2 to M7 only and supply straps on M8 and M9
     - 63% within 0.5 points, 1.5:1 within 2%
   * - ``check_scan.tcl``
     - every chain traced through the netlist from ``scan_in`` to its ``test_mode`` gate and
       ``scan_out``, over buffers and inverters, with the inversion of each element as the chain
       list gives it, a lockup wherever the clock tree changes, no chain ending on a first
       synchronizer stage, every scan flop in exactly one chain
     - lengths within 1%
   * - ``check_cells.tcl``
     - SLVT share of the logic cells (fill, decap and taps left out), utilization
     - 25%, 75%
   * - ``check_scan_wire.tcl``
     - scan wire over the routed signal wire
     - 8%
   * - ``check_clocks.tcl``
     - insertion delay and skew of each clock at the register pins, at SS and FF on the
       extracted wires, without derates
     - skew 10% of the period
   * - ``check_bumps.tcl``
     - every bump feed point of the sign-off configuration on an M9 strap of its own net, and
       on none of the other net, in the grid as built
     - all points

Scan wire counts in full every net that serves scan alone (the scan enable tree, scan inputs
fed only by the chain, the lockups, the ports and their buffers). Where a flop output feeds both
the function and the next scan input, the scan branch is taken as the distance from the scan
input to the nearest other pin of the net. This is an estimate of what the branch adds, not a
measured length.

Results
-------

On the final design of ``runs/route.rst``:

.. code-block:: text

   SLVT share 0.0%, limit 25%
   utilization 66.2% (cells 5681 um2, macros 15730 um2, core 32361 um2), limit 75%
   chains 16, 4725 scan flops, lengths 295 to 296 (0.34% apart)
   routed signal wire 418165 um
   scan wire 24286 um (1133 nets in full, 4725 branches of shared nets), 5.81%, limit 8%
   clock   corner  min (ps)  max (ps)     skew    limit
   clk     slow      247.8     281.6     33.8     70.9
   clk     fast      141.2     165.1     23.9     70.9
   rr_clk  slow      148.0     160.9     12.9    400.0
   rr_clk  fast       84.6      92.2      7.6    400.0
   tck     slow      313.5     326.4     12.9   1000.0
   tck     fast      176.6     188.9     12.4   1000.0
   VDD: 38 feed points on their straps
   VSS: 30 feed points on their straps

On the placed design ``check_floorplan.tcl`` reports a 220.32 x 146.88 um core at 63.0% start
utilization, 24 macros and 16 chains, with nothing failing.

Failing inputs
--------------

Each script was run once on a bad input, and each failed:

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``check_cells.tcl``
     - final DEF with every LVT cell renamed to its SLVT twin
     - ``FAIL: SLVT share over the limit`` (37.4%)
   * - ``check_scan.tcl``
     - chain list with two neighbouring flops of chain 3 swapped
     - three ``FAIL`` lines, each naming the flop that drives the scan input instead
   * - ``check_scan.tcl``
     - chain list of an earlier placement
     - 4,608 ``FAIL`` lines
   * - ``check_scan_wire.tcl``
     - placed DEF, which has no routes
     - ``FAIL: ... has no routed signal wire``
   * - ``check_clocks.tcl``
     - placed DEF, whose clocks have no tree yet
     - ``FAIL: clk skew at slow over 10.0% of the period`` (1,749 ps at FF)
   * - ``check_bumps.tcl``
     - sign-off configuration with the first VDD point of bump (25, 25) moved 4.8 um east
     - ``FAIL: VDD point (27.4, 23.0) on M9 lies on no VDD strap``
   * - ``check_floorplan.tcl``
     - placed DEF with ``g_bank_e[6]`` unmirrored
     - ``FAIL: u_core.g_bank_e[6].u_bank.u_macro faces the back of u_core.g_bank_e[5]...`` and the
       same for ``g_bank_e[7]``
