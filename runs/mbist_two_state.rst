Memory test grading with random macro contents
==============================================

The memory-test grading of release 1.2 (run record Memory test fault grading, section Release
1.2) counted 538 of its 1,534 detections on a fail bit that read x. The macro models of
``tests/models/`` start with x in every word and return x on a read they cannot define, so a
fault that leaves a word unwritten gives an x compare. A real macro holds some value there.
Both models now take random two-state start contents behind a plusarg, and the 1.2 final
netlist was graded again: the 538 faults with two seeds, the whole list with a third, and the 1,184 pin
faults that scan capture detects, of which only nine controls had been planted for the memory
test before.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Version
   * - work tree
     - commit c32f664 with the changes below, which were then committed as 807a39d (the
       commits up to 42ca1ff, made during the runs, change documents only)
   * - ``build/eco2/final.v``
     - sha256 ``b8d1ea2d9effff5c1e3a65d2d6de2f07a825d7aafb8d35b910a3c45c12d9e4af``
   * - ``tests/models/fakeram_256x128.sv``, ``fakeregfile_128x64.sv``
     - sha256 d615589220ec and 810030394671 (1.2 patched copies 71cc61f99eec and b2077ab2a836)
   * - ``tests/vectors/make_vectors.py``, 1.2 patched copy
     - sha256 0cdbac0fd460, the same as in ``build/eco2/src``
   * - ``tests/vectors/mbist_faults.py``
     - sha256 26ecb89131f8
   * - capture results
     - ``build/eco2/tests_netlist/scan_capture`` of the 1.2 netlist tests, read only

Every result is under ``/var/cache/levee_rnk/xgrade``.

Random contents
---------------

With ``+mem_init_seed=N`` both models read every word as random two-state data until it is
written. The seed is hashed with the instance path, so the 24 macros differ, and a word's start
value depends only on the seed, the path and its address. A read that would return x (an
unknown address or enable) returns a fresh random word, and the read output register starts
as random data. Without the plusarg the models behave as before.

Three points were found on the way:

- Every bank sees ``wen_in`` at x on a write clock edge at 1.37 ns, during reset, and the model
  then spoils its whole array with x. Random words written at time 0 would be lost there. The
  model therefore keeps x in the array and returns the start value for every x bit at the read.
- The simulator warns when a variable of a write or read process is also written by an
  ``initial`` block, and it did so for the array even without the plusarg. The start values
  are therefore never written into the array or the output register, and the output port is
  driven from an internal register through a function.
- The bank read clock is gated by ``ren_in`` (``u_rclk_gate.u_icg``), and some store clocks
  by ``ce_in``. With the enable stuck at 0 the output register is never loaded. A first
  version that loaded it at the first clock edge without a read still left 19 detections at
  x, so the output now starts as random data without a clock edge.

The line count above the hunks of ``eco/eco2/tests.patch`` and the context lines of the two
``tests/faults`` patches are unchanged. The 1.2 patch applies without offset (``make eco2-src
ECO2_SRC=/var/cache/levee_rnk/xgrade/src`` left no ``.orig`` or ``.rej``), and both fault
patches apply as before (offset 47 lines, no fuzz). Verilator's lint of each model gives the
same 19 warnings as before.

Without the plusarg, faults 160, 958, 136, 1000, 101, 286, 319 and 17 were replayed with the new
models. The six fault-free and eight fault logs are the same as those of the 1.2 run apart
from the run folder's path, and so are the eight verdicts. A small testbench with two banks and
two stores read the output before any clock edge, then row 5, then twice with an x address
(a spoil of each store), then row 5 again:

.. code-block:: text

   no seed  before any edge: bank_e0 xxxxxxxxxxxxxxxx
   no seed  row 5:           bank_e0 xxxxxxxxxxxxxxxx bank_e1 xxxxxxxxxxxxxxxx
   seed 1   before any edge: bank_e0 db0a93b408f286a7
   seed 1   row 5:           bank_e0 42cf5837d2a0b2e3 bank_e1 69d0013cdcfce123
   seed 1   x address:       bank_e0 6a3c24510409ae77 bank_e1 34a591192564df30
   seed 1   x address again: bank_e0 9540cce054904744 bank_e1 f154687abfa07813
   seed 1   row 5 again:     bank_e0 42cf5837d2a0b2e3 bank_e1 69d0013cdcfce123
   seed 2   row 5:           bank_e0 00257ab0370a9f45 bank_e1 15a6f6fd79fd5cbb

A second run with seed 1 printed the same words, and the stores read their start word of row
5 again after the spoil.

Grading changes
---------------

- ``MBIST_GRADE_PLUSARGS`` passes plusargs to every replay of ``make mbist-grade``, the
  fault-free ones included (``--plusargs`` of the script, which refuses anything that is not a
  plusarg). The summary names them.
