Release 1.4: netlist tests of the derivative
============================================

The eight-document derivative (top ``levee_rnk_d8``, ``DOCS`` = 8) keeps the hierarchy of
``levee_rnk`` below its top and has 16 macros: the four feature stores, now 256x64
(``u_core.u_fs_{e0,e1,o0,o1}``), the four 256x128 leaf-value stores (``u_core.u_lv_*``) and the
banks E0 to E3 and O0 to O3. The memory test keeps its 24 status slots, and the slots of banks E4
to E7 and O4 to O7 read done 1 and fail 0 at all times.

``make d8-netlist-tests`` (``d8/netlist.mk``) runs the netlist tests of the grade on the
derivative's final netlist and chain list, with the patched RTL, macro models and vector
generator of ``build/d8/src``. Each test writes into a folder of its own under
``build/d8/tests_netlist``, every test runs even after another has failed, and the target checks
at the end that the netlist and chain list did not change during the run.

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
   * - ``scan-shift``
     - every chain, twice its length, with the output gates checked
   * - ``scan-capture``
     - 10 patterns against the RTL response, with the fast grading of the macro input faults
   * - ``scan-capture-full``
     - the sampled faults with the whole shift-out, whose verdicts must agree with the fast grading
   * - ``d8-netlist-four-state``
     - the derivative's ``d8-four-state``, the three reset runs of its bench in four states
   * - ``d8-netlist-vectors-r1``, ``-r14``
     - the TAP vector file for ratios 1 and 14 (1.41 GHz), replayed at the core clock and at the
       ratio's slowest clock, each with a failing copy, and a check that the file expects
       ``IDCODE`` 0x34C5_8001
   * - ``d8-netlist-idcode-fail``
     - a file that expects the 1.2 ``IDCODE`` 0x34C5_2001 must fail both replays, in the two
       ``IDCODE`` scans and nowhere else
   * - ``d8-netlist-mbist-grade``
     - the memory test graded on every pin fault that capture misses, at ratio 14, with control
       faults that must be detected

Released files that take a setting
----------------------------------

The released test files named the top ``levee_rnk`` and the 24-macro set. Each now takes a
setting whose default is the released value, so the released targets run them unchanged. The
macro model lists of the make rules (``SCAN_MACRO_MODELS``, ``VECTORS_MACRO_MODELS``,
``SIM_MODELS``) were already settings, and the derivative passes its three models.

.. list-table::
   :header-rows: 1

   * - File
     - Setting (released default)
     - Why the derivative needs it
   * - ``tests/scan/scan_shift_tb.sv``, ``scan_capture_tb.sv``, ``capture_rtl_tb.sv``,
       ``tests/vectors/vectors_tb.sv``
     - define ``LEVEE_DUT`` (``levee_rnk``)
     - the testbenches instantiated ``levee_rnk``, which the derivative's netlist and RTL lack
   * - ``tests/scan/capture_patterns.py``
     - ``--docs`` (16)
     - the patterns load the compare registers, bank selects and exit leaves of 8 banks and 4
       bank pairs a lane; at D = 8 there are 4 banks and 2 pairs, and synthesis removes the select
       flops of the absent banks. Without it the patterns stop at
       ``u_core.g_bank_e[4].u_bank.compare_q[0] is not a chain flop``.
   * - ``tests/scan/capture_patterns.py``, short macro names
     - none: a store macro may sit in a generate block of its wrapper
     - the patch puts the store macros under ``g_wide`` and ``g_narrow``
       (``u_core.u_fs_e0.g_narrow.u_macro``), which gave the name ``fs_e0.g_narrow``
   * - ``tests/scan/capture_faults.py``
     - ``fakeram_256x64`` in the table of graded macros, which no released netlist holds
     - the feature stores had no fault at all
   * - ``tests/vectors/make_vectors.py``
     - ``--docs`` (16)
     - the file expected done 0 from the eight absent slots and named the test of all macros
       "all 24 macros"; at D = 8 it expects their done bits at 1 in every status read, tests all
       16 present macros, and refuses a single-macro test of an absent one
   * - ``tests/vectors/mbist_faults.py``
     - status sections of a test of all N macros (24)
     - its section titles held the count 24
   * - ``tests/vectors/flip_expected.py``
     - ``--from-end`` (1)
     - the last done bit of the final status read is slot 23, bank O7, a constant 1 at D = 8; the
       derivative flips the fifth from the end, bank O3
   * - ``tools/scan.mk``, ``tools/vectors.mk``
     - ``SCAN_DUT``, ``VECTORS_DUT``, ``CAPTURE_DOCS``, ``VECTORS_DOCS`` (empty),
       ``VECTORS_FLIP_FROM_END`` (1), ``MBIST_GRADE_MACROS`` (0 to 23)
     - they pass the settings above to the testbenches and scripts

