Release 1.2 tests: memory test with a read that writes the complement
=====================================================================

Release 1.2 changes the memory test so that a write enable stuck at 1 that reaches a write is
detected: during a read the write data is the complement of the expected word, and element 5
reads each word twice in a row (store 11, bank 15 operations a word). It also moves ``ID`` to
0x4C52_0310 and ``IDCODE`` to 0x34C5_2001. The RTL patch ``eco/eco2/rtl.patch`` was written
before these runs. This record covers the bench, the macro models, the vector generator and
the evidence that 1.2 finds the fault and 1.1 does not. All runs took place on 2026-12-22
between 17:35 and 18:17 UTC, in one working checkout on top of commit 161fa81.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eco/eco2/tb.patch``
     - Over the 1.1 bench (``tb/levee_rnk_tb.sv`` with ``eco/eco1/tb.patch``): the ``ID`` and
       ``IDCODE`` constants; in the memory-test part, the test timing (bank 15 and store 11
       operations a word, the bank's last compare on edge 1,926 and done on edge 1,949, a
       store's done and that of all 24 on edge 2,845, and the fail edge of a stuck store write
       enable, 2,312); ``mbist_sample`` for select 24; two new tasks, ``test_mbist_edges``
       (``+mbist_edges``) and ``test_mbist_we`` (``+store_we_stuck=N``), which ``test_mbist``
       calls first when their plusarg is given. The MAIN part and the test list are untouched.
   * - ``eco/eco2/tests.patch``
     - Over ``tests/models/fakeram_256x128.sv``, ``tests/models/fakeregfile_128x64.sv`` (March
       monitors: element 5 has 512 and 256 reads, two a word in a row; every read of elements
       1 to 7 must carry the complement of its expected word as write data, else the model
       reports ``March element ... read of word ... with write data ...``) and
       ``tests/vectors/make_vectors.py`` (``MARCH_OPERATIONS`` 11, so 11 and 15 operations a
       word).
   * - ``tests/models/fakeram_256x128.sv`` (in place)
     - ``+store_we_stuck=N``: the store model whose instance path names macro N (``fs_e0`` 0 to
       ``lv_o1`` 7, also in a netlist's escaped names) writes its write data on every enabled
       access, reads included; the read still returns the old word and the March monitor still
       sees the pin. Off without the plusarg. It prints one line when it plants the fault.
   * - ``tools/vectors.mk``
     - ``VECTORS_GENERATOR ?= tests/vectors/make_vectors.py``, used by ``test-vectors`` and
       ``mbist-grade``; the default is the former path.
   * - ``eco/eco2/design.json``
     - Two bench runs added: ``+test=mbist +mbist_edges +watchdog_us=400`` and
       ``+test=mbist +store_we_stuck=3``.
   * - ``eco/eco2/tests.mk``
     - ``eco2-bench10``, ``eco2-we-bench11``, ``eco2-we-replay``, ``eco2-we-pin``,
       ``eco2-vectors``, ``eco2-vectors-old`` and ``eco2-tests``, which runs these with
       ``eco2-bench`` and ``eco2-four-state``. ``ECO2_WE_MACRO`` (3) selects the store of the
       fault runs, and ``ECO2_VECTORS_NETLIST`` (``build/eco2/synth.v``) the 1.2 netlist.

Inputs (sha256, first 12 digits): ``eco/eco2/rtl.patch`` af424d74ede7, ``eco/eco2/tb.patch``
55b7c60fe585, ``eco/eco2/tests.patch`` 83334349fbae, ``tests/models/fakeram_256x128.sv`` (in
place) 16c7db4a7299, the 1.2 synthesis netlist ``build/eco2/synth.v`` 7fd37521ec0d (from ``make
eco2-synth`` at 17:30; not the final 1.2 netlist), the 1.1 final netlist ``build/eco1/final.v``
c99ac4c54bbe.

What was run
------------

``make eco2-tests`` ran every target below once more at the end (18:16), and all of them
passed (summary in ``build/eco2/tests_logs/summary.txt``):

.. code-block:: text

   eco2-bench: pass, 15 s
   eco2-four-state: pass, 4 s
   eco2-bench10: pass, 10 s
   eco2-we-bench11: pass, 5 s
   eco2-we-replay: pass, 8 s
   eco2-we-pin: pass, 6 s
   eco2-vectors: pass, 17 s
   eco2-vectors-old: pass, 11 s

The bench binaries had been built before. A fresh Verilator build of a bench takes 2 to 5
minutes.

``make eco2-bench`` (Verilator, all plusarg runs of ``eco/eco2/design.json``, 1.2 RTL, patched
bench and models):

.. code-block:: text

   pass  test=workload  1234 ms  FIGURE batch_cycles 15777
   pass  test=random,seed=1  295 ms
   pass  test=random,seed=2  272 ms
   pass  test=random,seed=3  327 ms
   pass  test=degenerate  519 ms
   pass  test=slow  1027 ms
   pass  test=reset_core  457 ms
   pass  test=reset_ring  204 ms
   pass  test=reset_tap  248 ms
   pass  test=ring  130 ms
   pass  test=tap  399 ms
   pass  test=mbist,macro_fault=14  2469 ms  FIGURE mbist_cycles 4584
   pass  test=mbist,mbist_edges,watchdog_us=400  3188 ms  FIGURE mbist_store_edges 2845 FIGURE mbist_bank_edges 1949 FIGURE mbist_all_edges 2845
   pass  test=mbist,store_we_stuck=3  2369 ms  FIGURE mbist_we_fail_edge 2312
   14 passed, 0 failed, 13138 ms of runs

No macro model reported a departure in any run. ``make eco2-four-state`` (the four-state simulator, the three reset
runs): 3 passed, 0 failed.

``make eco2-bench10`` = ``make -j 4 bench`` of 1.0 (``design.json``, frozen RTL and bench) with
the in-place models that carry the new plusarg, in ``build/eco2/sim10``: 12 passed, 0 failed,
``batch_cycles`` 15,777 and ``mbist_cycles`` 3,837 as before. The 1.1 bench (``make eco1-src``
copy, in-place models) was also run whole, in ``build/eco2/sim11``: 12 passed, 0 failed,
``mbist_cycles`` 3,837. Neither run uses the plusarg, so the fault is off there.

What the bench checks
---------------------

- ``ID`` 0x4C52_0310 through the ring (every ``reg_expect`` of ``REG_ID`` and ``read_docs``) and
  ``IDCODE`` 0x34C5_2001 through the TAP (after each ``trst_n``, after a reset by ``tms``,
  through Pause-DR and by IR), with the same checks as in 1.1.
- The sequence: the macro models follow the 1.2 March at their pins in every memory test of
  every run: the order and count of operations, element 5 reading each word twice in a row, the
  write data of each write and the complement as write data of each read. The memory-test run
  tests all 24 and each macro alone, as before.
- The length, exactly: ``+mbist_edges`` starts a test of each macro alone and of all 24, twice
  each, and captures ``MBIST_STATUS`` half a core period before and after the expected done
  edge (2,845 for a store and for all 24, 1,949 for a bank). The done bits must read 0 and then
  1, and the fail bits 0. It takes 146 us of simulated time, hence its watchdog of 400 us.
- The edges of the planted bank fault (``+macro_fault=14``, last compare) moved to 1,926 (fail)
  and 1,949 (done).

The existing memory-test run now takes 112 us of simulated time (89 us in 1.1), under the
bench's default watchdog of 150 us. Its ``FIGURE mbist_cycles`` (4,584; 1.1: 3,837) counts
from before the TAP start to the status poll that shows done. A status read takes 53 ``tck``
cycles, about 750 core cycles, so this figure is coarse. The exact lengths are below.

Do the checks fail when they should?
------------------------------------

The 1.2 bench and models were built once more against the 1.1 RTL in ``build/eco2/sim_x``, as
a bad copy:

- ``test=tap``: ``IDCODE after trst_n reads 24c52001`` and four more ``IDCODE`` errors.
  ``test=mbist``: ``ID reads 4c520210``.
- The store model stopped the run at the first read of element 1: ``March element 1, operation
  0: read of word 0 with write data aaaa...aaaa, not the complement of the expected word``. The
  bank model stopped it the same way.
- With ``+verilator+error+limit+1000000``, so that the runs go on past the models' 96 and 50
  reports, ``+mbist_edges`` failed for all 25 selects (``done 000001 half a core period
  before edge 2845, expected 0`` and so on). ``+store_we_stuck=3`` read ``fail 000000`` after
  all 24 and after each macro alone (25 errors), and ``fail 0`` after edge 2,312.

Memory-test length, 1.1 against 1.2
-----------------------------------

Core cycles from the ``tck`` edge that toggles the start to the core edge that ends the test
and sets done. This is how the Levee-RNK test procedures count, and the bench's edge count is the same. The
replays watch the TAP's start toggle and the ``running`` flop. The 1.1 figures come from the
1.1 final netlist with the in-place (1.1) generator, and the 1.2 figures from the 1.2 synthesis
netlist with the patched generator.

.. list-table::
   :header-rows: 1

   * - Test
     - 1.1
     - 1.2
     - Difference
     - Where measured
   * - bank macro alone (macro 14 in the replays; each of 8 to 23 in the bench)
     - 1,821
     - 1,949
     - +128 (1 a word)
     - ``build/eco2/tests_vectors11_r14`` against ``tests_vectors_r14`` and ``tests_vectors_r1``;
       bench ``+mbist_edges``
   * - store alone (macro 3 in the replays; each of 0 to 7 in the bench)
     - 2,589
     - 2,845
     - +256 (1 a word)
     - ``build/eco2/tests_we/{rtl,netlist}11_store3`` against ``{rtl,netlist}12_store3``; bench
       ``+mbist_edges``
   * - all 24
     - 2,589
     - 2,845
     - +256
     - every replay above; bench ``+mbist_edges``

At 1.41 GHz the 1.2 test of all 24 is 2.02 us, far below the 40,000-cycle limit. Start to
running is 4 core cycles in both releases.

Evidence of the fix: store write enable stuck at 1
--------------------------------------------------

The fault was planted with ``+store_we_stuck=3`` in store macro 3 (``u_core.u_fs_o1.u_macro``).
Each run's log shows the model's line ``store macro 3, write enable stuck at 1 in the write``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release, design
     - Fail bits read
     - Result
   * - ``eco2-bench``: ``+test=mbist +store_we_stuck=3``
     - 1.2 RTL, 1.2 bench
     - all 24: ``000008``; the 24 tests of one macro: only store 3's, ``000008``; ``fail 0``
       half a core period before edge 2,312 (the edge after the second read of word 0 in
       element 5), ``fail 1`` half a period after
     - detected, exactly that bit; run passes
   * - ``eco2-we-bench11``: 1.1 bench ``+test=mbist +macro_fault=14 +store_we_stuck=3``
     - 1.1 RTL, 1.1 bench (``make eco1-src``), in-place models
     - the bench compares the whole fail word with ``004000`` (bank 14's fault) after all 24,
       after each of the 24 single tests, at its four timing samples and after the two tests
       that cut a batch. None of these checks failed, so store 3's bit read 0 every time.
     - not detected. The run ends ``BENCH FAIL`` with 79 errors, all of them wrong scores
       of batches in the bench's last part (the first at core cycle 117,312), because the stuck
       enable also spoils feature store 3 while the batches run. Of the 40 errors printed, 0
       concern the memory test.
   * - ``eco2-we-replay`` ``rtl11``: 1.1 vectors, ``--macro 3 --ratio 14``
     - 1.1 RTL, in-place models
     - all fail bits 0 in the status reads after macro 3 and after all 24
     - not detected (``VECTORS PASS``, 0 mismatches)
   * - ``eco2-we-replay`` ``netlist11``
     - 1.1 final netlist, in-place models
     - all fail bits 0
     - not detected (``VECTORS PASS``, 0 mismatches)
   * - ``eco2-we-replay`` ``rtl12``: 1.2 vectors, ``--macro 3 --ratio 14``
     - 1.2 RTL, 1.2 models
     - fail bit 3 in the status read after macro 3 and after all 24, nothing else (2 mismatches,
       0 outside the status reads, 0 model reports)
     - detected (``VECTORS FAIL``)
   * - ``eco2-we-replay`` ``netlist12``
     - 1.2 synthesis netlist, 1.2 models
     - fail bit 3 after macro 3 and after all 24, nothing else (2 mismatches)
     - detected (``VECTORS FAIL``)
   * - bad copy (``build/eco2/sim_x``, error limit lifted)
     - 1.1 RTL, 1.2 bench and models
     - ``fail 000000`` after all 24 and after each macro alone
     - not detected; a mixed build, for the check above only

The same runs with store 6 (``ECO2_WE_MACRO=6``; ``lv_o0``, the store of the one store
``we_in`` fault that the run record Memory test fault grading leaves undetected) gave the same verdicts: the 1.1
replays on RTL and netlist ``VECTORS PASS`` with 0 mismatches, and the 1.2 replays fail bit 6
alone after macro 6 and after all 24. The 1.2 bench binary, run by hand with
``+test=mbist +store_we_stuck=6`` and ``=0`` (logs in ``build/eco2/tests_logs``), read
``fail 000040`` and ``000001`` after all 24 and after each macro alone, with the fail edge at
2,312, and passed.

The pin fault itself
~~~~~~~~~~~~~~~~~~~~

``make eco2-we-pin`` ties the store's ``we_in`` pin to 1 in a copy of each release's netlist
(``.we_in(1'b1)`` at the macro instance, beyond every branch that capture reads). It replays
that release's vectors, ``--macro N --ratio 14``, with that release's models and no plusarg.
Here the models see a write at every access of the store and report departures from the March
(10 reports in each run). A tester cannot see these reports, so only the status bits count, as
in ``make mbist-grade``.

.. list-table::
   :header-rows: 1

   * - Store
     - 1.1 final netlist, 1.1 vectors
     - 1.2 synthesis netlist, 1.2 vectors
   * - 3 (``u_fs_o1``)
     - 0 mismatches: all fail bits read 0, missed
     - fail bit 3 after macro 3 and after all 24, 2 mismatches, nothing else: detected
   * - 6 (``u_lv_o0``)
     - 0 mismatches, missed (as in the run record Memory test fault grading, fault 1439)
     - fail bit 6 after macro 6 and after all 24, 2 mismatches: detected

The 1.1 bench cannot print the fail bits it reads, because it prints only on a mismatch, and it
cannot finish the run cleanly with the fault, because of the batches. So its evidence is
indirect: no fail-word error. The direct readings of 1.1 are the two vector replays, which
compare every bit of ``MBIST_STATUS`` through the TAP. No separate harness was written: the
existing replay bench ``tests/vectors/vectors_tb.sv`` serves, on RTL (``VECTORS_RTL``) and on the
netlist.

Vectors of 1.2
--------------

``make eco2-vectors`` runs the patched generator with ``--idcode-from`` on the 1.2 RTL list.
It printed ``IDCODE 0x34C52001 (build/eco2/src/rtl/lr_tap.sv)``, and both files expect
0x34C52001 in the first 32 DR bits after the TAP reset (decoded from their ``tdo`` column, all
compared). The files were replayed on ``build/eco2/synth.v`` with the patched macro models, at
the core clock and at the ratio's slow clock, followed by the flipped copy:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Vectors
     - replay (clk 0.7092 ns)
     - replay_slow
     - Last status read after done (slow replay)
     - flipped
   * - 1
     - 5,297 ``tck``, 5,287 compared
     - PASS
     - PASS (clk 10 ns)
     - all 24: capture in cycle 5,193, done in 5,044: 149 core cycles after; macro 14: 2,126
       against 2,022, 104 after
     - FAIL at cycle 5,217, as it must
   * - 14
     - 617 ``tck``, 607 compared
     - PASS
     - PASS (clk 0.7143 ns)
     - all 24: capture in cycle 513, done in 499: 14 ``tck``, about 196 core cycles after;
       macro 14: 223 against 212
     - FAIL at cycle 537, as it must

``make eco2-vectors-old`` shows the need for the generator change. The 1.1 generator's file at
ratio 1 passed on the 1.2 netlist at the core clock. With clk slowed to ratio 1 it failed:
mismatches on macro 14's done bit in cycle 2,007 (the capture came about 30 core cycles before
done) and on the done bits of all 24 from cycle 4,791 (the capture in 4,790 came about 120
core cycles before done, and the file ends in cycle 4,894, before done). The same target
measured the 1.1 figures above on the 1.1 netlist (1.1 vectors, ratio 14, both replays PASS).

Not run
-------

- ``signoff run`` of any configuration: not part of this work.
- The replays on the final 1.2 netlist, which does not exist yet. The vector and fault replays
  used the 1.2 synthesis netlist ``build/eco2/synth.v``. They should run again with
  ``ECO2_VECTORS_NETLIST=build/eco2/final.v`` when the final netlist is ready.
- ``make mbist-grade`` on 1.2. It needs a scan-capture run on a 1.2 netlist. Only the store
  ``we_in`` pin faults of stores 3 and 6 were planted by hand (``eco2-we-pin``, above), not the
  whole list. The grading's other classes, among them the two bank ``wen_in`` faults, have not
  been graded again. ``tests/vectors/mbist_faults.py`` still gives, for ``we_in`` stuck at 1, the
  1.1 reason "a read of the March then also writes the store word, with the data the read
  expects". That is no longer true in 1.2, and the file lies outside this work's patch.
- The four-state bench runs cover only the three reset runs (``FOUR_STATE_RUNS``). The new
  memory-test runs ran in two states (Verilator), and the vector replays in four states.
- ``eco/eco2/tb_batches.patch`` appeared at the end of this work. In a scratch copy at 18:19 it
  applied after ``tb.patch`` without offset or fuzz, in the order of ``eco2.mk``, but no bench
  ran with both patches. ``build/eco2/src`` was not rebuilt with it.
- The Levee-RNK test procedures still give 10 and 14 operations a word and the 1.1 lengths. That is not a file of
  this work.
