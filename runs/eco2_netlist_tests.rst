Release 1.2 netlist tests
=========================

Release 1.2 is the 1.1 layout with spare cells and the metal-only patch of ECO 2, which changes
the memory test: element 5 reads each word twice in a row, and during a read the write data is
the complement of the expected word. ``make eco2-netlist-tests`` runs the netlist tests of 1.1
on the 1.2 final netlist and chain list, with the 1.2 patched RTL, the patched macro and cell
models and the patched vector generator. Each test writes into a folder of its own under
``build/eco2/tests_netlist``, and every test runs even after another has failed. The target
checks at the end that the netlist and the chain list did not change during the run.

The run took place on 2026-12-22 from 19:51 to 20:10 UTC. The final netlist was not rebuilt for
it, and its checksum was the same at the end.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256 (first 12 digits)
   * - ``build/eco2/final.v``
     - b8d1ea2d9eff
   * - ``build/eco2/scan_chains.txt``
     - 6400594a0a0b
   * - ``build/eco2/src/tests/models/fakeram_256x128.sv``
     - 9a06d325ec51
   * - ``build/eco2/src/tests/models/fakeregfile_128x64.sv``
     - bd71507e137e
   * - ``build/eco2/src/tests/models/asap7_cells.sv``
     - 5417eba780ca
   * - ``build/eco2/src/tests/vectors/make_vectors.py``
     - 0cdbac0fd460
   * - ``tests/vectors/vectors_tb.sv``
     - 182af134f91a
   * - ``tests/vectors/mbist_faults.py``
     - 66f01d29eca5
   * - ``eco/eco2/netlist.mk``
     - 4c024fc9c498

Summary
-------

``build/eco2/tests_netlist/tests.txt``:

.. code-block:: text

   scan-shift: pass, 2 s
   scan-capture: pass, 41 s
   scan-capture-full: pass, 268 s
   four-state: pass, 3 s
   eco2-netlist-vectors-r1: pass, 16 s
   eco2-netlist-vectors-r14: pass, 8 s
   mbist-grade: pass, 748 s
   views: pass, 32 s
   check-views: pass, 13 s
   inputs: unchanged during the run

The whole target took 18 min 53 s of wall time (93 CPU minutes) beside other jobs on the
machine, with at most four simulation threads or grading jobs at a time.

Before the run, ``make -n`` showed that none of the sub-makes, which get
``BUILD=build/eco2`` on their command line, would run a flow rule. They only copy the netlist,
chain list and routed database into the run folders. The sub-makes print warnings that
``Makefile`` and ``eco/eco2/eco2.mk`` both have recipes for ``build/eco2/synth.v``,
``final.odb`` and ``final.gds``. No test target depends on these files.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - 1.2, this run
     - 1.1 (signoff-7)
   * - scan shift, every chain
     - 16 chains, 4,890 flops, 45 lockups, 630 ``tck`` cycles, 323 to 326 bits a chain, SCAN PASS
     - the same figures
   * - scan capture against the 1.2 RTL
     - 48,900 bits, 0 mismatches; 2,656 of 2,720 macro input values observed
     - 48,900 bits, 0 mismatches
   * - capture grading, fast
     - pin faults 1,184 of 2,720, branch faults 1,472 of 1,472
     - the same
   * - full shift-out sample
     - 244 faults, 158 detected, every verdict as in the fast grading
     - the same
   * - reset runs in four states
     - 3 passed, 0 failed
     - 3 passed
   * - TAP vectors, ratio 1
     - 5,297 ``tck`` cycles, IDCODE 0x34C5_2001; both replays pass, the flipped copy fails at
       cycle 5,217
     - 4,894 cycles, IDCODE 0x24C5_2001, flipped copy fails at cycle 4,814
   * - TAP vectors, ratio 14
     - 617 ``tck`` cycles; both replays pass, the flipped copy fails at cycle 537
     - not part of the 1.1 netlist tests
   * - memory-test grading, whole list
     - 1,534 of 1,536 detected; 9 controls as required
     - sample of 136, 133 detected
   * - hand-off views and their check
     - PASS, 0 failures
     - PASS

The chains and the capture are those of 1.1: ECO 2 changes no chain, and the spare cells are in
no chain (``36 spare flops in no chain in the netlist``, check-views). Scan capture ran with the
1.2 macro models, and none of them reported an error.

.. code-block:: text

   [scan-capture] scan capture: 10 patterns, 16 chains, 4890 flops, 48900 bits compared, 0 masked, 0 mismatches
   [scan-capture] pin faults: 1184/2720 (43.5 %) detected; branch faults: 1472/1472 (100.0 %) detected
   [scan-capture-full] full shift-out sample: 244 faults, 158 detected, 244 verdicts agree with the fast grading

Vectors
~~~~~~~