``tests/vectors/make_vectors.py`` carries the release 1.2 patch of ``eco/eco2/tests.patch``, so
its new lines come after that hunk, and the patch still applies without an offset.

The derivative's TAP builds its ``IDCODE`` from a part number that ``DOCS`` selects
(``{4'h3, PART, 12'h001}``). The generator reads an ``IDCODE`` only as one 32-bit literal, so
``d8/netlist.mk`` gives 0x34C5_8001 itself, and ``d8-netlist-idcode-fail`` shows that the
netlist returns that value and not the 1.2 one.

Released results
----------------

The tests of 1.2 and 1.3 were run again on the development build after the changes, on the same
netlists (``build/eco2/final.v`` b8d1ea2d9eff with ``scan_chains.txt`` 6400594a0a0b;
``build/grade/final.v`` 355e0caf40c0 with ``scan_chains.txt`` f1fc2874b8de).
``make eco2-netlist-tests`` ran from 13:24 to 13:42 UTC and ``make grade-netlist-tests`` from
14:01 to 14:17 UTC, and both passed every test. The results were compared with those of the runs
of the same morning, before the changes.

.. list-table::
   :header-rows: 1

   * - Result
     - 1.2 (``eco2-netlist-tests``)
     - 1.3 (``grade-netlist-tests``)
   * - scan shift
     - 16 chains, 4,890 flops, 630 ``tck`` cycles, 0 failures
     - 16 chains, 4,890 flops, 628 ``tck`` cycles, 0 failures
   * - scan capture, fast grading
     - pin faults 1,184 of 2,720, branch faults 1,472 of 1,472
     - pin faults 1,220 of 2,720, branch faults 1,436 of 1,436
   * - full shift-out sample
     - 244 faults, 158 detected, all verdicts agree
     - 242 faults, 162 detected, all verdicts agree
   * - TAP vectors
     - ratio 1: 5,297 ``tck``, flipped copy fails at 5,217; ratio 14: 617, at 537
     - ratio 1: 5,297 ``tck``, flipped copy fails at 5,217; ratio 15: 593, at 513
   * - memory-test grading
     - 1,534 of 1,536, the nine controls as required
     - 1,500 of 1,500, all nine controls detected
   * - files compared with the earlier run
     - chain figures, patterns, fault list, sample, expected response, observation, grading,
       undetected list, coverage, both vector files and their flipped copies, the 24 grading
       vector files, the grading summary and verdicts: all equal
     - the same files: all equal

The full-run verdicts are equal too; only their seconds differ. The 1.2 capture ran before the
short-name change of ``capture_patterns.py`` (same commit, 90c1689). The scripts of that commit
were run again by hand on the 1.2 netlist and chain list and wrote the same patterns, flop list,
fault list and sample.

Results on the derivative's netlist
-----------------------------------

``make d8-netlist-tests`` ran on the final netlist of the derivative's first routed pass (commit
a0ff4fd's flow) from 17:22 to 17:29 UTC, 6 min 56 s of wall time with at most four simulation
threads or grading jobs. The netlist and chain list were the same at the end.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256 (first 12 digits)
   * - ``build/d8/final.v``
     - 14c5e298403d
   * - ``build/d8/scan_chains.txt``
     - 4742a5cdeca5

``build/d8/tests_netlist/tests.txt``:

