Levee-RNK test procedures
=========================

Levee-RNK is tested through its north-edge test pins. An IEEE 1149.1 TAP on ``tck`` starts and
reads the memory test of the 24 SRAM macros, which runs on the core clock, and controls the scan
capture. The scan flops of the core and ring domains form 16 chains that shift on ``tck`` with
``test_mode`` at 1. Port timing, the register ring and the streams are in the interface
document (Levee-RNK interface).

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional and memory test
     - Scan shift
     - Scan capture
   * - ``clk``, ``rr_clk``
     - running
     - held at 0
     - held at 0
   * - ``tck``
     - running, clocks the TAP alone
     - clocks the TAP and every chain
     - one rising edge
   * - ``tms``
     - TAP sequence
     - 0
     - 0
   * - ``tdi``
     - TAP sequence
     - any
     - any
   * - ``trst_n``
     - pulsed low at power-up, then 1
     - 1
     - 1
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[15:0]``
     - static
     - chain data
     - any
   * - ``scan_out[15:0]``
     - 0
     - chain data
     - chain data
   * - ``rst_n``, ``rr_rst_n``
     - reset sequence, then 1
     - 1
     - 1, or a pattern value set while ``tck`` is low

Every test input but ``test_mode`` changes at a falling edge of ``tck``. The tester strobes ``tdo`` and
``scan_out`` before the next falling edge, and the project's simulations strobe ``tdo`` at the rising edge.

Power-up and resets
-------------------

The memory test and every TAP access run in functional mode. The block comes out of reset as
follows:

1. Hold ``test_mode``, ``scan_en`` and ``scan_in`` at 0, and every stream ``valid`` and
   ``rr_in_valid`` at 0.
2. Run ``clk``, ``rr_clk`` and ``tck``.
3. Assert ``rst_n``, ``rr_rst_n`` and ``trst_n`` together. The project's vector replay holds them for 16
   core cycles plus 4 cycles each of ``rr_clk`` and ``tck``.
4. Release ``rst_n``, then ``rr_rst_n``, then ``trst_n``. ``trst_n`` rises while ``tck`` is low
   and ``tms`` is 1.
5. Clock five ``tck`` cycles with ``tms`` at 1 and one with ``tms`` at 0. The TAP is then in
   Run-Test/Idle with ``IDCODE`` selected.

The core must leave reset first, because the memory test drops a start that reaches the core
during its reset or in the 3 core cycles after it. ``trst_n`` rises with ``tms`` at 1, so the TAP
stays in Test-Logic-Reset whichever ``tck`` edge comes first. The ring reset has no bearing on
the memory test, and it is released second, as the testbench does. Step 5 also brings a TAP whose
``trst_n`` was never pulsed into Test-Logic-Reset, but such a TAP can pass through Update-DR on
the way and start a memory test, so the pulse is part of every power-up.

Test access port
----------------

The instruction register has 4 bits. Capture-IR loads 0b0001, and ``trst_n`` or the
Test-Logic-Reset state selects ``IDCODE``. Every code that the table does not name selects
``BYPASS``. Data registers shift least significant bit first, and ``tdo`` is 0 outside Shift-IR
and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register length
   * - 0x1
     - ``IDCODE``
     - 32
   * - 0x8
     - ``MBIST_CTRL``
     - 8
   * - 0x9
     - ``MBIST_STATUS``
     - 48
   * - 0xA
     - ``SCAN_CTRL``
     - 3
   * - 0xF and every other code
     - ``BYPASS``
     - 1

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Capture-DR
     - Update-DR
     - Reset
   * - ``IDCODE``
     - ``[31:0]``
     - 0x34C5_2001
     - none
     - constant
   * - ``MBIST_CTRL``
     - ``[4:0]`` select, ``[5]`` start, ``[6]`` running, ``[7]`` 0
     - select, running
     - select, and a test starts when start is 1
     - select 0
   * - ``MBIST_STATUS``
     - ``[23:0]`` done, ``[47:24]`` fail, one bit a macro
     - done and fail through two-flop synchronizers
     - none
     - 0 after ``rst_n``
   * - ``SCAN_CTRL``
     - ``[0]`` core capture, ``[1]`` ring capture, ``[2]`` memory bypass
     - current value
     - all three bits
     - 0b111
   * - ``BYPASS``
     - ``[0]``
     - 0
     - none
     - none

