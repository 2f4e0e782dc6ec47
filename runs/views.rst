Hand-off views
==============

``make views`` wrote the hand-off views of the current routed block, and ``make check-views``
held them to each other. The views come from the main build's ``final.odb``,
``final.gds``, ``final.v`` and ``final.def`` (sha256 ``bc307d338b5e...``, ``906d53ad0e56...``,
``3320fcd9d9ce...`` and ``037303f7c3cf...``) and from committed files alone. Two runs, one on a
copy of these files and one on the main build itself, gave byte-identical views.

Views and run time
------------------

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Session
   * - ``levee_rnk.gds``, a copy of ``final.gds``
     - 63.4 MB
     -
   * - ``levee_rnk.lef``
     - 0.10 MB
     - abstract, 1 s
   * - ``levee_rnk.v``, ``levee_rnk.pg.v``
     - 5.0 MB, 10.6 MB
     - abstract
   * - ``levee_rnk.scan_chains.txt``
     - 0.36 MB
     - abstract
   * - ``levee_rnk.spef``
     - 63.2 MB
     - parasitics, 12 s
   * - ``levee_rnk.MODE.sdc``, 4 files
     - 0.25 MB each
     - one a mode, 10 to 12 s
   * - ``levee_rnk.MODE.ss.lib``, ``.ff.lib`` with their latency files, 8 of each
     - 1.2 to 1.3 MB each
     - one a mode and corner, 14 to 17 s

``make views`` took 94 s on the main build: about 30 s to copy and checksum the inputs and 64 s
for the 14 sessions, four at a time on one thread each and up to 1.0 GB each. ``make check-views``
took 47 s.

The kit's extraction rules hold one corner, so there is one SPEF, and the flow times SS and FF
with it as well. Against the flow's own ``final.spef`` every net has the same total
capacitance, and 953 of its 2.3 million lines differ, in the last digit of a value or in the
numbers of a few nets' inner nodes.

Check result
------------

.. code-block:: text

   chains: 16 chains of 295 to 296 flops and 10 lockups listed, traced in the netlist from scan_out to scan_in; 4725 scan flops and 10 latches in the netlist
   pins: 503 signal pins in 31 ports, compared with both netlists, the DEF, the interface and 8 timing models; edges east M4, north M5, south M5, west M4
   pins: supply pins VDD VSS on M8 M9 (653 straps), blockages on M1 M2 M3 M4 M5 M6 M7
   check-views: PASS, 0 failures

Least margin of each model against its mode's budgets, in ps. Both corners are checked for
setup and hold, and the tables give the binding side of each.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input setup at SS
     - Output setup at SS
     - Input hold at FF
     - Output hold at FF
     - Clock pins at SS
   * - func, mbist
     - 9.4 (``mdl_valid``)
     - 32.4 (``score_valid``)
     - 19.9 (``lv_data[57]``)
     - 32.7 (``score_data[48]``)
     - 11.5 (``clk`` minimum period)
   * - shift, capture
     - 4,528 (``rr_in_data[26]``)
     - 64.8 (``tdo``)
     - 10.7 (``scan_in[13]``)
     - 30.4 (``score_data[48]``)
     - 4,881 (``tck`` pulse width)

Four of these arcs were compared with the timer on the same SDC without driving cells. The check
reads the arcs at data slews of 0 and 20 ps and takes the worse; at 0 it gives:

.. list-table::
   :header-rows: 1

   * - Arc
     - Check, from the model
     - Timer, flat
   * - ``mdl_valid`` setup, func, SS
     - 15.5
     - 15.6
   * - ``lv_data[57]`` hold, func, FF
     - 19.9
     - 19.9
   * - ``scan_in[13]`` hold, shift, FF
     - 10.7
     - 10.7
   * - ``tdo`` setup, func, SS
     - 43.2
     - 63.5, of which 20.1 is clock reconvergence credit

With the SDC's BUFx4 drivers the timer gives 6.9 ps on ``mdl_valid``, as the flow's final report
does, because the drivers slow both the clock at the reference register and the data at the pin.
The sign-off read 12.5 ps on that path.

What the first runs showed
--------------------------

- The first check failed the LEF: its VDD and VSS pins had no shapes. The abstract session gave
  the supply nets ports for the netlist with supplies before it wrote the abstract, and the
  abstract then drew the supply pins from those empty ports. The abstract is now written first.
- The timing models hold their clock-to-output and clock tree delays without the mode's 5%
  derates, but their setup and hold checks with them. ``tdo`` reads 390.9 ps late in the model
  against 410.3 in the timer (1.05 times), ``score_valid`` 487.9 ps early against 466.5
  (0.95 times), and the setup check of ``mdl_valid`` 117.6 against 117.5. The check puts the
  mode's derates on the delays, and a top that reads the models must do the same.