Both files were written by the patched generator from the 1.2 RTL list, and both expect
0x34C52001 in the DR scan after the TAP reset (``# IDCODE 0x34C52001 as the reset instruction``,
which the target checks). Each file was replayed at the core clock (``clk`` 0.7092 ns) and with
``clk`` slowed to the file's lowest ratio.

.. code-block:: text

   [replay] memory test started in tck cycle 73: running 0 after 1949 core cycles, in tck cycle 211
   [replay] memory test started in tck cycle 2199: running 0 after 2845 core cycles, in tck cycle 2400
   [replay] replay: 5297 tck cycles, 5287 compared, 0 mismatches, 74695 core cycles, 53.0 us
   [replay_slow] replay: 5297 tck cycles, 5287 compared, 0 mismatches, 5298 core cycles, 53.0 us
   [replay_flipped] mismatch in tck cycle 5217: tdo is 1, expected 0
   [test-vectors] the flipped bit failed the replay at cycle 5217, as it must

.. list-table::
   :header-rows: 1

   * - Ratio
     - Vectors
     - Macro 14, start to done
     - All 24, start to done
     - Replays
     - Flipped copy
   * - 1
     - 5,297 ``tck``, 5,287 compared
     - 1,949 core cycles
     - 2,845 core cycles
     - PASS at 0.7092 ns and at 10 ns
     - FAIL at cycle 5,217
   * - 14
     - 617 ``tck``, 607 compared
     - 1,949
     - 2,845
     - PASS at 0.7092 ns and at 0.7143 ns
     - FAIL at cycle 537

The fault-free replays of the grading tested each of the 24 macros alone at ratio 14. Every store
took 2,845 core cycles from start to done and every bank 1,949, and the test of all 24 took
2,845. A store file has 684 ``tck`` cycles (646 in 1.1) and a bank file 617 (588).

Memory-test grading
-------------------

The grading ran on every pin fault that the capture run leaves undetected
(``MBIST_GRADE_FAULTS=all``, 4 jobs), with nine control faults that capture detects. The file
``scan_capture/in/faults.txt`` was read to see that the fault numbers name the same faults as in the 1.0 and
1.1 records: 286 is ``bank_e0`` ``wmask_in[63]`` at 0 on ``_08132_``, 319 ``bank_e0`` ``wen_in``
at 1 on ``_07824_``, 137 ``lv_o0`` ``we_in`` at 1 on ``_20905_``, 959 and 1439 the ``wen_in``
of ``bank_e4`` and ``bank_e7`` at 1 on ``net7979`` and ``net9936``, and 17 ``fs_e0`` ``we_in``
at 1 on ``_12475_``, a net with other loads.

.. code-block:: text

   [mbist-grade] 1536 of 1536 listed faults and 9 control faults on 24 macros, netlist sha256 b8d1ea2d9eff
   [mbist-grade] fault-free replays: 24 vector files passed
   [mbist-grade] control fault 286 (bank_e0 wmask_in[63] stuck at 0, net shared, detected by capture, must be detected): detected, fail 8 in cycle 119 (while, single+all), tdo x
   [mbist-grade] control fault 319 (bank_e0 wen_in[0] stuck at 1, net shared, detected by capture, must be detected): detected, fail 8 in cycle 256 (after, single+all), tdo 1
   [mbist-grade] control fault 17 (fs_e0 we_in[0] stuck at 1, net shared, detected by capture, must be missed): not detected
   [mbist-grade] control fault 77 (fs_o1 we_in[0] stuck at 1, net shared, detected by capture, must be missed): not detected
   [mbist-grade] memory test: 1534/1536 (99.9 %) of the graded faults detected
   [mbist-grade] capture or memory test: 2718/2720 (99.9 %) pin faults detected (1184 by capture, 1534 more by the memory test)
   [mbist-grade] 1536 fault replays, 1.8 s each on average, 3.0 s at most, 742 s wall with 4 jobs

The 1.1 memory test was graded on the whole list only on the 1.0 netlist, whose memory test is
the same. On the 1.1 netlist it was graded on the default sample and on the eight write-mask
faults that the 1.1 hold repair added to the list (run records Memory test fault grading and
ECO 1: batch latency register).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 memory test, whole list of the 1.0 netlist
     - 1.2 memory test, whole list of the 1.2 netlist
   * - ``wmask_in``, bits 0 and 32
     - 64 of 64
     - 64 of 64
   * - ``wmask_in``, other bits
     - 998 of 998
     - 1,006 of 1,006
   * - ``raddr_in``
     - 224 of 224
     - 224 of 224
   * - ``waddr_in``
     - 224 of 224
     - 224 of 224
   * - ``wen_in``
     - 2 of 4
     - 2 of 4
   * - ``addr_in``
     - 12 of 12
     - 12 of 12
   * - ``we_in``
     - 1 of 2 (137 missed)
     - 2 of 2
   * - all
     - 1,525 of 1,528 (99.8 %)
     - 1,534 of 1,536 (99.9 %)
   * - detected through an x fail bit only
     - 534
     - 538
   * - capture or memory test
     - 2,717 of 2,720
     - 2,718 of 2,720