``MBIST_CTRL`` and ``SCAN_CTRL`` take their reset values from ``trst_n`` and also in every cycle
that the TAP spends in Test-Logic-Reset, so holding ``tms`` at 1 also sets ``SCAN_CTRL`` back to
0b111. ``MBIST_STATUS`` lives in the core domain. ``trst_n`` does not clear it, but it aborts a
running test, whose done bits then stay 0.

.. list-table::
   :header-rows: 1

   * - ``IDCODE`` bits
     - Field
     - Value
   * - ``[31:28]``
     - version
     - 0x3
   * - ``[27:12]``
     - part number
     - 0x4C52
   * - ``[11:1]``
     - manufacturer
     - 0, until chip integration assigns one
   * - ``[0]``
     - fixed by IEEE 1149.1
     - 1

This is the ``IDCODE`` of release 1.2, 0x34C5_2001. Release 1.1 had version 0x2 (0x24C5_2001)
and release 1.0 version 0x1 (0x14C5_2001), with the same part number and manufacturer fields.

From Run-Test/Idle an IR scan takes 10 ``tck`` cycles (``tms`` 1, 1, 0, 0, four bits with
``tms`` 1 on the last, then 1, 0). A DR scan of n bits takes n + 5 cycles (``tms`` 1, 0, 0, n
bits with ``tms`` 1 on the last, then 1, 0). Capture-DR is the third of them, and Update-DR acts
on the rising edge of the last.

Memory test
-----------

Macros 0 to 3 are the feature stores, 4 to 7 the leaf-value stores, 8 to 15 bitvector bank E and
16 to 23 bank O. Select 0 to 23 tests one macro, and 24 to 31 tests all of them at once. A store
takes a March C- test of 256 words at 11 operations a word. A bitvector macro takes the same
March on 128 words and two masked-write elements, 15 operations a word. Element 5 reads each
word twice in a row, and during every read the write data is the complement of the expected
word, so a write enable stuck at 1 that reaches a write changes the word and the next read
fails. One operation runs each core cycle, and the stores and the banks have an engine each, so
a test lasts as long as its longest engine.

Release 1.2 introduced the second read and the complemented write data. Up to release 1.1 a
store took 10 operations a word and a bitvector macro 14, and the write data during a read was
the expected word itself.

To test one macro, or all 24:

1. Load IR with 0x8 and shift ``MBIST_CTRL`` = 0x20 + select (0x2E for macro 14, 0x38 for all
   24). Update-DR starts the test.
2. Load IR with 0x9 and shift ``MBIST_STATUS`` once. The done bits of the tested macros read 0,
   which shows that the start reached the core, and their fail bits read 0 unless a read has
   already failed.
3. Wait in Run-Test/Idle (``tms`` at 0) for the test.
4. Shift ``MBIST_STATUS`` again. The tested macros must read done 1 and fail 0.

A start while a test runs is ignored, although its select is still written. The capture of step
1 shows the previous select, with running at 0 once the last test has ended. All done bits of one test rise together, 24 core
cycles after the last engine finishes. After a memory test ``CTRL.run`` is 0, so the register
ring must set it before the next batch (Levee-RNK interface, Streams).

The test was measured in the replays of the vector files on the final netlist of release 1.2,
with ``clk`` at 0.7092 ns and ``tck`` at 10 ns, in run eco2-netlist-tests of 2026-12-22 (run
record Release 1.2 netlist tests). The core cycles count from the ``tck`` edge that toggles the
start to the core edge that ends the test and sets the done bits.

