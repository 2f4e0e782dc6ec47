Memory test fault grading
=========================

Scan capture leaves 1,528 of the 2,720 stuck-at faults on the macro write mask, address and
enable pins undetected (run record Scan capture simulation, Undetected faults). Of these, 1,464
lie on the wire from the last inverter or buffer to the macro pin, beyond the branch that the
test-mode bypass reads, and 64 are bits 0 and 32 of a bank write mask. Only the memory test,
which writes and reads the macro itself, can see them. ``make mbist-grade`` plants each of these
faults in a copy of the final netlist and replays a TAP vector file that tests the fault's macro.

The runs below used these inputs:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/levee_rnk/final.v``
     - ``3320fcd9d9ceb454e1d98a3c2af22b4c645d0a021e327c99d12fa15c1bd0b84e``
   * - ``tests/models/fakeram_256x128.sv``
     - ``d37619d58068c6882d5a9bfd6732efd47afe4a2a79ea1dce35e615b519982ce6``
   * - ``tests/models/fakeregfile_128x64.sv``
     - ``24bc1f548f9cb1f5389770de8452b0fcca00ccfc542110691902224c614325ee``
   * - ``tests/vectors/vectors_tb.sv``
     - ``182af134f91aab18a94aef12f7c80638f61de6e86ab67858a4313854736ccc2b``

The fault list, the capture grading and ``undetected.txt`` came from the scan capture run of the
same netlist, whose ``inputs.sha256`` names the same ``final.v``.

Method
------

The target copies the netlist and the two macro models into its run folder (``MBIST_GRADE_DIR``,
by default ``build/levee_rnk/mbist_grade``), and ``tests/vectors/make_vectors.py`` writes one
vector file a macro with ``--ratio 14``. Each file resets the TAP, tests that macro alone, then
all 24, and reads ``MBIST_STATUS`` while and after each test. A bank file has 588 ``tck``
cycles and a store file 646. They are replayed at the nominal clocks (``clk`` 0.7092 ns, ``tck``
10 ns) with the testbench of the vector replay, in four states, without cell delays.
``tests/vectors/mbist_faults.py`` then takes these steps:

- It stops unless the capture run graded a netlist with the same sha256, and unless the list
  holds exactly the pin faults that the capture grading left undetected.
- It finds the four status reads of each vector file from the section titles, and checks the
  ``tms`` values of each scan and its expected done and fail bits before it uses them.
- It replays the vector file of every macro with a graded fault on the fault-free copy. Each
  must pass with 0 mismatches and no report from the macro models.
- For each fault it cuts the net from its driver and ties it to the stuck value, with the
  functions of the full capture runs (``tests/scan/capture_full.py``), and replays the file of
  the fault's macro. Two replays run at once, each on one simulation thread.
- Control fault 286 (``bank_e0`` ``wmask_in[63]`` stuck at 0), which capture detects, is planted
  the same way and must be detected.

A fault counts as detected when a status read mismatches on the fail bit of its macro, or on a
done bit that should read 1. The grading run fails on a replay without exactly one
``VECTORS PASS`` or ``VECTORS FAIL`` line, on a replay over 120 s, on a mismatch outside the
status reads or on another macro's bit, and on an exit code that does not fit the verdict. The
macro models check the March sequence at their pins and report each departure as an error.
Those reports change the exit code, but a tester cannot see them, so they are counted and never
taken as a detection. They show that a planted fault reached the pins.

Result
------

All 1,528 faults were graded in one run (``MBIST_GRADE_FAULTS=all``):

.. code-block:: text

   [mbist-grade] 1528 of 1528 listed faults and 1 control faults on 18 macros, netlist sha256 3320fcd9d9ce
   [mbist-grade] fault-free replays: 18 vector files passed
   [mbist-grade] control fault 286 (bank_e0 wmask_in[63] stuck at 0, detected by capture): detected, fail 8 in cycle 119 (while, single+all), tdo x
   [mbist-grade] memory test: 1525/1528 (99.8 %) of the graded faults detected
   [mbist-grade] capture or memory test: 2717/2720 (99.9 %) pin faults detected (1192 by capture, 1525 more by the memory test)
   [mbist-grade] 1528 fault replays, 2.1 s each on average, 3.2 s at most, 1709 s wall with 2 jobs

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Detected
     - Stuck at 0
     - Stuck at 1
   * - ``wmask_in``, bits 0 and 32
     - 64
     - 64 (100 %)
     - 32 of 32
     - 32 of 32
   * - ``wmask_in``, other bits
     - 998
     - 998 (100 %)
     - 499 of 499
     - 499 of 499
   * - ``raddr_in``
     - 224
     - 224 (100 %)
     - 112 of 112
     - 112 of 112
   * - ``waddr_in``
     - 224
     - 224 (100 %)
     - 112 of 112
     - 112 of 112
   * - ``wen_in``
     - 4
     - 2 (50 %)
     - 2 of 2
     - 0 of 2
   * - ``addr_in``
     - 12
     - 12 (100 %)
     - 6 of 6
     - 6 of 6
   * - ``we_in``
     - 2
     - 1 (50 %)
     - 1 of 1
     - 0 of 1
   * - all
     - 1,528
     - 1,525 (99.8 %)
     - 764 of 764
     - 761 of 764

