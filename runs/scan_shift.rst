Scan shift simulation
=====================

The final netlist of Levee-RNK holds 16 scan chains of 4,725 ``SDFH`` flops and 10 ``DLLx1``
lockup latches. Every flop passes its state on ``QN``, and each ``scan_out`` is gated by
``test_mode``. ``make scan-shift`` simulates that netlist with the kit's cell models, shifts
a pattern through all 16 chains at once and checks each chain end for its length and
inversion as the chain list gives them.

Method
------

The target copies the netlist (``NETLIST``, by default ``build/levee_rnk/final.v``) and the
chain list (``CHAINS``, by default ``build/levee_rnk/scan_chains.txt``) into its run folder
(``SCAN_DIR``) before anything else, so a flow that rewrites them meanwhile cannot mix two
runs. Then:

- ``tests/scan/chain_params.py`` reads the list by its header and writes ``scan_chains.svh``
  into the run folder, with the flop count of each chain and the ``inverted`` value of its
  ``scan_out`` row. It stops on a missing column, a gap in the positions, a chain that does
  not run from ``scan_in[i]`` to ``scan_out[i]`` or a chain without flops. The lockups are
  transparent for half a cycle and add no shift cycle.
- The kit's RVT models are read where they lie, with ``empty.v`` for the fill, tap and decap
  cells. The kit has no LVT models, so ``tests/scan/lvt_models.py`` writes renamed copies of
  the RVT ones into the run folder. The macros take the project's models in ``tests/models/``.
- The simulator runs ``tests/scan/scan_shift_tb.sv`` on the netlist in four states, from X and
  with the specify blocks off, on 4 threads. The run passes only when it exits with 0 and its
  last line is ``SCAN PASS``.

The testbench holds the pins as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - Value
   * - ``test_mode``, ``scan_en``
     - 1 during the shift
   * - ``rst_n``, ``rr_rst_n``, ``trst_n``
     - 1 (released)
   * - ``tck``
     - 10 ns period
   * - ``clk``, ``rr_clk``
     - 0
   * - ``tms``
     - 1
   * - other inputs
     - 0

``scan_in`` changes at the falling edge of ``tck`` and ``scan_out`` is read there too, half a
period after the last shift. The pattern is a hashed bit for each chain and cycle, so no
chain's stream is a delayed copy of another's. A chain of length L must give at cycle c the
bit applied at cycle c - L, with its inversion. The test shifts 2 x 296 + 16 = 608 cycles, twice the
longest chain and a margin, so every flop carries bits that are then compared, and each chain
is compared over 312 or 313 cycles. A failing chain is searched for the ``scan_in``, latency
and inversion that would explain it, which names most faults at once.

``scan_out`` must be 0 with ``test_mode`` at 0. This is checked at power-up, with the chains
unknown, and in each of the last 16 cycles, where ``test_mode`` drops for 1 ns while ``tck`` is
low. The run also fails if a chain end held no one during those 16 checks, because a gate
check on zeros alone proves nothing. ``test_mode`` only changes while ``tck`` is low, to avoid
an edge out of the clock multiplexers.

Result
------

On the netlist and chain list of the current flow:

.. code-block:: text

   [scan-shift] 16 chains of 295 to 296 flops, 4725 flops and 10 lockup latches
   [scan-shift] scan_out xxxxxxxxxxxxxxxx at the first cycle
   [scan-shift] scan shift: 16 chains, 4725 flops, 608 tck cycles of 10.0 ns, 0 failures
   [scan-shift] exit 0, 2 s, SCAN PASS

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockups
     - Inverted at ``scan_out``
     - Bits compared
     - Mismatches
   * - 0 to 4
     - 296
     - 0
     - no
     - 312
     - 0
   * - 5 to 9
     - 295
     - 2
     - yes
     - 313
     - 0
   * - 10 to 15
     - 295
     - 0
     - yes
     - 313
     - 0

The whole target took 3.1 s and 0.29 GB, of which 2 s were the compile and run. Every chain
end was unknown at the first cycle, so each compared bit came through the chain and none from
a start value.

Failing inputs
--------------

The target ran once on each of three bad inputs, copies made in the run folder, and each
failed with exit 1 and ``SCAN FAIL``:

.. list-table::
   :header-rows: 1

   * - Input
     - Report
   * - netlist with the ``SI`` of chain 3 position 151
       (``u_core.u_compare_e.pair_fail_data[69]``) moved to the net that feeds chain 4
       position 149 (``u_regs.rst_delay[0]``)
     - chain 3: 162 of 312 bits differ, gives the pattern of ``scan_in[4]`` after 294 cycles
   * - chain list with chain 12 position 100 removed, so it claims 294 flops
     - chain 12: 159 of 314 bits differ, gives the pattern of ``scan_in[12]`` after 295 cycles
   * - netlist with the ``scan_out[0]`` gate driven by ``scan_en`` in place of ``test_mode``
     - ``scan_out`` is ``0000000000000001`` with ``test_mode`` 0, at 8 of the 16 cycles

The first two latencies are the ones expected: 148 flops of chain 4 before the moved net and
146 of chain 3 after it make 294, and the shortened list leaves the real chain of 295.

Not checked
-----------

- The cells run without delays, so this shows the order, length and inversion of every chain,
  the lockups and the output gates, not the shift timing. Hold in shift mode belongs to the
  timing runs at the clock tree and ECO stages. Without delays a flop whose clock arrives a
  delta later could catch new data, and no chain showed that (every latency was exact).
- Capture is not simulated. ``scan_en`` stays 1, so the ``SCAN_CTRL`` enables and the functional
  paths into ``D`` are not exercised.
- The TAP flops and the reset synchronizers are outside the chains and are not checked here.