.. list-table::
   :header-rows: 1

   * - Test
     - Start to running (core cycles)
     - Start to done (core cycles)
     - Start to done at 1.41 GHz
     - Run
   * - each bitvector macro alone (8 to 23)
     - 4
     - 1,949
     - 1.38 us
     - the vector replays at ratios 1 and 14 (macro 14) and the fault-free replays of the
       memory-test grading (each macro), eco2-netlist-tests of 2026-12-22
   * - each store alone (0 to 7)
     - 4
     - 2,845
     - 2.02 us
     - the fault-free replays of the memory-test grading, eco2-netlist-tests of 2026-12-22
   * - all 24 macros
     - 4
     - 2,845
     - 2.02 us
     - every replay of eco2-netlist-tests of 2026-12-22

In release 1.1 the same counts were 1,821 core cycles for macro 14 and 2,589 for all 24, in the
replay of the 1.1 final netlist in the signing run signoff-7, and 2,589 for store 3 on the 1.0
netlist, replayed by hand (run record Test vectors). The 1.2 test is one operation a word
longer: 128 cycles for a bank and 256 for a store.

The done bit then takes up to 3 ``tck`` edges to reach Capture-DR. The testbench run ``mbist``,
which polls ``MBIST_STATUS`` until every done bit is set, took 4,584 core cycles for all 24 macros
from the start of its first IR scan to the end of the read that showed them done, on the RTL of
release 1.2 in the bench run of 2026-12-22 (``make eco2-bench``, run record Release 1.2 tests:
memory test with a read that writes the complement). The same figure was 3,837 on the RTL of
release 1.0 in signoff-7, and on that of release 1.1 in the same record. A status read takes 53
``tck`` cycles, so this figure is coarse, and the bench's run ``+mbist_edges`` checks the exact
lengths above.

Clock ratio
~~~~~~~~~~~

A tester cannot poll, so the vector file waits a fixed number of ``tck`` cycles. The waits are
sized for the slowest core clock that the file allows, which is ``clk`` as fast as ``tck``
(f_clk / f_tck of 1). The wait from Update-DR to the final Capture-DR covers the test length of
the generator's model with 5% added, divided by that ratio, plus the 3 synchronizer edges. The memory test raises done
24 core cycles after its last compare, and the design counts on that being more than one ``tck``
period, so f_clk must also stay below 24 times f_tck. At the nominal 1.41 GHz and 100 MHz the
ratio is 14.1.

``make test-vectors VECTORS_RATIO=14`` writes a short file for the nominal clocks (617 ``tck``
cycles in place of 5,297 for release 1.2, and 588 in place of 4,894 for release 1.1), which is
valid only down to that ratio.

Release 1.3 runs ``clk`` at 1.5 GHz, 15 core cycles a ``tck`` cycle. Its netlist tests write
and replay the file at ratio 15 (``build/grade/tests_netlist/vectors_r15/``) and at ratio 1
(``vectors_r1``). The file shifts no chain and depends only on the RTL and the ratio, so at
equal ratios the files of 1.2 and 1.3 are equal. A ratio-14 file of release 1.2 is valid on 1.3,
whose ratio is higher; the ratio-15 file of 1.3 is not valid on 1.2.

Release 1.4, the eight-document derivative, has 16 macros. The banks E4 to E7 and O4 to O7
(macros 12 to 15 and 20 to 23) are not built, and their status slots follow the rules for
absent macros (Levee-RNK interface, Memory test), so ``MBIST_STATUS`` never reads done 0 in all
24 bits. The sequence differs from that of 1.2 in three places besides the present-macro mask:

- ``IDCODE`` is 0x34C5_8001, the part number 0x4C58, in both ``IDCODE`` reads.
- The one-macro test takes bank E3 (macro 11, ``MBIST_CTRL`` = 0x2B), because macro 14 is not
  built.