- ``MBIST_GRADE_FAULTS`` (``--faults``) also takes ``captured``, the pin faults that capture
  detects, and ``@FILE``, a file of fault numbers. A list of numbers may name faults of either
  set. A control that is also graded is planted once.
- The summary gives the memory-test figure for the list and for the capture-detected faults
  apart, and its table of undetected faults has a ``capture`` column.
- The enables ``ce_in`` and ``ren_in`` stuck at 1 have a known reason in the undetected table,
  from the traces below.

Runs
----

Each run used the arguments of ``eco2-netlist-tests`` for ``mbist-grade`` (``ECO2_NETLIST_ARGS``
in ``eco/eco2/netlist.mk``), with the nine controls and 4 jobs, but with a separate patched copy
of the sources, because ``build/eco2/src`` holds the models that the netlist tests and the
sign-off read:

.. code-block:: text

   make eco2-src ECO2_SRC=/var/cache/levee_rnk/xgrade/src
   S=/var/cache/levee_rnk/xgrade/src
   R="$(python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))')"
   make mbist-grade BUILD=build/eco2 DESIGN_JSON=eco/eco2/design.json RTL_FILES="$R" \
     VECTORS_NETLIST=build/eco2/final.v VECTORS_RTL="$R" VECTORS_GENERATOR=$S/tests/vectors/make_vectors.py \
     VECTORS_MACRO_MODELS="$S/tests/models/fakeram_256x128.sv $S/tests/models/fakeregfile_128x64.sv" \
     SCAN_MACRO_MODELS="$S/tests/models/fakeram_256x128.sv $S/tests/models/fakeregfile_128x64.sv" \
     MBIST_GRADE_CAPTURE=build/eco2/tests_netlist/scan_capture \
     MBIST_GRADE_CONTROL=286,319,37,57,97,117,157,17:missed,77:missed MBIST_GRADE_JOBS=4 \
     MBIST_GRADE_DIR=/var/cache/levee_rnk/xgrade/RUN MBIST_GRADE_FAULTS=FAULTS MBIST_GRADE_PLUSARGS=+mem_init_seed=N

``xonly.txt`` holds the 538 list faults whose 1.2 detection read ``tdo x`` (control 286 left
out).

.. list-table::
   :header-rows: 1

   * - Run
     - ``MBIST_GRADE_FAULTS``
     - Seed
     - Replays
     - Wall time
   * - ``noseed``
     - 160,958,136,1000,101
     - none
     - 8 and 6 fault-free
     - 22 s
   * - ``xonly_seed1``
     - ``@xonly.txt``
     - 1
     - 547 and 24
     - 309 s (303 s grading)
   * - ``xonly_seed2``
     - ``@xonly.txt``
     - 2
     - 547 and 24
     - 321 s (317 s grading)
   * - ``captured_seed1``
     - ``captured``
     - 1
     - 1,184 and 24
     - 630 s (625 s grading)
   * - ``all_seed3``
     - ``all``
     - 3
     - 1,545 and 24
     - 802 s (797 s grading)

The five runs took 35 minutes in all. They shared the machine with a sign-off run, with at most
four simulation jobs of ours at a time. The runs of the two earlier model versions are kept in
``round1`` and ``round2`` of the same folder and are superseded.

Results
-------

Every fault-free replay passed with random contents (24 vector files in each run, 0
mismatches, no model report), and every control came out as required in every run: 286, 319,
37, 57, 97, 117 and 157 detected, each with the fail bit read as 1, and 17 and 77 missed.

X-only detections
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class of the 538
     - Faults
     - Four states (1.2 run)
     - Seed 1
     - Seed 2
   * - ``wmask_in`` stuck at 0, other bits
     - 503
     - 503 detected, fail bit x
     - 503 detected, fail bit 1
     - 503 detected, fail bit 1
   * - ``wmask_in`` bits 0 and 32 stuck at 0
     - 32
     - 32, x
     - 32, 1
     - 32, 1
   * - ``wen_in`` stuck at 0 (958, 1438)
     - 2
     - 2, x
     - 2, 1
     - 2, 1
   * - ``we_in`` stuck at 0 (136)
     - 1
     - 1, x
     - 1, 1
     - 1, 1
   * - all
     - 538
     - 538, x
     - 538, 1
     - 538, 1

No fault of the 538 was missed under either seed. Each one failed at the same status read and
cycle as in four states, apart from fault 2604 (``bank_o7`` ``wmask_in[22]`` stuck at 0) under
seed 2, whose first failing read moved from the read during the test of macro 23 alone (cycle
134) to the read after it (cycle 271). Bit 22 of the bank is never written, and element 1
expects 0 there (checkerboard). The start values of that bit in ``bank_o7`` are 0 in rows 0 to
10 for seed 2 and 1 in row 11, so no compare had failed before the status capture during the
test. For seed 1 row 1 holds a 1. The values were computed from the model's hash and agree with
the testbench above.

Whole list
~~~~~~~~~~