.. list-table::
   :header-rows: 1

   * - Macro
     - Faults of the list
     - Detected
   * - ``bank_e0``
     - 114
     - 114
   * - ``bank_e5``
     - 104
     - 104
   * - ``bank_o1``, ``bank_o5``
     - 94 each
     - 94 each
   * - ``bank_e4``, ``bank_e7``
     - 94 each
     - 93 each
   * - ``bank_e1`` to ``e3``, ``e6``, ``bank_o0``, ``o2`` to ``o4``, ``o6``, ``o7``
     - 92 each
     - 92 each
   * - ``lv_e1``
     - 12
     - 12
   * - ``lv_o0``
     - 2
     - 1

The six other stores have no fault on the list. Every detected fault failed both the test of
its macro alone and the test of all 24. Address faults and mask faults stuck at 1 set the fail
bit to 1. Stuck-at-0 faults of the mask, and of ``wen_in`` and ``we_in``, leave cells that are
never written, which hold x in the model, so in these 534 runs the fail bit read x. A cell that
is never written keeps one value, and the March reads it once expecting the checkerboard and
once its complement, so one of the two reads fails whatever that value is. Four of
them were confirmed by hand with the macro models in two states from random contents: faults 160 (``bank_e0``
``wmask_in[0]``), 286, 958 (``bank_e4`` ``wen_in``) and 136 (``lv_o0`` ``we_in``) read the fail
bit as 1. The fault-free replay of macro 8 also passed in that mode.

Together with capture, 2,717 of the 2,720 pin faults are detected (99.9 %). Review finding R17
(Levee-RNK design review) asks that the mask, address and enable paths be observed. With this
run the final drivers are covered too, apart from the three faults below.

Undetected faults
-----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Pin
     - Stuck at
     - Reason
   * - 959, 1439
     - ``wen_in`` of ``bank_e4`` (net ``net7979``) and ``bank_e7`` (``net9936``)
     - 1
     - Two hold buffers drive the pin, and the write clock gate takes its enable before them
       (``ENA`` on ``_08963_`` for ``bank_e4``). The macro gets a write edge only when the
       enable is 1 anyway, so a 1 on the pin changes nothing it samples. The model's March
       check counts the pin at 1 as a write in every read cycle (14 reports), but no write
       clock edge comes with it. No test can see this fault at the pin of the model.
   * - 137
     - ``we_in`` of ``lv_o0`` (``_20905_``)
     - 1
     - Every read of the March becomes a write of the data that the memory test drives during
       the read, which is the word the read expects, so the word does not change. A read with
       other write data would show it, but the March elements never make one.

Capture detects neither of these classes at these pins, because each net feeds the macro alone.
The memory test also misses a fault that capture detects: fault 319 (``bank_e0`` ``wen_in``
stuck at 1, on a net that also feeds the clock gate) was planted as a control and the replay
passed, for the same reason as fault 137. The combined figure counts a fault as detected when
either test sees it.

Default run
-----------

By default the target grades a sample of one bit of every pin class of every macro, with both
stuck values (136 faults, seed 1), where bits 0 and 32 of the mask form a class of their own.
It found the same three classes undetected (faults 137, 959 and 1439) and scales the combined
figure to about 2,717 of 2,720, class by class.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - copy of ``final.v`` with one comment line added, as ``VECTORS_NETLIST``
     - ``the capture run graded netlist 3320fcd9d9ce, this is 6fdce7bf861c``, exit 2 from make
   * - ``MBIST_GRADE_CONTROL=286,319``
     - fault 319 not detected (replay passed, 16 model reports), ``control faults 319 were not
       detected``, exit 2
   * - fault replays told to end after 1,000,000 time steps, during the reset, by running the
       script by hand
     - faults 100 and 101 ``no verdict (exit 1)``, ``2 replays without a valid verdict``, exit 1
   * - ``MBIST_GRADE_TIMEOUT=1``
     - ``the fault-free replay of macro 5 did not pass: timed out after 1.0 s``, exit 2
   * - copy of the macro 8 vector file with line 250 removed (a shift bit of the last single-macro
       status read)
     - ``cycle 221 does not hold status bit 8``, exit 1 before any replay
   * - a capture folder that does not exist
     - ``mbist-grade: no file .../undetected.txt``, exit 2

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory
   * - ``MBIST_GRADE_FAULTS=all``, 2 jobs
     - 1,709 s for the grading (28.9 min for the whole target), about 120 CPU minutes, beside
       other jobs
     - 0.29 GB a replay
   * - default sample, 2 jobs
     - 208 s for the grading, 238 s for the whole target
     - 0.29 GB a replay
   * - one replay in four states
     - 2.1 s on average, 3.2 s at most, of which about 0.7 s is the compile
     -
   * - one replay with a macro model in two states
     - about 2 minutes
     -