.. code-block:: text

   scan-shift: pass, 1 s
   scan-capture: pass, 19 s
   scan-capture-full: pass, 97 s
   d8-netlist-four-state: pass, 3 s
   d8-netlist-vectors-r1: pass, 9 s
   d8-netlist-vectors-r14: pass, 4 s
   d8-netlist-idcode-fail: pass, 4 s
   d8-netlist-mbist-grade: pass, 277 s
   inputs: unchanged during the run

.. list-table::
   :header-rows: 1

   * - Test
     - Derivative, final netlist
     - 1.2, for comparison
   * - scan shift
     - 16 chains of 202 to 203 flops, 3,238 flops, 32 lockups, 422 ``tck`` cycles, SCAN PASS
     - 16 chains of 304 to 307 flops, 4,890 flops, 45 lockups, 630 cycles
   * - scan capture against the derivative's RTL
     - 20 patterns, 64,760 bits compared, 0 mismatches; 1,408 of 1,440 macro input values
       observed, the other 32 the unobservable bank word bits 0 and 32
     - 10 patterns, 48,900 bits, 0 mismatches; 2,656 of 2,720
   * - capture grading, fast
     - pin faults 614 of 1,440 (42.6%), branch faults 794 of 794
     - 1,184 of 2,720 (43.5%), 1,472 of 1,472
   * - full shift-out sample
     - 154 faults, 102 detected, every verdict as in the fast grading
     - 244, 158
   * - four-state reset runs (``d8-four-state``)
     - 3 passed, 0 failed
     - 3 passed
   * - TAP vectors, ratio 1
     - 5,297 ``tck`` cycles, 5,287 compared, ``IDCODE`` 0x34C5_8001; both replays pass, the
       flipped copy fails at cycle 5,213
     - 5,297 cycles, flipped copy fails at 5,217
   * - TAP vectors, ratio 14
     - 617 ``tck`` cycles; both replays pass, the flipped copy fails at cycle 533
     - 617, at 537
   * - file with the 1.2 ``IDCODE``
     - both replays fail, 4 mismatches each, all in the two ``IDCODE`` scans
     - not run
   * - memory-test grading, whole list, ratio 14
     - 824 of 826 detected, all 12 controls detected; capture or memory test 1,438 of 1,440
     - 1,534 of 1,536; 2,718 of 2,720

Both vector files test bank E3 (macro 11) alone and then all 16 macros. The test of bank E3 took
1,949 core cycles from start to done and the test of all 16 took 2,845, the same as in 1.2,
because the 256x64 stores have as many words as the 256x128 stores and take the same March. In
the fault-free replays of the grading every store took 2,845 core cycles and every bank 1,949.
A store's vector file at ratio 14 has 684 ``tck`` cycles and a bank's 617.

.. code-block:: text

   [replay] memory test started in tck cycle 73: running 0 after 1949 core cycles, in tck cycle 211
   [replay] memory test started in tck cycle 2199: running 0 after 2845 core cycles, in tck cycle 2400
   [replay] replay: 5297 tck cycles, 5287 compared, 0 mismatches, 74695 core cycles, 53.0 us
   [d8-netlist-tests] IDCODE 0x34C52001, replay: 4 mismatches, 0 outside the IDCODE scans

Memory-test grading
~~~~~~~~~~~~~~~~~~~

The grading ran on all 826 pin faults that capture misses, with 12 controls that capture
detects. The controls are on macros that exist, and each is checked by name against the capture
fault list before the grading.

.. list-table::
   :header-rows: 1

   * - Faults
     - Pin, stuck value
     - Result
   * - 286, 319 (bank E0); 1406, 1439 (bank O3)
     - ``wmask_in[63]`` at 0, ``wen_in`` at 1
     - detected, fail bits 8 and 19
   * - 17, 37, 77, 97, 117 (``lv_e0``, ``lv_e1``, ``lv_o1``, ``fs_e0``, ``fs_e1``)
     - ``we_in`` at 1
     - detected, the store's fail bit after its test, tdo 1
   * - 56, 136, 156 (``lv_o0``, ``fs_o0``, ``fs_o1``)
     - ``we_in`` at 0
     - detected, the store's fail bit after its test, tdo x

