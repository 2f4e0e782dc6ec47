Scan capture simulation
=======================

In test mode, with ``SCAN_CTRL[2]`` at 1, each macro's read data is replaced by an XOR mix of
its inputs after the memory-test multiplexer, so that scan capture can observe the write mask,
address and enable paths into the 24 macros. ``make scan-capture`` loads 10 patterns into the 16
chains of the final netlist, gives one capture edge per pattern, shifts the response out and
compares it with a response that the RTL computed from the same state. It then grades stuck-at
faults on the 1,360 macro inputs of the mask, address and enable classes. ``make
scan-capture-full`` repeats a sample of those faults with the whole shift-out.

The runs below used this netlist and chain list:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/levee_rnk/final.v``
     - ``3320fcd9d9ceb454e1d98a3c2af22b4c645d0a021e327c99d12fa15c1bd0b84e``
   * - ``build/levee_rnk/scan_chains.txt``
     - ``9730ddde0aa56ddae9bbc4247d644c01847f215302f04309a70ab377e4c5fddd``

Method
------

The target copies the netlist and chain list into its run folder (``CAPTURE_DIR``, by default
``build/levee_rnk/scan_capture``) and takes these steps:

- ``tests/scan/capture_patterns.py`` numbers the 4,725 chain flops from ``scan_in``, maps each
  to the RTL register and bit that its name keeps, and writes the patterns and the includes of
  both testbenches.
- ``tests/scan/capture_faults.py`` reads the netlist copy and writes the fault list, the sample
  for the full runs, and for each chain flop the value it will take at the capture edge.
- The RTL of ``design.json`` runs in the simulator with ``tests/models/`` for the instantiated
  cells and the macros (``tests/scan/capture_rtl_tb.sv``). For each pattern the state is written
  straight into the registers, the capture edge is given, and the registers are read into
  ``expected.txt``. Its assertions are dropped, because a loaded state need not follow the
  functional sequences they watch.
- The netlist runs with the kit's cell models, from X and without delays
  (``tests/scan/scan_capture_tb.sv``). It shifts 296 cycles per pattern, compares every flop of
  the previous response at ``scan_out``, and grades the faults before each capture edge.
- The run passes only when the simulator exits with 0, its last line is ``CAPTURE PASS`` and
  ``tests/scan/capture_report.py`` finds no open problem.

The expected response therefore does not rest on the equivalence proof, which holds
``test_mode`` at 0. The clock gates and multiplexers of the RTL run are the behavioural models
of ``tests/models/asap7_cells.sv``, those of the netlist run the kit's own.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1, set while ``tck`` is low before the first shift
     - 1
   * - ``scan_en``
     - 1
     - 0 from the falling edge before the capture edge
   * - ``tck``
     - 10 ns period
     - one rising edge
   * - ``tms``
     - 1
     - 1
   * - ``trst_n``, ``rr_rst_n``
     - 1, ``trst_n`` pulsed once at the start
     - a 1 ns pulse low while ``tck`` is low before the edge
   * - ``rst_n``
     - 1
     - 1
   * - ``clk``, ``rr_clk``
     - 0
     - 0
   * - data, valid and ready inputs
     - pattern value
     - pattern value

Notes on the test structure:

- ``SCAN_CTRL`` leaves the ``trst_n`` pulse at 0b111 and the TAP stays in Test-Logic-Reset, so
  both capture gates pass the edge, both clock multiplexers give ``tck``, and the core and ring
  domains capture together. A domain held by a 0 enable is not exercised.
- The lockup latches are open while their clock is low. They add no shift cycle and hold no
  captured state.
- Every flop passes ``QN``. The load and the unload apply the ``inverted`` column of each flop
  and of each ``scan_out``, and the state words hold register values.

Registers outside the chains are not observed, and are held as follows:

.. list-table::
   :header-rows: 1

   * - Registers
     - Handling
   * - TAP (176 flops, ``u_tap``)
     - held in Test-Logic-Reset. ``start_select`` has no reset, so the patterns keep
       ``u_mbist.ack_q`` equal to ``start_q`` and no memory test starts. A variant that started one
       gave 357 unknown bits in the RTL response.
   * - reset synchronizers (8 flops)
     - bypassed in test mode, every reset follows its pin
   * - ``u_mbist.tap_seen``, ``u_regs.ring_seen``
     - set by the pulse on ``trst_n`` and ``rr_rst_n`` before each edge, in both runs
   * - ``stage_age`` and ``write_age`` of both compare lanes, bit 16 (``tree[0]``) of
       ``lane_e_node`` and ``lane_o_node``
     - read by assertions only or unused, removed by synthesis, unknown in the RTL run
   * - macro contents and read data
     - every ``compare_q`` is 0 in the patterns, so no comparator reads a macro. Without that
       constraint two RTL captures from the same state differed.

Patterns
--------