On the 1.1 netlist the default sample gave 133 of 136, with the same three faults missed (137,
959 and 1439), and the eight added write-mask faults were all detected.

Controls
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Required
     - 1.1 memory test
     - 1.2 memory test
   * - 286, ``bank_e0`` ``wmask_in[63]`` at 0
     - detected
     - detected (1.0 and 1.1 netlists)
     - detected, fail bit 8 first in the status read during the test, tdo x
   * - 319, ``bank_e0`` ``wen_in`` at 1, the net that also enables the write clock gate
     - detected
     - missed, replay passed (1.0 netlist, run as a failing input)
     - detected, fail bit 8 after the test, tdo 1
   * - 37, 57, 97, 117, 157, ``we_in`` at 1 of ``fs_e1``, ``fs_o0``, ``lv_e0``, ``lv_e1``, ``lv_o1``
     - detected
     - not planted
     - detected, the store's fail bit after its test, tdo 1
   * - 17 and 77, ``we_in`` at 1 of ``fs_e0`` and ``fs_o1``
     - missed
     - not planted
     - not detected

A store compares only while ``mem_we`` is 0. In the 1.2 netlist the ``we_in`` nets of ``fs_e0``
and ``fs_o1`` also reach the D input of the store's ``compare_q`` through two cells, so a 1 on
them blocks every compare, and the store's fail bit cannot rise whatever the macro returns. On
the other five stores the compare enable branches off before the net at the pin, so the fault
reaches a write and not the compare. All seven were first planned as must-miss controls, and a
trial run of 12 faults in ``build/eco2/tests_netlist/trial`` detected those five, so they are
now required to be detected.

Faults the memory test cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Redundant faults, which no test can see at the pin of the macro model:

.. list-table::
   :header-rows: 1

   * - Fault
     - Pin
     - Reason
   * - 959, 1439
     - ``wen_in`` of ``bank_e4`` (``net7979``) and ``bank_e7`` (``net9936``) stuck at 1
     - A hold buffer drives the pin, and the write clock gate takes its enable before it. The
       gate clocks the macro only when that enable is 1, so the fault makes no write. The
       model reports the pin at 1 in every read (14 reports), which a tester cannot see.

Capture-only faults, which capture detects and the memory test misses:

.. list-table::
   :header-rows: 1

   * - Fault
     - Pin
     - Reason
   * - 17, 77
     - ``we_in`` of ``fs_e0`` (``_12475_``) and ``fs_o1`` (``_12759_``) stuck at 1
     - The net also feeds the store's compare enable, so no read is compared.

The 1.1 miss of a store write enable stuck at 1 that reaches the macro is gone: fault 137
(``lv_o0``, the one such fault of the list) reads fail bit 6 as 1 after the test of ``lv_o0``
and after all 24, and fault 319 reads fail bit 8 as 1.

Failing inputs
~~~~~~~~~~~~~~

``tests/vectors/mbist_faults.py`` now takes controls that must be missed, as
``--control-missed N`` or as ``N:missed`` in ``--control`` (the make target passes the one list
``MBIST_GRADE_CONTROL``). It writes the summary and then fails if a must-miss control is
detected or a must-detect control is missed.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``MBIST_GRADE_CONTROL=286:missed,319,17:missed``, faults 137, 959 and 1439
     - ``control fault 286 must be missed, it was detected``, exit 2 from make, in 20 s
   * - the script by hand, ``--control 17 --control-missed 77``, fault 959
     - ``control fault 17 must be detected, it was not detected``, exit 1, in 9 s

Not run or not checked
----------------------

- ``signoff run`` of any configuration was not part of this work, nor were the layout checks.
- Only nine of the 1,184 pin faults that capture detects were planted for the memory test.
  The other 1,175 are not graded by it, so the list of capture-only faults holds the two that
  were planted and found. Other faults of that kind, for example on the other store and bank
  enables, are not excluded.
- 538 detections rest on an x fail bit in four states, as in 1.1. None was confirmed with
  random macro contents in this run. A later grading with random contents (run record Memory
  test grading with random macro contents) found all 538 with a definite fail bit, and graded
  the 1,175 capture-detected faults left out here.
- The replays run without cell delays, at one ratio (14) for the grading and at ratios 1 and 14
  for the vector files.
- ``eco/eco2/eco2.mk`` already includes ``eco/eco2/netlist.mk``, so the run used plain
  ``make eco2-netlist-tests``. The stamp ``build/eco2/src/patched`` depends on every file of
  ``tests/vectors``, so the change to ``mbist_faults.py`` made the patched sources stale, and
  the target copied and patched them again at 19:51 before the tests. The sources and patches
  were those of the working checkout at that time.