The first run took ``we_in`` at 1 on all eight stores and failed as its check must:

.. code-block:: text

   [mbist-grade] FAIL: control fault 57 must be detected, it was not detected
   [mbist-grade] FAIL: control fault 137 must be detected, it was not detected
   [mbist-grade] FAIL: control fault 157 must be detected, it was not detected

On this netlist the ``we_in`` nets of ``lv_o0``, ``fs_o0`` and ``fs_o1`` also reach the D input
of the store's ``compare_q`` within three cells, and the other five do not (traced in the
netlist). A store compares only while ``mem_we`` is 0, so a 1 there holds every
compare off, as for ``fs_e0`` and ``fs_o1`` in 1.2. Those three stores therefore take ``we_in``
at 0 as their control, which stops every write of the test.

Two faults of the list are not detected by either test. Both sit on nets that feed the macro
alone, from a rebuffer and a hold buffer:

.. list-table::
   :header-rows: 1

   * - Fault
     - Pin
     - Reason
   * - 119
     - ``fs_e1`` ``ce_in`` at 1 (``net930``)
     - the enable at 1 only adds reads between the March operations, which change no word and
       whose data no compare takes; the bypass reads the branch net, whose faults capture detects
   * - 637
     - ``bank_e2`` ``ren_in`` at 1 (``net2880``)
     - the same for a bank read enable

The grading script gives them "no reason known", because its table of reasons holds these two
classes only for nets with other loads.

Runs on the placed netlist
--------------------------

Before the final netlist existed, the tests ran on netlists written from
``build/d8/front/place.odb`` with the front's chain list, in ``build/d8/tests_place``.

- The first placed netlist (13:26) had been synthesized from a copy of the RTL made before the
  function patch. Its replays failed in the ``IDCODE`` scans, and ``d8-netlist-idcode-fail``
  failed because the file with 0x34C5_2001 passed, so the netlist carried the 1.2 ``IDCODE``.
- On the second (15:19, from ``build/d8/src``) the ``IDCODE`` checks passed, and scan capture with
  the released 10 patterns failed on two faults on nets with other loads (``fault 5 (lv_e0
  addr_in[2]) is not detected``, ``fault 56 (lv_o0 we_in[0]) is not detected``). The bypass mix
  reads such a net only for some values of its other inputs, and no pattern set them. With 20
  patterns both were detected, so the derivative runs 20.
- On the second placed netlist three ``we_in`` controls at 1 were missed as well, but on
  ``lv_o1``, ``fs_o0`` and ``fs_o1``, so the store controls depend on the netlist.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - vector file of the released defaults (24 macros) on the placed netlist
     - 24 mismatches: the eight absent done bits in the three status reads before the test of all
       macros ends
   * - generator with ``--docs 8 --macro 14``
     - ``make_vectors: macro 14 is not built at 8 documents a batch``
   * - capture patterns without ``--docs`` on the derivative's chains
     - ``u_core.g_bank_e[4].u_bank.compare_q[0] is not a chain flop``
   * - failing copies of both vector files
     - fail at the flipped bit, the done bit of bank O3
   * - ``D8_NETLIST_CONTROLS`` with 17 named ``fs_e0``
     - ``control 17 is lv_e0:we_in:0:1 in .../faults.txt, not fs_e0 we_in[0] at 1``
   * - a test folder without a capture run
     - ``no capture fault list .../scan_capture/in/faults.txt``

Not run or not checked
----------------------

- The hand-off views and their check are not part of ``d8-netlist-tests``; they come with the
  release.
- The replays run without cell delays. The grading ran at ratio 14 only, the vector files at
  ratios 1 and 14.
- The store controls were chosen on this netlist. A later netlist may route another store's
  write enable into its compare, and then the grading fails on that control until it is changed.
- Only the 12 controls of the 614 pin faults that capture detects were planted for the memory
  test.
- 276 of the memory test's detections rest on an x fail bit (the four-state runs), none
  confirmed with random macro contents.
- The capture patterns now take ``--patterns``. The released 10 give the same pattern file as
  before on the 1.2 chain list, which was compared by hand; the released targets were not run
  again after that change.
