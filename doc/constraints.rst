Levee-RNK timing constraints
============================

Levee-RNK runs on three clocks that are asynchronous to each other: the core clock ``clk``, the
register-ring clock ``rr_clk`` and the test clock ``tck``. It is timed in four modes, each with its own
SDC in ``constraints/``. The mode files set case analysis and source shared pieces that are arranged by
clock and interface (``core.tcl``, ``ring.tcl``, ``tap.tcl``, ``scan.tcl``), the electrical setting
(``environment.tcl``) and the clock-domain crossings (``crossings.tcl``). Times are in ps and loads in
fF, as the standard-cell Liberty files of the kit give them. The flow reads ``constraints/func.sdc`` for synthesis and
placement.

Clocks and budgets
------------------

Periods and uncertainties follow the block implementation specification (Clocks, modes and
interfaces). Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``clk``
     - 709.2
     - 21.28
     - 8
     - func, mbist
   * - ``rr_clk``
     - 4000
     - 120
     - 8
     - func, mbist
   * - ``tck``
     - 10000
     - 300
     - 8
     - every mode

Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` from the sign-off
helper), so the tree's insertion delay does not eat the budget. The inside budget is what the period
leaves after the outside delay and the setup uncertainty. It covers the path from the pin to the
register, setup included, and from the register to the pin, clock-to-output included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside budget
     - Modes
   * - ``mdl_*``, ``lv_*``, ``feat_*``, ``score_*``
     - ``clk``
     - 285
     - 402.9
     - func, mbist
   * - ``rr_in_*``, ``rr_out_*``
     - ``rr_clk``
     - 2000
     - 1880
     - func, mbist
   * - ``tms``, ``tdi``
     - ``tck``
     - 4500
     - 5200
     - every mode
   * - ``tdo``
     - ``tck``
     - 4500
     - 200
     - every mode
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``tck``
     - 4500
     - 5200
     - shift, capture
   * - south and ring ports
     - ``tck``
     - 4500
     - 5200
     - shift, capture

``tdo`` is launched by the falling edge of ``tck`` and sampled outside on the next rising edge, so it
has half a period less the outside delay and the uncertainty, about 200 ps. The ``tdo`` flop and the
TAP must sit at the north pins for that reason. Every minimum delay is 0, so each port keeps a hold
check.

Every input is driven by a BUFx4_ASAP7_75t_R, clock inputs included, and every output carries 5 fF.

Derates
-------

On-chip variation is 5% early and late on every cell and net delay. The fakeram_256x128 and
fakeregfile_128x64 macros have a typical Liberty view only, so their cell delays take 10% early and
late. Timing figures that rest on those views are estimates.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - func
     - 0
     - 0
     - ``clk``, ``rr_clk``, ``tck``
     - the datapath, ring and TAP, with every crossing bounded
   * - mbist
     - 0
     - 0
     - ``clk``, ``rr_clk``, ``tck``
     - as func, with the memory test on ``clk`` and the TAP on ``tck``
   * - shift
     - 1
     - 1
     - ``tck``
     - the chains, with every clock gate open
   * - capture
     - 1
     - 0
     - ``tck``
     - the functional paths of both domains on ``tck``
   * - scan enable (``scan_enable.sdc``)
     - 1
     - free
     - ``tck``
     - both of the above, and ``scan_en`` to every scan enable and clock-gate test enable

With ``test_mode`` at 1 the clock muxes pass ``tck`` to the core and ring trees, so ``tck`` is the only
clock and no path crosses between clocks. The tester changes ``scan_en`` at a falling edge of ``tck``
and the next rising edge shifts or captures. ``shift.sdc`` and ``capture.sdc`` hold it by case
analysis, so they time no path from the pin, and ``scan_enable.sdc`` leaves it free and times it with
the 4,500 ps input delay of the table above. The sign-off of every part reads ``scan_enable.sdc`` for
both shift and capture (the derivative's through ``shift_d8.sdc`` and ``capture_d8.sdc``), and every
part's flow repairs shift-mode hold, slew and capacitance with it. With ``test_mode`` at 0 the muxes pass ``clk`` and
``rr_clk``, and each reset comes from its synchronizer. The memory test needs no constraint of its own.
mbist uses the func constraints and is reported as a mode of its own.

The 1.5 GHz grade
~~~~~~~~~~~~~~~~~

Release 1.3 reads the same files with the grade set. ``core.tcl`` holds the core clock of each
grade, ``core_grades {1410 {709.2 21.28} 1500 {666.6 20.0}}``, and picks the one that
``levee_grade`` names, 1410 unless a mode file sets it. ``constraints/func_1500.sdc`` and
``mbist_1500.sdc`` set ``levee_grade`` to 1500 and then read ``func.sdc`` and ``mbist.sdc``. The
quantities that follow from the period take ``core_period``: the reset bound of ``rst_n`` in
``core.tcl``, the one-cycle maximum delays of the crossings into and out of ``clk`` and of the
lockup latches in ``crossings.tcl``, and the bound of the static ``scan_in`` in
``scan_idle.tcl``. Shift and capture run on ``tck`` alone and are the same for both grades. The
released modes write the same SDC as before the grade setting came in: the timing tool's SDC
of each mode of 1.0 and 1.2 is among the release digests (run record Release digests).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Setup uncertainty
     - One-cycle bounds
     - Mode files
   * - 1410 (1.0 to 1.2)
     - 709.2
     - 21.28
     - 709.2
     - ``func.sdc``, ``mbist.sdc``
   * - 1500 (1.3)
     - 666.6
     - 20.0
     - 666.6
     - ``func_1500.sdc``, ``mbist_1500.sdc``

Exceptions
----------

The crossings use synchronizers, toggles and held data, so each one is bounded with
``set_max_delay -ignore_clock_latency`` and has its hold check cut with ``set_false_path -hold``. No clock
groups, no full false paths and no multicycle paths are used. A crossing into the core is bounded by
one core cycle. A crossing into the ring stop or the TAP is bounded by half the receiving period,
which keeps it inside one sample of the receiving clock and lets it run across the die.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Modes
     - Reason
   * - ``rst_n``
     - everything it reaches
     - 709.2
     - func, mbist
     - asserted asynchronously, released by ``u_rst_core``
   * - ``rr_rst_n``
     - everything it reaches
     - 4000
     - func, mbist
     - asserted asynchronously, released by ``u_rst_ring``
   * - ``trst_n``
     - everything it reaches
     - 5500
     - every mode
     - clears the TAP flops directly (IEEE 1149.1), released with ``tms`` high
   * - ``rst_n``, ``rr_rst_n``
     - everything they reach
     - 5500
     - shift, capture
     - every reset follows its pin in test mode, changed with ``tck`` stopped
   * - ``rr_clk``
     - request synchronizer and the ring-reset synchronizer in the core
     - 709.2
     - func, mbist
     - two-flop synchronizers
   * - ``u_ring.address``, ``write``, ``wdata``
     - ``clk``
     - 709.2
     - func, mbist
     - held from the request toggle until the acknowledge
   * - ``clk``
     - acknowledge synchronizer in the ring stop
     - 2000
     - func, mbist
     - two-flop synchronizer
   * - ``clk``
     - ring-reset record synchronizer in the ring stop (``u_ring.seen_sync_q1``, ``seen_sync_q2``)
     - 2000
     - func, mbist
     - two-flop synchronizer, set while the stop is in reset
   * - ``u_regs.ring_rdata``, ``ring_error``
     - ``rr_clk``
     - 2000
     - func, mbist
     - held from the acknowledge toggle until the next access, taken two ring cycles after it
   * - ``tck``
     - start synchronizer in ``u_mbist``
     - 709.2
     - func, mbist
     - two-flop synchronizers
   * - ``u_tap.start_select``
     - ``clk``
     - 709.2
     - func, mbist
     - held from before the start toggle until the next start
   * - ``clk``
     - acknowledge and status synchronizers in the TAP
     - 5000
     - func, mbist
     - bit-wise synchronizers, read once done is set, which trails its fail bit by 17 ns

The 5.5 ns on the test-side resets is what the 4.5 ns outside budget leaves of a ``tck`` cycle. The
sign-off configuration lists the same crossings under their schemes (synchronizer, qualified, reset),
and the TAP reset and the test-mode resets as listed with a reason.

Design rules that the constraints rely on
-----------------------------------------

- The test-mode bypass of every reset synchronizer and clock mux is made of kit cells (an inverter and
  an AO22). Synthesis builds a behavioural mux on a reset as a hazard-free form whose consensus term
  still carries the raw reset when ``test_mode`` is 0, and case analysis cannot block it.
- ``scan_out`` is gated by ``test_mode`` at the pins once the chains are stitched, so that it is
  constant in func and mbist, where it has no budget. In func and mbist ``scan_in`` reaches only
  scan inputs that ``scan_en`` at 0 never selects, and the tester holds it static there, so it is
  bounded as an asynchronous input to one core cycle (``scan_idle.tcl``).
- The chain hops through lockup latches between the core and ring trees are timed in func and
  mbist like any crossing, and get its one-cycle bound (``crossings.tcl``).
  The hold false path from every lockup also covers lockups on long hops within one tree, where
  it is a false path inside one clock. Its proof is ``scripts/check_lockup_paths.py`` (``make
  p1410-check-lockups``, ``grade-check-lockups`` and ``d8-check-lockups``, on each part's final
  netlist): every lockup reaches only scan inputs, through buffers and inverters, of flops whose
  Liberty next state ignores that input while the scan enable is 0, and each such enable is
  ``scan_en`` through buffers and an even number of inverters, which func and mbist hold at 0 by
  case analysis.
- No chain ends on the first stage of a synchronizer.