The patterns are a random fill with constraints. Every pattern keeps the constraints above,
keeps ``u_mbist.running`` at 0, and sets the extraction stages so that bank read data reaches
``leaf_e``, ``leaf_o``, ``value_e`` and ``value_o``. Half of the bin groups take feature buffer 0
and half buffer 1. The exit-leaf search only sees the highest set bit of each 32-bit half. Every
document therefore fails in the bank patterns, and ``pair_fail_data`` cancels the control bits, so
the bypass word is 0 and a flip of any bit from 1 to 31 moves the leaf.

.. list-table::
   :header-rows: 1

   * - Patterns
     - Banks
     - Feature stores
     - Leaf stores
   * - p0, p5
     - control and mask all 0, then all 1
     - write buffer 0
     - write E0
   * - p1, p6
     - random control and mask, bypass word 0
     - write buffer 1
     - write E1
   * - p2, p7
     - random
     - read buffer 0
     - write O0
   * - p3, p8
     - random control and mask, bypass word 0
     - read buffer 1
     - write O1
   * - p4, p9
     - memory-test side of every mux, all 0, then address, enables and mask all 1
     - the same
     - the same

Patterns 5 to 9 load the complement of the address and control registers of patterns 0 to 4.
Ten patterns give each enable both values while its store is observed, and each address and
mask bit both values in each mode. The RTL run checks this. It forces each macro input bit in turn
to the value it does not have and repeats the capture, and the value counts as observed when
the response changes:

.. code-block:: text

   [scan-capture] rtl capture: 10 patterns of 4725 registers, 14953 bits changed by the capture, 0 unknown
   [scan-capture] RTL: 2656 of 2720 macro input values observed, 64 not observable (bank word bits 0 and 32), 0 missed by the patterns

The 64 values that no pattern can observe are bits 0 and 32 of the write mask of each bank. The
exit-leaf search gives leaf 31 both for an all-zero bitvector and for one with only bit 0 set,
so bit 0 of each half never reaches a register. Synthesis removed its bypass term for that reason.
Patterns p7 to p9 observed no value first, and they are kept for the memory-test side and the
complements.

Fault grading
-------------

A fault is the net at a graded pin stuck at 0 or 1, forced on the net so that every load of it
sees the value. 16 register files of 64 + 7 + 7 + 1 + 1 pins and 8 stores of 8 + 1 + 1 pins
give 1,360 pins and 2,720 faults. Where the net feeds the macro alone, two more faults are put
on its branch net. That is the first net back through buffers and inverters that also feeds other
cells.

The fast grading uses the tck-low time before each capture edge. It forces each open fault, reads
the value every chain flop will take (D, or the old state where a clock gate is closed), and
compares it with the expected response. A fault that changes no captured bit cannot change
``scan_out``. The macro inputs lie on neither the shift path nor a chain flop's clock, and the
macro read data is replaced in test mode. Each pattern also checks that the prediction of the
good netlist matches the expected response and that the state returns after each release.

The full runs take a sample: one random bit of every pin class of every macro with both stuck
values (208 faults), and one branch net of each of the 18 macros that have any (36 faults). Each
fault runs all 10 patterns through the shift on a copy of the netlist whose faulty net is cut
from its driver and tied to the stuck value. A force held through a whole run slowed the
simulator about 20 times, hence the cut.

.. code-block:: text

   [scan-capture] scan capture: 10 patterns, 16 chains, 4725 flops, 47250 bits compared, 0 masked, 0 mismatches
   [scan-capture] fault grading: 2656 of 4184 faults detected
   [scan-capture] pin faults: 1192/2720 (43.8 %) detected; branch faults: 1464/1464 (100.0 %) detected
   [scan-capture] exit 0, 121 s, CAPTURE PASS
   [scan-capture-full] full runs: 244 faults, 158 detected, 0 runs without a result
   [scan-capture-full] full shift-out sample: 244 faults, 158 detected, 244 verdicts agree with the fast grading

Every captured bit matched the RTL. Both methods agreed on all 244 sampled faults, of which 122
pin and 36 branch faults were detected and 86 pin faults were not.

.. list-table::
   :header-rows: 1

   * - Class
     - Pin faults
     - Detected
     - On nets with other loads
     - Detected there
     - Branch faults detected
   * - ``wmask_in``
     - 2,048
     - 986 (48.1 %)
     - 986
     - 986
     - 998 of 998
   * - ``raddr_in``
     - 224
     - 0
     - 0
     - 0
     - 224 of 224
   * - ``waddr_in``
     - 224
     - 0
     - 0
     - 0
     - 224 of 224
   * - ``ren_in``
     - 32
     - 32 (100 %)
     - 32
     - 32
     -
   * - ``wen_in``
     - 32
     - 28 (87.5 %)
     - 28
     - 28
     - 4 of 4
   * - ``addr_in``
     - 128
     - 116 (90.6 %)
     - 116
     - 116
     - 12 of 12
   * - ``we_in``
     - 16
     - 14 (87.5 %)
     - 14
     - 14
     - 2 of 2
   * - ``ce_in``
     - 16
     - 16 (100 %)
     - 16
     - 16
     -
   * - all
     - 2,720
     - 1,192 (43.8 %)
     - 1,192
     - 1,192
     - 1,464 of 1,464

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin faults
     - Detected
   * - ``bank_e1`` to ``e3``, ``e6``, ``bank_o0``, ``o2`` to ``o4``, ``o6``, ``o7``
     - 160 each
     - 68 (42.5 %)
   * - ``bank_e4``, ``e7``, ``bank_o1``, ``o5``
     - 160 each
     - 66 (41.3 %)
   * - ``bank_e5``
     - 160
     - 56 (35.0 %)
   * - ``bank_e0``
     - 160
     - 46 (28.8 %)
   * - ``fs_e0`` to ``fs_o1``, ``lv_e0``, ``lv_o1``
     - 20 each
     - 20 (100 %)
   * - ``lv_o0``
     - 20
     - 18 (90 %)
   * - ``lv_e1``
     - 20
     - 8 (40 %)

