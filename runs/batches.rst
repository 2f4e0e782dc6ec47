Batches in flight
=================

Release 1.1 keeps one age count for each batch in flight (``u_regs.age[0:3]``), four in all. A
count is started at 1 by the batch start that ingest brings out (``u_core.u_ingest.batch_first_q``
with the beat register), at the tail pointer ``u_regs.stamp_tail``, and the completion loads
``BATCH_CYCLES`` from the count at the head pointer ``u_regs.stamp_head``. A memory test clears
both pointers. Release 1.2 changes only the memory test and the version numbers, so this logic
is the same in both. The 1.1 testbench never had more than three batches in flight, so the fourth
count was not shown to be needed or to work. This record works out how many batches the interface
can hold, adds a testbench run that holds four, and grades the runs on hand mutants of the counts on
the patched 1.2 RTL.

How far ingest runs ahead
-------------------------

A batch is in flight from its first model beat to its last score beat (Levee-RNK interface,
Registers). With ``score_ready`` held at 0, these stores keep a batch, one batch each:

.. list-table::
   :header-rows: 1

   * - Store
     - Holds
     - Freed by
   * - score buffer (``lr_score_out``)
     - the scores of one batch
     - its last score beat
   * - accumulators (``lr_extract``)
     - the sums of the next batch, waiting for the score buffer
     - the score buffer loading them
   * - bitvector bank half 0 and half 1
     - one block each, from its first model beat
     - the end of that block's extraction
   * - front feature buffer
     - the rows of the batch being ingested
     - the issue of that batch's last record
   * - leaf-value half 0 and half 1
     - one block each
     - the end of that block's extraction

The feature and leaf buffers never hold a batch past its ingest or its extraction, so they set no
bound. For batches of one block, in the order in which the interface lets them through:

- Batch A is extracted and its scores fill the score buffer. ``score_valid`` stays 1.
- Batch B's block is extracted, because the accumulators are free once A's sums went to the
  buffer. Its sums wait (``sums_ready`` at 1), and its bank half is freed.
- Batch C is written into the half that A freed. Its extraction cannot start, because the
  extractor does not start the first block of a batch while sums are waiting
  (``lr_extract.sv:87`` of the patched sources). C holds its half.
- Batch D is written into the half that B freed, and holds it.
- The first model beat of batch E needs a free half, and both are held, so ``mdl_ready`` stays 0
  (``lr_ingest.sv:226``).

E's half is freed only at the end of C's extraction, which starts only once B's sums move into
the score buffer, which needs A's last score beat. So E starts at least one extraction (256 steps)
after A completes, and the interface holds at most four batches, and exactly four when the score
stream is held. In the run below E's first model beat moved 265 core cycles after A's last score
beat, every time.

This holds for models of one block (up to 128 trees) only. With two or more blocks a batch takes
both halves in turn, so C's second block takes the half that D needs and at most three batches
are in flight. The 1.1 runs reached three because the workload, random and degenerate cases have
two to eight blocks and the runs on the one-block case never held the score stream long enough.
The fourth count serves one-block models. The interface (Batch latency) now names that
condition: four batches with a model of one block, at most three with more blocks.

The run
-------

The new testbench run is given by the plusarg line ``+test=batches``. It comes with
``eco/eco2/tb_batches.patch``, which adds the task ``test_batches`` and its line in the dispatch.
The patch is made on the 1.1 testbench with ``eco/eco2/tb.patch`` applied, because the patched
sources are refused when a patch applies only with an offset. On the 1.1 testbench alone it
applies with offsets of 24 and 131 lines, and it must be made again when ``tb.patch`` changes
above its hunks. The run uses the case ``small`` (one block, 480 model beats
a batch) and holds the score stream at a batch boundary after every batch, so each read of
``BATCH_CYCLES`` has exactly one possible value, which must equal the bench's own count of that
batch from its pins:

- Nine batches. Before each is released the bench waits until four (or all that are left) are
  in flight, then 1,000 cycles more, and checks that the fifth first model beat is still refused.