Each fault run compiles its own netlist copy, because the simulator keys its cache by the whole
design. The fault-free replays share one cache.

Not checked
-----------

- 534 detections rest on an x fail bit in four states. Four were confirmed with random
  macro contents, the rest by the argument above.
- The macros are the behavioural models of ``tests/models/``. A real register file that samples
  ``wen_in`` differently, or a store whose read under ``we_in`` returns other data, could change
  the three undetected verdicts.
- Stuck-at faults on nets only, without cell delays, at one clock ratio (14.1). Transition
  faults, bridges, the write data and clock pins, and the 1,464 branch faults are not graded by
  the memory test, nor are the capture-detected pin faults apart from 286 and 319.
- The combined figure takes the capture verdicts from its fast grading, which the full
  shift-out confirmed on a sample of 244 faults.
- The full and sample runs used the script before its last changes, which touch no verdict: the
  ``tms`` check of the status reads, the class-by-class estimate, the fault-free replays reading
  the file list itself (before, each made its own cache entry) and the text of two messages. A
  run of four faults and the failing inputs above ran with the final script. The default
  sample of 136 faults was then run again with the final script and the committed models
  (sha256 above), and gave the same verdicts: 133 detected, and the same three faults
  undetected, in 190 s with 2 jobs.

Release 1.2
-----------

Release 1.2 changes the March so that element 5 reads each word twice in a row and every read
drives the complement of the expected word as write data. A write enable stuck at 1 that reaches
the macro then overwrites the word during the read, and the next read fails. ``make
eco2-netlist-tests`` graded the whole list of the 1.2 final netlist (sha256 b8d1ea2d9eff) with
the 1.2 macro models and generator, on 2026-12-22 (run record Release 1.2 netlist tests). The
fault numbers name the same pins and nets as above.

A control can now be declared as one the memory test must miss (``N:missed`` in
``MBIST_GRADE_CONTROL``, or ``--control-missed``). The grading fails if such a control is
detected or if a required one is missed. The run took 286, 319 and the store ``we_in`` faults
at 1 of ``fs_e1``, ``fs_o0``, ``lv_e0``, ``lv_e1`` and ``lv_o1`` (37, 57, 97, 117, 157) as
controls that must be detected, and 17 and 77 (``we_in`` of ``fs_e0`` and ``fs_o1`` at 1) as
controls that must be missed. Those two nets also feed the store's compare enable, and a store
compares only while ``mem_we`` is 0, so the faults block every compare. Capture detects them.

.. code-block:: text

   [mbist-grade] 1536 of 1536 listed faults and 9 control faults on 24 macros, netlist sha256 b8d1ea2d9eff
   [mbist-grade] memory test: 1534/1536 (99.9 %) of the graded faults detected
   [mbist-grade] capture or memory test: 2718/2720 (99.9 %) pin faults detected (1184 by capture, 1534 more by the memory test)
   [mbist-grade] 1536 fault replays, 1.8 s each on average, 3.0 s at most, 742 s wall with 4 jobs

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 memory test (1.0 netlist, whole list)
     - 1.2 memory test (1.2 netlist, whole list)
   * - faults of the list
     - 1,528
     - 1,536 (with the eight faults of the four write-mask pins behind the 1.1 hold buffers)
   * - detected
     - 1,525 (99.8 %)
     - 1,534 (99.9 %)
   * - missed
     - 137, 959, 1439
     - 959, 1439
   * - detected through an x fail bit only
     - 534
     - 538
   * - control 286
     - detected
     - detected
   * - control 319
     - missed (failing input above)
     - detected, fail bit 8 read as 1
   * - controls 37, 57, 97, 117, 157
     - not planted
     - detected
   * - controls 17, 77, which must be missed
     - not planted
     - not detected
   * - pin faults detected by capture or the memory test
     - 2,717 of 2,720
     - 2,718 of 2,720

Faults 959 and 1439 are redundant in both releases: the write clock gate of the bank takes its
enable before the hold buffer that drives the pin, so a 1 at the pin makes no write. Faults 17
and 77 are capture-only. Only nine of the pin faults that capture detects were planted for the
memory test, so further capture-only faults are not excluded.
