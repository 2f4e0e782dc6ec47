Own checks
==========

The targets that the sign-off does not measure are held by short scripts under ``scripts/``,
which OpenROAD runs on the DEF. Each prints its figures and exits with 1 when a figure misses
its limit or the input cannot be read. ``make check-floorplan`` runs the first two on the placed
design, for CI. ``make checks`` runs the next five on the final design. ``make check-route`` runs
the last one on the final design, also for CI. The limits stand in the CHECKS section of
``flow/settings.tcl``.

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
   * - ``check_route.tcl``
     - in every mode of the sign-off configuration at SS and FF on the final extraction: no SDC
       name that matches nothing, no unconstrained endpoint, no negative setup or hold slack;
       macros placed inside the die, on the manufacturing grid and apart; every supply pin on a
       supply net and each supply net in one piece; a wire on every signal net of two or more
       pins; no marker in the router's report
     - none, except that negative slack and router markers pass while ``signoff/pending``
       lists their item

Scan wire counts in full every net that serves scan alone (the scan enable tree, scan inputs
fed only by the chain, the lockups, the ports and their buffers). Where a flop output feeds both
the function and the next scan input, the scan branch is taken as the distance from the scan
input to the nearest other pin of the net. This is an estimate of what the branch adds, not a
measured length.

Routed design
-------------

``check_route.tcl`` reads ``final.def`` and ``final.spef``. The route stage and the two ECO
stages repair after their own extraction and write no netlist, so ``route.spef`` does not
describe ``route.odb``. The final stage only adds fill to the last ECO database, and its
``final.v`` is the netlist that ``make check-equiv`` proves.