- A completion and a start at one core edge, with one and with three batches in flight before it.
- A memory test (macro 14) with four batches in flight, then one with two. ``BATCH_CYCLES`` keeps
  its figure, ``STATUS.lost`` is set, and the next batches count from their own first beats. With
  four in flight the pointers meet again, so only the test with two shows a drop that was not
  made.
- A batch paused for 70,000 cycles with ``CTRL.run`` at 0, which reads 71,097.
- At the end the largest number of batches in flight must be 4.

.. code-block:: text

   four batches in flight at core cycle 3019, first model beats at 965 1449 1994 3018
   batch 1 started at the core edge where batch 0 completed, 1 batches in flight before
   batch 4 started at the core edge where batch 1 completed, 3 batches in flight before
   largest number of batches in flight 4
   BATCH_CYCLES read after 27 of 27 batches, 30 of 30 reads with one value possible, at most 4 batches in flight
   batches: 0 errors, 114937 core cycles, 81490470
   BENCH PASS

The first four figures are 3,122, 3,912, 4,641 and 4,891 cycles. The run takes 1.7 s in the
simulator's build of ``tools/sim.mk``. On the sources that ``make eco2-src`` patches, with the 1.2
patches of the RTL, the testbench and the models, it passed together with the 14 runs of the ECO 2
design file (15 passed, 0 failed, 22.1 s of runs). The run is not yet in that file's list.

Hand mutants
------------

``make eco2-hand-mutants`` applies each patch of ``tests/mutants/eco2`` to its own copy of the
patched 1.2 sources, builds it with the simulator as ``tools/sim.mk`` does, and runs the runs that
the patch names on its second line. The unmutated copy must first pass the union of those runs.
All 14 mutants are in ``lr_regs.sv``, line numbers of the patched file.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
     - Runs named
     - Caught by
   * - ``01_age_load_zero``
     - 189, count load
     - a count starts at 0
     - batches, workload
     - batches, workload
   * - ``02_age_needs_run``
     - 191, count increment
     - counts stop while ``CTRL.run`` is 0
     - batches, slow
     - batches, slow
   * - ``03_age_16_bits``
     - 191, count wrap
     - counts wrap at 2^16
     - batches, slow
     - batches (the paused batch)
   * - ``04_age_saturates``
     - 191, count wrap
     - counts stop at 2^32 - 1
     - batches, slow
     - argued
   * - ``05_ring_of_three``
     - 203 and 204, pointers
     - head and tail wrap at 3
     - batches, workload, random 1, degenerate
     - batches
   * - ``06_tail_held_at_done``
     - 203, tail
     - no tail step when a start meets a completion
     - batches, random 1 to 3
     - batches
   * - ``07_head_held_at_start``
     - 204, head
     - no head step when a completion meets a start
     - batches, random 1 to 3
     - batches
   * - ``08_figure_from_tail``
     - 184, which count
     - figure taken from the youngest batch's count
     - batches, workload, degenerate
     - all three
   * - ``09_read_without_bypass``
     - 238, when
     - a read in the completion cycle gives the figure before
     - batches, slow
     - slow
   * - ``10_no_load_at_test_start``
     - 212, when
     - no load in the first cycle of a memory test
     - batches, mbist
     - mbist
   * - ``11_test_keeps_pointers``
     - 198, drop
     - a memory test leaves head and tail
     - batches, mbist
     - batches, mbist
   * - ``12_test_clears_tail_only``
     - 198, drop
     - a memory test clears the tail only
     - batches, mbist
     - batches, mbist
   * - ``13_reset_keeps_pointers``
     - 198, reset
     - ``rst_n`` leaves head and tail
     - batches, reset_core
     - reset_core
   * - ``14_push_during_test``
     - 183, drop
     - a batch start is pushed during a memory test
     - batches, mbist
     - argued

The mutants of the pointers keep ``stamp_count``, so the depth assertions of the RTL do not fire,
and every catch above is a mismatch of ``BATCH_CYCLES`` with the bench's count. The ring of three,
the two coincidence mutants and the 16-bit count are caught by the new run alone. The workload,
random and degenerate runs reach three batches in flight at most, which a ring of three counts
serves.

