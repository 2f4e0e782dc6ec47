Test vectors
============

``make test-vectors`` writes the TAP and memory-test sequence of Levee-RNK as a vector file, one
line a ``tck`` cycle, and ``make test-vectors-replay`` replays it on the final netlist. The file
resets the TAP, reads ``IDCODE``, tests macro 14 and then all 24 macros, and reads
``MBIST_STATUS`` after each test with done set and fail clear. Its waits cover a core clock down
to the ``tck`` frequency. The sequence and the file format are in the test procedures document
(Levee-RNK test procedures, Memory test).

Method
------

The replay copies ``build/levee_rnk/final.v`` into its run folder and simulates it in four
states with the kit's cell models, the macro models of ``tests/models/`` and no cell delays.
The testbench asserts the three resets, releases ``rst_n``, ``rr_rst_n`` and ``trst_n`` in that
order, drives ``tms`` and ``tdi`` at each falling edge of ``tck`` and compares ``tdo`` at the
next rising edge wherever the mask is 1. ``test_mode`` and ``scan_en`` stay 0, ``clk`` and
``rr_clk`` run throughout. Two flops of the netlist, the TAP's start toggle and the memory
test's running flag, are watched to measure each test in core cycles. They take no part in the
pass or fail.

The target replays the file twice, with ``clk`` at 0.7092 ns and with ``clk`` at 10 ns, which
is the lowest clock ratio (1) that the waits cover. ``tck`` is 10 ns in both. Each run passes only on exit
0 with ``VECTORS PASS`` as its last line.

Result
------

On the final netlist of the current flow (sha256 ``3320fcd9d9ce...``), with the file written by
the default settings (macro 14, ratio 1):

.. code-block:: text

   [test-vectors] macro 14: update at cycle 73, status capture at cycle 1992, 1919 tck cycles for a test of 1824 core cycles
   [test-vectors] all 24 macros: update at cycle 2065, status capture at cycle 4790, 2725 tck cycles for a test of 2592 core cycles
   [replay] memory test started in tck cycle 73: running 1 after 4 core cycles, in tck cycle 73
   [replay] memory test started in tck cycle 73: running 0 after 1821 core cycles, in tck cycle 202
   [replay] memory test started in tck cycle 2065: running 1 after 4 core cycles, in tck cycle 2065
   [replay] memory test started in tck cycle 2065: running 0 after 2589 core cycles, in tck cycle 2248
   [replay] replay: 4894 tck cycles, 4884 compared, 0 mismatches, 69013 core cycles, 48.9 us
   [test-vectors] replay: exit 0, 5 s, VECTORS PASS
   [test-vectors] replay_slow: exit 0, 2 s, VECTORS PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Vectors
     - 4,894 ``tck`` cycles, 4,884 compared
   * - Memory test of macro 14, start toggle to done
     - 1,821 core cycles
   * - Memory test of all 24, start toggle to done
     - 2,589 core cycles
   * - Memory test of macro 3, start toggle to done (file written with ``--macro 3``)
     - 2,589 core cycles
   * - Whole file at ``clk`` 0.7092 ns
     - 69,013 core cycles, 48.9 us
   * - Whole file at ``clk`` 10 ns
     - 4,895 core cycles
   * - ``test-vectors-fail`` from an empty run folder, both replays and the failing one
     - 13.9 s and 14.9 s wall in two runs, at most 0.31 GB

At the nominal clocks the test of all 24 ended in ``tck`` cycle 2,248, and the status read
captured in cycle 4,790. With ``clk`` at 10 ns it ended in cycle 4,654, 136 cycles before that
capture. The generator's model gives 3 core cycles more than the measured length of each test.
The same testbench on the RTL (defining ``VECTORS_RTL``, which names the RTL flops for the two
probes) passed by hand at 0.7092 ns with the same test lengths.

The default file was also replayed by hand at other ``clk`` periods, with ``tck`` at 10 ns:

.. list-table::
   :header-rows: 1

   * - f_clk / f_tck
     - ``clk`` period (ns)
     - Core cycles
     - Result
   * - 24
     - 0.41667
     - 117,484
     - pass
   * - 14.1
     - 0.7092
     - 69,013
     - pass
   * - 5
     - 2.0
     - 24,472
     - pass
   * - 2
     - 5.0
     - 9,789
     - pass
   * - 1
     - 10.0
     - 4,895
     - pass
   * - 0.97
     - 10.30928
     - 4,747
     - pass, inside the 5% margin
   * - 0.9
     - 11.11111
     - 4,405
     - fail, 25 mismatches from cycle 2,007 (done bit 14 still 0)

The file written for the nominal ratio (``VECTORS_RATIO=14``) has 588 ``tck`` cycles and passed
both replays, at 0.7092 ns and at 0.7143 ns.

Failing inputs
--------------

``make test-vectors-fail`` replays the file with the expected ``tdo`` of the last done bit in
the final status read inverted. It passes only when that replay fails and names that cycle:

.. code-block:: text

   [test-vectors] flipped.vec: cycle 4814: expected tdo 1 changed to 0
   [replay_flipped] mismatch in tck cycle 4814: tdo is 1, expected 0
   [replay_flipped] replay: 4894 tck cycles, 4884 compared, 1 mismatches, 69013 core cycles, 48.9 us
   [test-vectors] replay_flipped: exit 1, 4 s, VECTORS FAIL
   [test-vectors] the flipped bit failed the replay at cycle 4814, as it must

These bad inputs ran once by hand, each in its own folder under the build folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - bitvector macro model with bit 21 of every word stuck at 0 (the fault patch
       ``tests/faults/regfile_stuck_bit.patch`` applied to a copy), through
       ``VECTORS_MACRO_MODELS``
     - both replays exit 1 with ``VECTORS FAIL``, 34 and 17 mismatches, the first at cycle 125
       (fail bit 14 in the status read while macro 14 runs) and at cycle 2,031 (fail bit 14
       after it)
   * - cycle 100 written as ``100 0 0 O 1``
     - exit 1, ``not a vector line for cycle 100``
   * - the file cut after its 2,000th line
     - exit 1, ``holds 1975 vectors, its header gives 4894``
   * - a vector file that does not exist
     - exit 1, ``cannot be opened``

Not checked
-----------

- The cells run without delays, so the replay shows the sequence and the expected ``tdo`` of the
  netlist, not its timing.
- The start and done edges are measured at two named flops of the netlist. A netlist that
  renames them stops the replay at compile time.
- Only macro 14, macro 3 (once) and all 24 were replayed. A failing macro was seen only through
  the model fault, which fails 16 bitvector macros at once.
- Above a ratio of 24 the done bit may no longer trail its fail bit by a ``tck`` period. No
  replay ran there.