- Port delays count from a reference register that the model does not hold. Bounding its
  latency by the model's own clock tree failed 96 arcs of func and shift, and the same in mbist
  and capture, by up to 12.3 ps (``scan_in[13]`` hold in shift at FF), where the timer passes
  them, because the clock tree spreads far wider than the registers near its mean. Each model
  session therefore lists the reference registers' arrival, and the check uses it.
- In func and mbist the port delays on ``clk`` count from the clock pin of the bank macro
  ``u_core.g_bank_e[0].u_bank.u_macro``, because the router's version of the SDC helper counts
  macro clock pins among the registers. That pin lies about 0.2 ps from the mean arrival at
  either corner, so the budgets move by no more than that.

Failing inputs
--------------

Each case ran ``make check-views`` on a copy of the views folder with one view changed. The
script exited with 1 each time, and make with 2.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``levee_rnk.mbist.ff.lib`` removed
     - ``model mbist ff: cannot run: ... levee_rnk.mbist.ff.lib is missing or empty``, and the pin
       and budget parts that need it fail
   * - pin ``scan_in[3]`` removed from the LEF
     - ``pins: port scan_in is input [15:0] (16 bits) in the netlist, input [15:0] (15 bits) in
       the LEF``, and the DEF and interface comparisons fail
   * - flops 11 and 12 of chain 2 swapped in the chain list
     - ``chains: chain 2 position 11: the list has ('flop', 'u_core.u_ingest.touched[60]$_SDFFE_PP0P_', 0),
       the netlist ('flop', 'u_core.u_ingest.touched[76]$_SDFFE_PP0P_', 0)``
   * - setup arc of ``mdl_valid`` 20 ps longer in ``levee_rnk.func.ss.lib``
     - ``budget func ss: input setup, mdl_valid against clk misses its budget by 10.6 ps``
   * - a ``set_multicycle_path`` line added to ``levee_rnk.capture.sdc``
     - ``sdc capture: cannot run: ...:1537: the command set_multicycle_path is not read by this
       check``
   * - the SS model copied over ``levee_rnk.func.ff.lib``
     - ``corners func: 420 tables are not faster in levee_rnk.func.ff.lib than in
       levee_rnk.func.ss.lib``, and the FF budgets fail

Not checked
-----------

- No top design read the views. The LEF was not routed against, and no top timer loaded the
  models.
- The GDS is a copy of the flow's stream, so the check holds it only by its checksum and top
  cell. The netlist with supplies was not compared with the GDS by LVS.
- The budget check gives no credit for clock reconvergence pessimism, so it reads up to 20 ps
  less than the timer on paths whose launch and reference registers share a long clock path.
- The models leave out the exceptions written with ``-to`` or ``-through``, which are the
  crossing bounds inside the block. No port arc was held against them.
- The SDC views are written as the flow reads them, with both corners loaded, so their
  ``set_driving_cell`` lines name the SS library. A top that times FF alone must change them.
- The chain list and the check follow the chains by the same rule, over buffers and inverters,
  the first in the routed database and the second in the Verilog netlist. Both are also held to
  the stitching stage's own list.

Release 1.3
-----------

``make grade-views`` wrote the hand-off views of the 1.5 GHz grade into ``build/grade/views/``
from the development build of the grade (``final.def`` sha256 ``8750997fb886...``,
``final.v`` ``355e0caf40c0...``, ``scan_chains.txt`` ``f1fc2874b8de...``), whose final DEF is
that of the signing run. The func and mbist sessions read ``constraints/func_1500.sdc`` and
``mbist_1500.sdc``, so their SDC views carry ``clk`` at 666.6 ps and their Liberty models are
those of 1.5 GHz; shift and capture are those of the released files. Each model is written in a
session of its own, one corner at a time. ``make check-views`` (within the target) passed with
0 failures: 503 signal pins in 31 ports compared with both netlists, the DEF, the interface and
the 8 timing models, and no arc over its budget. The least margins against the port budgets:

.. code-block:: text

   budget func ss: 928 arcs, 0 over budget; least margin in ps: 7.7 (clock, clk minimum period),
     39.6 (input hold, mdl_data[35]), 32.4 (input setup, mdl_valid), 75.4 (output hold, score_data[27]),
     4.7 (output setup, score_data[36])
   budget func ff: 928 arcs, 0 over budget; least margin in ps: 167.8 (clock, clk minimum period),
     18.7 (input hold, mdl_data[74]), 174.2 (input setup, lv_valid), 31.6 (output hold, score_data[27]),
     143.3 (output setup, tdo)

The netlist tests of the grade write the same views into ``build/grade/tests_netlist/views/``
and check them there; in signoff-12 (commit 0d472e3) that check gave the same margins.