.. code-block:: text

   [hand mutants] 05_ring_of_three  caught by test=batches  (4 runs, 437 s)
   [hand mutants]     test=batches: ERROR 2939.373 ns, core cycle 4146, ring cycle 735: four in flight, batch 0: BATCH_CYCLES reads 1069, the bench counts 3122
   [hand mutants] 06_tail_held_at_done  caught by test=batches  (4 runs, 440 s)
   [hand mutants]     test=batches: ERROR 10243.373 ns, core cycle 14448, ring cycle 2561: completion and start at one edge, three in flight: BATCH_CYCLES reads 1556, the bench counts 2040
   [hand mutants] 12 of 14 mutants caught, 2 survived, 2 argued

``09_read_without_bypass``, ``10_no_load_at_test_start`` and ``13_reset_keeps_pointers`` pass the
new run, because it never reads in a completion cycle, starts no memory test next to a last score
beat and asserts no ``rst_n``. The slow, mbist and reset_core runs catch them.

Argued survivors
----------------

The target reads this table, and fails on a survivor that it does not list and on a listed
mutant that was caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can catch it
   * - ``04_age_saturates``
     - The mutant differs only for a batch of 2^32 - 1 core cycles or more (3 s at 1.41 GHz). The
       simulator runs about 66,000 core cycles a second, so such a batch would take some 18 hours.
   * - ``14_push_during_test``
     - While a memory test runs the pointers are held at 0, so an extra push only starts count 0
       again, which the first batch after the test starts once more before any completion reads
       it. The load of the first test cycle takes the head count before the push acts. The
       mutant is equivalent.

Checks of the target
--------------------

``make eco2-hand-mutants-fail`` feeds the target three bad inputs, each of which it must reject
before anything is built: a mutant whose removed line is not in the sources, a mutant without its
comment line, and a record without this list. It fails on each, as it must:

.. code-block:: text

   [hand mutants] FAIL: build/eco2/mutants_bad/context/01_age_load_zero.patch: does not apply to the patched sources
   [hand mutants] FAIL: build/eco2/mutants_bad/comment/01_age_load_zero.patch: the first line is not '# deliberate test bug: ...'
   [hand mutants] FAIL: build/eco2/mutants_bad/record.rst: no section 'Argued survivors'

Two runs of the whole target on a share of the mutants checked the verdicts against the record.
With the two survivors alone and the list emptied it failed on both, and with
``01_age_load_zero`` alone listed as a survivor it failed because that mutant was caught:

.. code-block:: text

   [hand mutants] FAIL: 04_age_saturates survived test=batches test=slow and is not argued
   [hand mutants] FAIL: 14_push_during_test survived test=batches test=mbist,macro_fault=14 and is not argued
   [hand mutants] FAIL: 01_age_load_zero is argued as a survivor but was caught

A patch that applies only with an offset or fuzz, a patch that changes nothing, a build that
fails, a run whose result line cannot be read, runs longer than 30 minutes and an unmutated copy
that fails a run all fail the target too. These were not tried.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - ``make eco2-hand-mutants``, 15 builds, four at once on one job each
     - 31 min 45 s (33 min 29 s in a first run with the same verdicts)
   * - one build and its runs
     - 7 to 8.5 min, of which the runs take under 10 s
   * - the same on the two survivors, and on one caught mutant, three and two builds
     - 9 min 26 s and 8 min 15 s
   * - ``make eco2-hand-mutants-fail``
     - 2 s
   * - ``make eco2-batches``, build on four jobs and run
     - 7 min 7 s
   * - ``+test=batches`` alone
     - 1.7 s

Not run
-------

- The new run was not run in four states, nor on a netlist, and no sign-off was run.
- ``eco/eco2/design.json`` does not list ``+test=batches`` yet, so the ECO 2 bench and the
  sign-off's bench do not run it.
- ``eco/eco2/batches.mk`` is not yet included by ``eco/eco2/eco2.mk``. Its targets were run with
  ``make -f Makefile -f eco/eco2/batches.mk``.
- No mutant was made of the batch start in ingest (``batch_first_q``), nor of ``stamp_count``,
  which only the assertions read.
- A memory test that starts at the edge of a first model beat was not placed. The mutant that it
  would concern is the equivalent one above.