- The expected status follows the mask. With macro 11 running, done reads 0xF0_F000, after it
  0xF0_F800, with all 16 running 0xF0_F000 again, and after them 0xFF_FFFF, fail 0 throughout.
  The test of all macros still starts with ``MBIST_CTRL`` = 0x38.

The waits are those of 1.2 (1,987 and 2,928 ``tck`` cycles at ratio 1), because the feature
stores keep 256 words and the engines' lengths do not change with the store width. The files
have the 1.2 length, 5,297 ``tck`` cycles at ratio 1 and 617 at ratio 14. In their replays on
the derivative's final netlist the test of macro 11 took 1,949 core cycles and the test of all
16 took 2,845, from the ``tck`` edge that starts it to its done bits (run record Release 1.4:
the derivative's netlist tests). ``make d8-netlist-tests`` writes and replays both files with
the derivative's generator, and ``make d8-views`` puts them beside the views as
``levee_rnk_d8.tap_r1.vec`` and ``levee_rnk_d8.tap_r14.vec``.

Vector file
~~~~~~~~~~~

``make test-vectors`` runs ``tests/vectors/make_vectors.py``, which reads the expected
``IDCODE`` from the TAP RTL of the run's file list. On its own the target writes the file of
release 1.0 into ``build/levee_rnk/vectors/levee_rnk_tap.vec``. Release 1.2 takes the patched
generator (``VECTORS_GENERATOR``), whose waits follow the longer March. Its netlist tests
(``make eco2-netlist-tests``) write the files of release 1.2 from the patched RTL into
``build/eco2/tests_netlist/vectors_r1`` and ``vectors_r14``, and the netlist tests of release
1.1 (``make eco1-tests``) write theirs into ``build/eco1/vectors``. No vector file is committed.
The file holds one line a ``tck`` cycle with five fields separated by spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - cycle
     - ``tck`` cycle number from 0
   * - tms
     - applied at the falling edge of ``tck`` that opens the cycle
   * - tdi
     - applied with ``tms``
   * - tdo
     - expected at the rising edge that follows, written 0 where the mask is 0
   * - mask
     - 1 where ``tdo`` is compared

Lines that begin with ``#`` are comments. The header repeats the format, the conditions before
cycle 0 and the cycle count, and a comment line opens each step. The file starts right after the
power-up sequence above, with ``trst_n`` at 1 and ``tck`` running throughout. The file of
release 1.2 with the defaults (macro 14, ratio 1) holds these steps:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
     - Expected ``tdo``
   * - 0 to 5
     - TAP reset by ``tms``
     - masked in cycles 0 to 4, where the TAP state may be unknown
   * - 6 to 50
     - DR scan of 40 bits with ``IDCODE`` selected by the reset
     - 0x34C5_2001, then the 8 marker bits shifted in first, which shows the length
   * - 51 to 73
     - ``MBIST_CTRL`` = 0x2E, start of macro 14 at cycle 73
     - select 0, running 0
   * - 74 to 136
     - ``MBIST_STATUS``
     - done 0, fail 0
   * - 137 to 2,123
     - wait of 1,987 cycles
     - 0
   * - 2,124 to 2,176
     - ``MBIST_STATUS``, captured at cycle 2,126
     - done 0x00_4000, fail 0
   * - 2,177 to 2,199
     - ``MBIST_CTRL`` = 0x38, start of all 24 at cycle 2,199
     - select 14, running 0
   * - 2,200 to 2,262
     - ``MBIST_STATUS``
     - done 0, fail 0
   * - 2,263 to 5,190
     - wait of 2,928 cycles
     - 0
   * - 5,191 to 5,243
     - ``MBIST_STATUS``, captured at cycle 5,193
     - done 0xFF_FFFF, fail 0
   * - 5,244 to 5,296
     - ``IDCODE`` by IR, then TAP reset
     - 0x34C5_2001

The whole file is 5,297 ``tck`` cycles (53.0 us, 74,695 core cycles at the nominal clocks), of
which 5,287 are compared. The one-macro test takes 2,126 cycles and the test of all 24 takes
3,067. With ``VECTORS_RATIO=14`` the file has 617 cycles, of which 607 are compared. These are
the files of run eco2-netlist-tests of 2026-12-22, replayed there on the final netlist of
release 1.2. ``VECTORS_MACRO`` picks another macro and ``VECTORS_RATIO`` another lowest ratio.

The default file of release 1.1 had 4,894 cycles (4,884 compared), with the one-macro test in
1,992 cycles and the test of all 24 in 2,798, and expected 0x24C5_2001. The file of release 1.0
differs from it only in its two ``IDCODE`` reads, which expect 0x14C5_2001.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``test-vectors``
     - writes the vector file into ``VECTORS_DIR`` (``build/levee_rnk/vectors`` by default)
   * - ``test-vectors-replay``
     - replays the file on the final netlist (``VECTORS_NETLIST``) with ``clk`` at 0.7092 ns,
       and again with ``clk`` slowed to the lowest ratio. Each run passes on exit 0 with
       ``VECTORS PASS`` as its last line.
   * - ``test-vectors-fail``
     - the replay, then the same file with the last done bit of the final status read inverted,
       which must end with ``VECTORS FAIL`` at that cycle

The replay runs ``tests/vectors/vectors_tb.sv`` in four states on the netlist, with the kit's
cell models, the macro models of the release (the patched copies for 1.2) and no cell
delays, as the scan shift simulation does. It applies the power-up sequence above, drives ``tms`` and ``tdi`` at each
falling edge of ``tck`` and compares ``tdo`` at the next rising edge wherever the mask is 1. It
fails on a vector file that cannot be read, on a line that is not a vector of the next cycle and
on a vector count that differs from the header.

Scan
----

With ``test_mode`` at 1 the clock multiplexers put ``tck`` on the core and ring trees, and every
reset synchronizer passes its pin straight through. ``scan_en`` opens every clock gate of the
core and ring registers, so the whole of each chain shifts on every ``tck`` edge. In capture
(``scan_en`` at 0) a domain takes its functional next state only when its enable in
``SCAN_CTRL`` is 1.

.. list-table::
   :header-rows: 1

   * - Part
     - Shift
     - Capture
   * - TAP
     - ``tck``, held in Run-Test/Idle by ``tms`` at 0
     - the same
   * - core registers
     - ``tck``
     - ``tck`` when ``SCAN_CTRL[0]`` is 1, else held
   * - ring stop registers
     - ``tck``
     - ``tck`` when ``SCAN_CTRL[1]`` is 1, else held
   * - macros
     - clocked on ``tck`` whenever the shifted state makes an access
     - read data replaced by a mix of write data, address and enables when ``SCAN_CTRL[2]``
       is 1
   * - reset synchronizers
     - bypassed, each reset follows its pin
     - the same

The TAP flops, the reset synchronizers and the flops with an asynchronous reset are in no chain.
The macros' contents do not survive scan.

Entering scan mode
~~~~~~~~~~~~~~~~~~

1. In functional mode, write ``SCAN_CTRL`` if the capture needs other than 0b111, and leave the
   TAP in Run-Test/Idle with ``tms`` at 0.
2. Stop ``clk``, ``rr_clk`` and ``tck`` low.
3. Set ``test_mode`` and ``scan_en`` to 1, with ``rst_n``, ``rr_rst_n`` and ``trst_n`` at 1.
4. Start ``tck`` with ``tms`` at 0.

``test_mode`` only changes while all three clocks are low, so that no clock multiplexer makes a
runt edge. ``tms`` stays at 0 from here on, because the TAP runs on ``tck`` and a pass through
Test-Logic-Reset would set ``SCAN_CTRL`` back to 0b111. A TAP access in scan mode, such as a new
``SCAN_CTRL`` between patterns, must be made with ``scan_en`` at 1, where it also shifts the
chains, because with ``scan_en`` at 0 every ``tck`` edge is a capture.

Shift and capture
~~~~~~~~~~~~~~~~~

1. Shift as many ``tck`` cycles as the longest chain has flops (307 in releases 1.2 and 1.1,
   296 in release 1.0) with ``scan_en`` at 1, applying ``scan_in`` at each falling edge and strobing
   ``scan_out`` before the next.
2. At a falling edge set ``scan_en`` to 0. The next rising edge is the capture.
3. At the following falling edge set ``scan_en`` to 1 again.
4. Shift the next pattern in while the captured state comes out.

A chain of L flops gives at ``scan_out`` the bit applied L cycles earlier, inverted where the
chain list says so. The lockup latches add no cycle. Each pattern has exactly one capture edge.
``rst_n`` and ``rr_rst_n`` act on the capture edge as synchronous resets of their domains,
while the input readies and ``score_valid`` follow the ``rst_n`` pin at once. A pattern that
uses them sets them while ``tck`` is low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Clock trees
     - ``scan_out``
   * - 0, 14, 15
     - 304
     - 0
     - core
     - as shifted in
   * - 1
     - 306
     - 0
     - core
     - as shifted in
   * - 2, 3
     - 307
     - 0
     - core
     - inverted
   * - 4
     - 307
     - 1
     - core
     - inverted
   * - 5, 6, 7, 8, 9
     - 307
     - 15, 6, 3, 4, 3
     - core and ring
     - inverted
   * - 10, 11, 12, 13
     - 304
     - 2, 5, 5, 1
     - core
     - as shifted in

The table is that of the release 1.1 layout, whose chain list is ``build/eco1/scan_chains.txt``.
Release 1.2 keeps these chains element for element (``build/eco2/scan_chains.txt``), and its 36
spare flops are in no chain. The 16 chains hold 4,763 flops on the core tree and 127 on the ring tree, 4,890 in all, with 45
lockup latches. Ten of the latches sit where chains 5 to 9 enter and leave the ring tree, as in
release 1.0. The other 35 were added by the ECO on hops within one tree that are longer than
50 um, so every such hop of release 1.1 has a lockup. The entry and exit of every chain are
those of release 1.0, where the chains held 295 or 296 flops (4,725 in all) with the ten
crossing latches only.

Leaving scan mode
~~~~~~~~~~~~~~~~~

1. After the last shift, stop ``tck`` low and set ``scan_en`` to 0.
2. With ``clk``, ``rr_clk`` and ``tck`` low, set ``test_mode`` to 0.
3. Start the clocks and go through the whole power-up sequence.

The scan state leaves the datapath, the ring stop, the handshake toggles between the domains and
the memory-test records in arbitrary states, so all three resets are needed before the block is
used or a memory test is started.

Chain list
~~~~~~~~~~

The ECO's scan stage writes the chains of release 1.1 to ``build/eco1/scan_chains.txt``, in the
same form as the chain list of release 1.0 (``build/levee_rnk/scan_chains.txt``). Release 1.2
has the same list in ``build/eco2/scan_chains.txt``, whose comment lines also name the spare
flops. Release 1.3 has chains of its own in ``build/grade/scan_chains.txt`` (``make
grade-flow``), in the same form: the flops and lockups of its own layout, in another order, so
a tester must load the list of the part it meets. It is a tab-separated text file. Lines that begin with ``#`` are comments, the first other line names
the columns, and each further line is one element of a chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - chain number, the index of its ``scan_in`` and ``scan_out`` bit
   * - ``position``
     - 0 at ``scan_in``, counting up to ``scan_out``
   * - ``kind``
     - ``port``, ``flop`` or ``lockup``
   * - ``instance``
     - port or instance name in the final netlist
   * - ``clock_root``
     - the clock multiplexer whose tree clocks the element
   * - ``inverted``
     - 1 where the element holds the complement of the bit shifted in

Every scan flop passes its state on ``QN``, so the inversion alternates from flop to flop. The
``inverted`` value of the ``scan_out`` row says whether the chain end is the complement of
``scan_in``.

Netlist tests
-------------

The netlist tests of release 1.2 ran on its final netlist and chain list against the patched
RTL, with the patched macro and cell models and vector generator, in run eco2-netlist-tests of
2026-12-22 (``make eco2-netlist-tests``, run record Release 1.2 netlist tests), and every one
passed. The signing run signoff-7 ran the netlist tests of release 1.1 (``make eco1-tests``) and
the same scan and vector tests on the release 1.0 netlist. The full shift-out and the
memory-test grading of release 1.0 come from the run records Scan capture simulation and Memory
test fault grading.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2, eco2-netlist-tests
     - Release 1.1, signoff-7
     - Release 1.0
   * - Scan shift of all 16 chains
     - 630 ``tck`` cycles, 323 to 326 bits compared a chain, 0 mismatches
     - the same
     - 608 cycles, 312 or 313 bits a chain, 0 mismatches (signoff-7)
   * - Scan capture, 10 patterns
     - 48,900 bits compared with the RTL response, 0 mismatches
     - the same
     - 47,250 bits, 0 mismatches (signoff-7)
   * - Macro input values observed in the RTL capture
     - 2,656 of 2,720, the 64 others not observable (bank mask bits 0 and 32)
     - the same
     - the same (signoff-7)
   * - Capture grading of the macro pin faults
     - 1,184 of 2,720 (43.5 %)
     - the same
     - 1,192 of 2,720 (43.8 %) (signoff-7)
   * - Capture grading of the branch faults
     - 1,472 of 1,472
     - the same
     - 1,464 of 1,464 (signoff-7)
   * - Full shift-out sample
     - 244 faults, 158 detected, every verdict as in the fast grading
     - the same
     - the same (run record)
   * - Reset runs in four states
     - 3 passed
     - 3 passed
     - 3 passed (signoff-7)
   * - Vector replay at ``clk`` 0.7092 ns, ratio-1 file
     - 5,297 ``tck`` cycles, 5,287 compared, 0 mismatches
     - 4,894 cycles, 4,884 compared, 0 mismatches
     - the same as 1.1 (signoff-7)
   * - Vector replay at f_clk / f_tck of 1
     - 0 mismatches in 5,298 core cycles
     - 0 mismatches in 4,895 core cycles
     - passed (signoff-7)
   * - Ratio-14 file, replayed at 0.7092 ns and at ratio 14
     - 617 ``tck`` cycles, 607 compared, 0 mismatches in both
     - not run
     - not run
   * - Replay with the last done bit inverted
     - fails at cycle 5,217 (ratio 1) and 537 (ratio 14), as it must
     - fails at cycle 4,814, as it must
     - the same as 1.1 (signoff-7)
   * - Memory-test grading of the pin faults that capture leaves
     - all 1,536 faults of the list, 1,534 detected (99.9 %)
     - default sample, 133 of 136 detected (97.8 %) out of a list of 1,536
     - all 1,528 faults of the list, 1,525 detected (99.8 %) (run record)
   * - Pin faults detected by capture or the memory test
     - 2,718 of 2,720 (99.9 %)
     - about 2,717 of 2,720 (99.9 %), scaled from the sample class by class
     - 2,717 of 2,720 (99.9 %) (run record)
   * - Hand-off views and their check
     - PASS
     - PASS
     - PASS (signoff-7)

Release 1.2 keeps the chains, the capture and the list of pin faults that capture misses of
release 1.1. Its memory test misses two faults of that list, 959 and 1439 (``wen_in`` of
``bank_e4`` and ``bank_e7`` stuck at 1). They are redundant, because the write clock gate of the
bank takes its enable before the hold buffer that drives the pin, so a 1 at the pin makes no
write. Releases 1.0 and 1.1 also missed 137 (``lv_o0`` ``we_in`` stuck at 1), because a read
wrote back the word it expected. In release 1.2 a read writes the complement, and 137 is
detected.

The grading also plants faults that capture detects as controls. 286 (``bank_e0``
``wmask_in[63]`` stuck at 0) is detected in every release. 319 (``bank_e0`` ``wen_in`` stuck at
1, on the net that also enables the write clock gate) was missed by the memory test of release
1.0 and is detected in release 1.2. The ``we_in`` faults at 1 of ``fs_e0`` and ``fs_o1`` (17 and
77) are seen by capture alone: their nets also feed the store's compare enable, and a store
compares only while ``mem_we`` is 0, so the fault blocks every compare. The same faults of the
five other stores that have ``we_in`` nets with other loads are detected.

Release 1.1 has eight more pin faults that capture cannot see than release 1.0. The ECO's hold
repair put a ``BUFx2`` in front of four bank write-mask pins (``wmask_in[23]`` of ``bank_e0``,
``[59]`` of ``bank_e4``, ``[61]`` of ``bank_e5`` and ``[33]`` of ``bank_o7``), and each buffer now
drives its pin alone. The bypass reads the net before the buffer, so these pin faults moved to
the list of the memory test and their branch faults were detected instead. Release 1.2 keeps
them, and its memory test detects all eight.

Release 1.3 runs the netlist tests of 1.2 on the grade's final netlist and chain list with
``clk`` at 0.6666 ns (``make grade-netlist-tests``; run record Release 1.3: the 1.5 GHz grade,
Netlist tests): scan shift and capture, the full runs of sampled faults, the four-state reset
runs, the vector file at ratios 1 and 15 with its failing copies, the memory-test grading at
ratio 15 and the views with their check. The grading detects all 1,500 pin faults that capture
misses, and all nine controls, 17 and 77 among them: on the grade's netlist the memory test
sees the ``we_in`` faults at 1 of ``fs_e0`` and ``fs_o1`` too.

Not covered
-----------

- The vector replay runs without cell delays. It shows the sequence and the expected ``tdo`` of
  the final netlist, not its timing, which belongs to the timing runs of the ``mbist`` mode.
- The shift and capture simulations also run without cell delays. Capture was simulated with
  ``SCAN_CTRL`` at 0b111 only, and only the chain flops are compared.
- The vector file covers one single-macro test (macro 14 by default) and the test of all 24.
  In release 1.2 the fault-free replays of the memory-test grading test each of the 24 macros
  alone, at ratio 14 only, and the testbench run ``mbist`` tests each of them on the RTL.
- The default file of release 1.0 was replayed on its final netlist at f_clk / f_tck of 0.97,
  1, 2, 5, 14.1 and 24. The file of release 1.1 was replayed at 14.1 and 1 only, and the files
  of release 1.2 at 14.1 and at their lowest ratios, 1 and 14. Above 24 the done bit may no
  longer trail the fail bit by a ``tck`` period, which matters only for a failing macro and was
  not simulated.
- The memory-test grading plants only a few of the pin faults that capture detects (nine in
  release 1.2), so other faults that capture alone can see are not excluded. In release 1.2,
  538 of its detections rest on a fail bit that reads x in four states.
- The memory-test grading of release 1.1 ran on the default sample of 136 of its 1,536 faults,
  and the combined figure is scaled from it. The sample held none of the eight write-mask
  faults that release 1.1 added to the list; graded on their own on the netlist of signoff-7,
  all eight are detected, four of them only through an unknown fail bit (run record ECO 1:
  batch latency register). On the 1.0 netlist the memory test detected all 998 write-mask
  faults of that kind (run record Memory test fault grading).