Undetected faults
-----------------

Every fault on a net that also feeds other cells was detected, and so was every branch fault.
The 1,528 undetected pin faults are all on nets that feed the macro alone. The full list, with
the reason for each fault, is ``undetected.txt`` in the run folder.

.. list-table::
   :header-rows: 1

   * - Pins
     - Faults
     - Reason
   * - ``wmask_in[0]`` and ``[32]`` of all 16 banks
     - 64
     - not observable, as above. An ``AO21``, ``OAI21`` or ``AO32`` (a ``BUFx2`` on one pin)
       drives the net, which feeds the macro alone.
   * - ``raddr_in`` and ``waddr_in``, all 7 bits of all 16 banks
     - 448
     - an ``INVx1`` (``BUFx2`` on three ``waddr_in`` bits) drives the pin alone, and the bypass
       takes its input, the branch net
   * - ``wmask_in``, the other even bits of every bank, the odd bits 1 to 19 and 31 of
       ``bank_e0``, 21, 25, 27, 29, 53 and 59 of ``bank_e5``, and 23 of ``bank_o1`` and ``bank_o5``
     - 998
     - an ``INVx1``, ``INVx2`` or ``BUFx2`` drives the pin alone, as for the addresses
   * - ``wen_in`` of ``bank_e4`` and ``bank_e7``
     - 4
     - a ``BUFx2`` hold buffer drives the pin alone
   * - ``addr_in[0, 1, 4 to 7]`` of ``lv_e1``, ``we_in`` of ``lv_o0``
     - 14
     - an ``INVx1`` or ``INVx2`` drives the pin alone

The bypass reads each macro input at its last branch point, so the last inverter or buffer and
the wire from it to the pin are beyond its reach by construction. For those 764 pins the branch
faults show that the logic up to that point is observed. Only the memory test, which reads the
macro itself, can cover the last cell. The masked-write element meets the write mask, while
address and enable faults there depend on the March algorithm, which this run does not grade.
R17 is therefore met for the paths up to the branch points and not for the final drivers.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Input
     - Report
   * - fault 286 (``bank_e0`` ``wmask_in[63]`` stuck at 0, net ``_08132_``), graded as detected in
       p1, forced through a good run (``CAPTURE_FORCE=286``)
     - 20 of 47,250 bits differ, first in p1, exit 1, ``CAPTURE FAIL``. The cut copy of the same
       fault in the full runs gave the same 20 mismatches.
   * - copy of ``expected.txt`` with one bit flipped (p3, flop 1000,
       ``u_core.u_compare_e.pair_fail_mask[87]``), given as ``CAPTURE_EXPECTED``
     - 1 mismatch at chain 3 position 113, the good prediction flagged for p3, exit 1,
       ``CAPTURE FAIL``
   * - copy of ``rtl_observed.txt`` with one observed value removed
     - the report names ``fs_e0 addr_in bit 4 at 1`` and exits 1
   * - copy of ``full.txt`` with one verdict flipped
     - the report names fault 296 as disagreeing and exits 1

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Peak memory
   * - ``scan-capture``, 4 threads
     - 68 s on a quiet machine, 121 s beside other jobs. The fast grading takes nearly all of it,
       and the RTL and netlist runs take about 3 s each.
     - 0.49 GB
   * - ``scan-capture-full``, 2 jobs
     - 529 s for 244 faults. A job keeps about two cores busy even with one simulation thread,
       so the two jobs take four.
     - 0.38 GB a job

Not checked
-----------

- The cells run without delays. The netlist agreed with the RTL on every bit, so no capture race
  showed, but capture timing (hold between the two trees on ``tck``) belongs to the timing runs.
- ``SCAN_CTRL`` other than 0b111 is not exercised, because the TAP stays in Test-Logic-Reset.
  Neither a held domain nor the bypass off is simulated.
- Only the chain flops are compared. The primary outputs and ``tdo`` are not.
- The write data pins (``wd_in``, ``wdata_in``) and the clock pins are not graded, and the
  faults are stuck-at faults on nets only.
- The full shift-out ran on a sample of 244 faults. The other 3,940 verdicts come from the fast
  grading alone.
