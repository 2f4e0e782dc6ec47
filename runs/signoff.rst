Sign-off runs
=============

The sign-off command ran four times on routed layouts of the full block, three times whole and once
on the checks that the second run failed. Each run read the layout that the flow had just written
under ``build/levee_rnk/``.

signoff-1, whole run on route-2
-------------------------------

Run on the layout of the first GDS from the RTL with the ring's reset record fixed, before the
new power grid. 23 checks passed. The misses:

.. code-block:: text

   FAIL  structure    fail latch: 10 latches not listed under [[allow]] what = "latch": scan_chain5_lockup128, ...
                      fail unread_input: 14 unread inputs not listed ...: mdl_data[103], mdl_data[120], ...
   FAIL  crossings    fail pending/unlisted/func: nothing fails under the pending row ...: remove the row
                      fail reset/rst_n: u_rst_core.rst_q2: matches no crossing that an earlier entry has not taken
   FAIL  ir           fail drop/VDD: 12.053 % (at most 2.4), 84.4 mV at u_core.g_bank_o[7].u_bank.u_macro
   FAIL  slack        fail hold/shift/SS: -0.000403 ns, scan_in[2] to u_core.u_ingest.touched[202]$_SDFFE_PP0P_/SI
   FAIL  constrained  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   FAIL  exceptions   fail paths: 4 of 34 exceptions match no path in any mode (the lockup bounds)

The lockup latches and the unused bits of the model beat are now listed with their reasons,
the stale crossing name and pending rows are gone, the grid was rebuilt (``ir.rst``), and the
ECO stages repair the last shift-mode hold misses on the routed design.

signoff-2, whole run on route-3
-------------------------------

Run with the new grid and the ECO stages, with ``--record``. 26 checks passed, among them ir
(1.75% on VDD, 1.91% on VSS), drc, lvs, routing, equiv, rtl, crossings, clocks, power, coverage,
mutants and faults. The misses:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -4.752 ns, scan_in[0] to u_core.u_compare_e.bin[100]$_DFF_P_/SI
                      fail hold/func/SS: -0.13075 ns, scan_chain8_lockup177/Q to u_regs.ring_rdata[29]$_SDFF_PP0_/SI
   FAIL  gatesim      fail final/test=workload: fails from seed1: ... score beat 0 after the last batch
   FAIL  sdc          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

The sign-off times the scan inputs of the flops with ``scan_en`` at 0 too. Giving ``scan_in`` a
``tck`` input delay in func had made it a tck-to-clk path, and the lockup bounds written with
``-through`` the latch outputs did not match the paths that start at the latches. ``scan_in`` is
now bounded as a static asynchronous input, and the lockup bounds start from the latch cells.
The gate-level failure was the testbench's: from a random start ``score_valid`` read 1 at core
cycle 2, before the reset had acted, and the monitor counted it. It now counts moves only after
the first reset.

signoff-3, the failed checks again on route-4
---------------------------------------------

Run with ``--only`` on the layout of the fixed constraints and the frozen outline:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        90 of 90 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  crossings    fail other/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken

The ``scan_in`` crossing entry named inputs that reach no crossing, and it was removed. The
remaining checks of this run, and crossings, bench, coverage and mutants again, are in the table
of the README with the run that gave each figure.

Surviving mutants
-----------------

The mutant check passed in signoff-2 with 27 of 30 mutants caught over all modules and 17 of 20
in control logic. The survivors, and why the testbench does not see them:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why it survives
   * - ``lr_sram_wrap.sv:86``, ``u_lv_o1``
     - one control bit of the test-mode bypass mix inverted
     - the bypass is seen only through the scan chains, which the RTL does not have
   * - ``lr_regfile_wrap.sv:101``, ``g_bank_e[4]``
     - the data and mask term of the bypass mix stuck at 1
     - the same
   * - ``lr_mbist.sv:135``
     - bit 3 of the delay from the last compare to done
     - done then rises 32 core cycles after the last compare instead of 24, and the interface
       gives no exact latency
   * - ``lr_mbist_march.sv:99``, ``u_march_rf``
     - ``op_write`` stuck at 1
     - the extra writes put back the value already stored, so a fault-free model shows nothing
   * - ``lr_regs.sv:77``
     - the clear of ``ring_seen`` inverted
     - it differs only if the request toggle moves on consecutive core cycles, which one
       request in flight on a clock 5.6 times slower never does
   * - ``lr_regfile_wrap.sv:62``, ``g_bank_e[6]``
     - ``b_sel`` stuck at 0 for reads
     - the memory test then reads stale words that equal the expected ones in a fault-free model

signoff-4, whole run on route-4
-------------------------------

Run on the layout of signoff-3, with ``--record``, which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        90 of 90 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_batch_cycles=15777 bench_mbist_cycles=3837 synth_cells=35699 die_area_um2=33794
     core_area_um2=32194 cell_area_um2=5469.4 wire_length_um=4.2532e+05 power_mw=138.07
     period_ns=0.7092 setup_slack_ns=0.012528 hold_slack_ns=0.012844 timed_endpoints=52966
     exceptions=36 excepted_endpoints=4556 max_delays_ns=17.209
   SIGNOFF PASS levee_rnk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst drop is 1.91% (13.4 mV), the worst setup slack +12.5 ps (func at SS) and the worst
hold slack +12.8 ps (shift at FF). The layout was built stage by stage by the make targets;
``make signoff``, which rebuilds it from an empty build folder before the run, has not been made.