Each mode is timed at each corner in an OpenROAD session of its own with two threads: the four
sessions of SS run side by side while the first session checks the layout, then the four of FF.
A session loads one corner, as the sign-off does, reads the SPEF and then the SDC with
``clock_tree_built`` set, as the flow and the sign-off read it. With both corners in one session,
the 1.5 GHz grade's final design of release 1.5 read -0.7 ps of setup at SS in func and mbist
(the port paths from ``mdl_valid``, whose budgets count from a register's clock), against +1.3 ps
with SS alone, +1.3 ps in the path report of ``scripts/report_paths.tcl`` and +2.5 ps in the
sign-off's slack check on that design. Every
warning of the SDC read that a name was not found or a list is empty counts as a constraint that
matches nothing. Unconstrained endpoints are those of ``check_setup -unconstrained_endpoints``.
A mode and corner whose session stops, times out after 40 minutes or leaves an item out fails.

Negative slack is looked up in ``signoff/pending`` under the sign-off's item names, for example
``levee_rnk:slack:setup/func/SS``, and router markers under ``levee_rnk:route:drc``. A row may
carry ``*`` in the name and the item, and a row without an item covers the whole check.

The router's report is ``reports/route_drc.rpt`` from the detailed route of the route stage.
The reroutes inside the routed repair and the ECO stages write no report, so a marker that they
leave is not counted. A net that they leave without wire is still caught as unrouted. The DEF is
written in 1 nm units, the kit's manufacturing grid, so a macro cannot lie off the grid in it and
that item only guards a database in finer units.

The kit's clock gate cells make the arc from CLK to GCLK of the open gate conditional on
``ENA`` or ``SE``. With ``scan_en`` held at 1 the timer then dropped the rising edge of ``tck``
below ``u_cap_gate_core``, and shift mode lost most of its endpoints. The script therefore writes
copies of the two sequential Liberty files of each corner without that condition to
``build/levee_rnk/check_route/liberty/`` and times with them. It fails if the condition is no
longer found.

.. list-table::
   :header-rows: 1

   * - Shift mode at SS, earlier final design
     - Kit Liberty
     - Copies without the gate condition
   * - Unconstrained endpoints
     - 11,617 (scan inputs, data inputs of the macros, outputs)
     - 2
   * - Setup slack (ps)
     - +89.0
     - +135.1

Results
-------

On the final design of the run record Routing and the final block:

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

``check_route.tcl`` on the final design of a clean ``make check`` at commit ``835bd79`` passed
every layout item and failed on timing:

.. code-block:: text

   macros outside the die             0 of 24                PASS
   macros overlapping                 0 pairs                PASS
   supply pins unconnected            0 of 216312            PASS
   supply VDD grid                    connected              PASS
   signal nets unrouted               0 of 44620             PASS
   router violations                  0                      PASS
   unconstrained/func                 0 endpoints            PASS
   slack setup/func/SS                -4755.7 ps             FAIL
   slack hold/func/SS                 -131.2 ps              FAIL
   unconstrained/shift                2 endpoints            FAIL
       u_mbist.rst_delay[0]$_DFF_P_/D
       u_regs.rst_delay[0]$_DFF_P_/D
   slack setup/shift/SS               +136.3 ps              PASS
   slack hold/shift/FF                +11.1 ps               PASS

The worst setup paths in ``func`` and ``mbist`` end at scan inputs. ``scan_in[0]`` reaches
``u_core.u_compare_e.bin[100]`` on ``tck`` into ``clk`` (-4,756 ps), and ring flops such as
``u_ring.out_sof`` miss by up to 410 ps in the ``rr_clk`` group. The kit's scan flops keep an
unconditional check on SI beside the two that ``SE`` enables, so the timer still checks SI with
``scan_en`` at 0. The hold misses were not traced. Shift and capture give the same two
endpoints, the first stage of the reset delay in ``lr_mbist`` and ``lr_regs``, whose data is the
reset that follows ``rst_n`` in test mode.

After the constraints bounded ``scan_in`` and the lockups as crossings (route-4), the routed
check passed every item in every mode. check_setup still lists the 16 first scan inputs in
func and mbist and the two reset-delay flops in shift and capture, because only a
``set_max_delay`` from an asynchronous input reaches them. The sign-off's constrained check
takes that bound as their constraint, so the script now looks for a bounded path to each
listed endpoint:

.. code-block:: text

   unconstrained/func                 0 endpoints (16 bounded by a maximum delay) PASS
   slack setup/func/SS                +6.3 ps                PASS
   unconstrained/shift                0 endpoints (2 bounded by a maximum delay) PASS
   slack hold/shift/FF                +11.9 ps               PASS

With the ``scan_in`` bound taken out of a copy of ``constraints/scan_idle.tcl`` it failed:

.. code-block:: text

   unconstrained/func                 16 endpoints (0 bounded by a maximum delay) FAIL
   unconstrained/mbist                16 endpoints (0 bounded by a maximum delay) FAIL

Failing inputs
--------------

Each script was run once on a bad input, and each failed. The inputs of ``check_route.tcl`` were
made from the final design of an earlier run, and the SDC cases ran as modes of a test
configuration:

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
   * - ``check_route.tcl``
     - final DEF with ``g_bank_e[1]`` moved to x = 6.0 um and ``u_lv_o1`` 10 um east
     - ``macros overlapping 1 pairs FAIL`` (``g_bank_e[0]`` and ``g_bank_e[1]``) and
       ``macros outside the die 1 of 24 FAIL`` (``u_lv_o1`` reaches to x = 231.3 um)
   * - ``check_route.tcl``
     - the same DEF with the routes of net ``_00001_`` deleted
     - ``signal nets unrouted 1 of 44392 FAIL``
   * - ``check_route.tcl``
     - final DEF with the pin list ``( * VDD )`` taken off the VDD net
     - ``supply pins unconnected 109685 of 219370 FAIL``
   * - ``check_route.tcl``
     - final DEF with the 4,884 VIA23 of the VDD grid deleted
     - ``supply VDD grid 12864 loose shapes FAIL``
   * - ``check_route.tcl``
     - a router report with 19 markers (OpenROAD's checker on a 20 um window)
     - ``router violations 19 FAIL``
   * - ``check_route.tcl``
     - the same report with a summary line added
     - ``router violations 1 lines unread FAIL``
   * - ``check_route.tcl``
     - ``core.tcl`` with ``set_false_path -hold -to [get_cells u_core.u_no_such_block.*]``
     - ``sdc/badname unmatched 1 FAIL``, quoting ``instance 'u_core.u_no_such_block.*' not found``
   * - ``check_route.tcl``
     - ``core.tcl`` with the ``clk`` period cut to 600 ps
     - ``slack setup/tight/SS -108.1 ps FAIL``, and ``PENDING`` with the row
       ``levee_rnk:slack:setup/tight/*`` added to a copy of ``signoff/pending``
   * - ``check_route.tcl``
     - a mode whose SDC file does not exist
     - ``sdc/missing read none.sdc unread FAIL`` and ``mode missing exit 1, 1 of 6 items FAIL``
   * - ``check_route.tcl``
     - the kit's sequential Liberty in place of the copies, in shift mode
     - ``unconstrained/shift 11617 endpoints FAIL``
   * - ``check_route.tcl``, one corner a session
     - the 1.5 GHz grade's final design of release 1.5, with a mode whose SDC file does not exist
       and a mode that adds 30 ps of uncertainty to ``clk``
     - ``mode missing at slow exit 1, 1 of 4 items FAIL`` and the same at fast;
       ``slack setup/tight/SS -8.7 ps FAIL`` and ``slack hold/tight/FF -7.5 ps FAIL``

The off-grid macro and a time-out were not provoked. The first cannot be written in the DEF's
units, and the second would take the 40-minute limit.

CI
--

``make check`` runs, in this order: the model's tests, the sign-off's lock, design, bench,
coverage and mutant checks, the flow through the ECO stages, ``check-floorplan``, the final
stage, ``check-route``, the equivalence proof of ``final.v`` and the early sign-off run on
``place.def``. ``make signoff`` empties the build folder, rebuilds the GDS and runs every own
check, the four-state reset runs, the scan shift and the whole sign-off.

Wall times of ``make -k check`` in a fresh clone with an empty build folder, on a machine that
another flow shared (load about 12 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Part
     - Seconds
   * - model tests
     - 5
   * - sign-off function checks (mutants 534, bench 185, coverage 200, side by side)
     - 535
   * - flow from synthesis through the ECO stages
     - 355
   * - ``check-floorplan``
     - 18
   * - final stage
     - 14
   * - ``check-route``
     - 313
   * - equivalence proof
     - 17
   * - early sign-off run
     - 380
   * - total
     - 1,639

The run stayed within the 30 minutes that CI aims at. The lock check was not applicable there,
because the clone had no locked files beside it.