.. code-block:: text

   [mbist-grade] memory test: 1534/1536 (99.9 %) of the graded faults of the list detected
   [mbist-grade] capture or memory test: 2718/2720 (99.9 %) pin faults detected (1184 by capture, 1534 more by the memory test)
   [mbist-grade] 1536 fault replays, 1.9 s each on average, 3.5 s at most, 797 s wall with 4 jobs

With seed 3 the whole list gave the verdicts of the 1.2 run for all 1,536 faults and the nine
controls, each detection at the same status read and cycle, and every fail bit read as 1. The
538 faults were thus graded under three seeds. 959 and 1439 (``wen_in`` of ``bank_e4`` and
``bank_e7`` at 1) are still missed, for the redundancy given in the 1.2 record.

Faults that capture detects
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 1,184 pin faults that capture detects were graded with seed 1 (``captured_seed1``).

.. code-block:: text

   [mbist-grade] memory test: 1158/1184 (97.8 %) of the graded pin faults that capture detects detected, 26 detected by capture only

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Detected, stuck at 0
     - Detected, stuck at 1
     - Capture only
   * - ``addr_in``
     - 116
     - 58 of 58
     - 58 of 58
     - none
   * - ``ce_in``
     - 16
     - 8 of 8
     - 0 of 8
     - 19, 39, 59, 79, 99, 119, 139, 159 (every store)
   * - ``ren_in``
     - 32
     - 16 of 16
     - 0 of 16
     - 317, 477, 637, 797, 957, 1117, 1277, 1437, 1597, 1757, 1917, 2077, 2237, 2397, 2557,
       2717 (every bank)
   * - ``we_in``
     - 14
     - 7 of 7
     - 5 of 7
     - 17 (``fs_e0``), 77 (``fs_o1``)
   * - ``wen_in``
     - 28
     - 14 of 14
     - 14 of 14
     - none
   * - ``wmask_in``
     - 978
     - 489 of 489
     - 489 of 489
     - none
   * - all
     - 1,184
     - 592 of 592
     - 566 of 592
     - 26

Every detection read the fail bit as 1. The capture-only faults have these causes:

- ``ce_in`` stuck at 1. The store is accessed in every cycle, but ``we_in`` still decides the
  writes, so the extra accesses are reads that change no word, and each compare takes the data
  of its own read. The model reported the extra access (``a read in the cycle after the last
  March element``, fault 19) and the replay had 0 mismatches.
- ``ren_in`` stuck at 1. The same for the bank read port, whose clock gate then runs in every
  cycle. The model's March check never starts here, because it starts at a write without a
  read, so the replays carry no model report and 0 mismatches.
- 17 and 77, ``we_in`` at 1 on the nets that also hold the store's compare off, as in the 1.2
  record.

With these runs every one of the 2,720 pin faults has a memory-test result. The memory test
detects 1,534 of the 1,536 faults of the list and 1,158 of the 1,184 that capture detects,
2,692 in all. Capture alone detects 26, the memory test alone 1,534, and 959 and 1439 stay
undetected by both.

Checks that must fail
---------------------

.. list-table::
   :header-rows: 1

   * - Check, seed 1
     - Result
   * - replay of the macro 8 vector file on the fault-free netlist, by hand
     - ``replay: 617 tck cycles, 607 compared, 0 mismatches``, ``VECTORS PASS``, exit 0
   * - the same file with the last expected done bit of ``MBIST_STATUS after all 24 macros``
       inverted (``tests/vectors/flip_expected.py``)
     - ``mismatch in tck cycle 537: tdo is 1, expected 0``, ``VECTORS FAIL``, exit 1
   * - fault 160 graded with control 17 declared as one that must be detected
       (``MBIST_GRADE_CONTROL=17``)
     - ``FAIL: control fault 17 must be detected, it was not detected``, exit 2 from make
   * - controls in every run above
     - 286 and the six other required ones detected, 17 and 77 missed

The fault-free replays of every grading run also passed, 24 vector files each.

Not checked
-----------

- The random contents show that each of these faults fails the test for the seeds run. A seed
  can only change the verdict of a fault whose failing read sees a value that random data can
  match. For the classes of the 538 faults that cannot happen, because an unwritten cell is read
  expecting both the checkerboard and its complement.
- The models do not write random data on a spoil. An x write enable or address leaves the
  words as they started, which a real macro need not do. In the fault-free replay of macro 8,
  probed for spoils, only the reset spoil of the 16 banks occurred, before the test writes
  every row. Fault runs were not probed.
- The runs used a patched copy of the sources under ``/var/cache/levee_rnk/xgrade/src``.
  ``make eco2-src`` will rebuild ``build/eco2/src`` from the new models, which changes the
  checksums of the 1.2 models in the run record Release 1.2 netlist tests, but not their
  behaviour without the plusarg.
- ``make eco2-netlist-tests`` itself was not run, because it writes into ``build/eco2``.
- Only the macro models of ``tests/models/`` were used, without cell delays, at the clock ratio
  of the grading (14).
