Levee-RNK design review
=======================

Release 1.0
-----------

The plan was read against the specification by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below has its failing case, the fix
that the plan and the design took, and the test or run that covers it. A second reading of the
plan added R14 to R18.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Leaf values for block 2 load into half 0 while block 0's extraction still reads it, a
       read and a write of a single-port store in one cycle. Feature rows for batch n+2 can
       overwrite the buffer that batch n reads, and a batch can start before its rows are in.
     - ``lv_ready`` is low while its half is owed to an unextracted block, ``feat_ready`` low
       while the back buffer holds an unswapped batch, the swap waits for the last feature
       read, and a batch's first beat waits for the swap.
     - bench runs ``random`` (continuous streams) and ``slow`` (one row every 50 cycles); RTL
       assertion that no store sees a read and a write in one cycle
   * - R2
     - serious
     - A registered ``mdl_ready`` that accepts ``block_last`` only when extraction is idle
       stalls the first 270 beats of every block (about 17,600 cycles a batch) or breaks the
       fixed latency. A one-beat block after a full one let two blocks claim extraction.
     - Ingest decides one beat ahead and holds only first beats and one bubble after a
       same-parity beat. Extraction starts a fixed delay after the last record, or later
       when the previous extraction, the leaf values or the score buffer is not ready.
     - bench run ``workload`` (``batch_cycles`` 15,777), ``degenerate`` (one-beat and short
       blocks)
   * - R3
     - serious
     - A ``block_last`` beat with two even-tree records issues its second record a cycle
       late. With a 6-cycle node path that write lands at 7 and meets extraction's first read
       of the row, so a clear is lost.
     - Node path of 4 cycles, so a split record lands at 5; extraction starts 8 cycles after
       the last record.
     - bench run ``degenerate`` (same-parity last beats on tree 0); RTL assertions on write
       age and on bank read against write of one row
   * - R4
     - serious
     - Toggle handshakes across a one-domain reset: a ring reset after one write flips the
       toggle back and the core repeats the write; a TAP reset after one BIST start reads as a
       second start; a core reset leaves the ring showing stale status.
     - Registers in the core domain behind a request and acknowledge handshake; each reset
       crosses as a synchronized level; no transfer starts while the far side is in reset, an
       access in flight ends with an error, and the TAP reset aborts BIST.
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_tap``
   * - R5
     - serious
     - With synchronous resets ``mdl_ready`` is still 1 at the first edge after ``rst_n``
       falls, so the sender counts a beat that the cleared ingest drops; with the clock
       stopped at power-up the readies are unknown.
     - The handshake outputs and ``rr_out_valid`` are gated by the asynchronously asserted
       domain reset.
     - bench runs ``reset_core``, ``reset_ring``, ``reset_tap`` (reset asserted mid-cycle);
       ``make four-state`` runs them in four states with no control output unknown
   * - R6
     - serious
     - A TAP reset through a synchronizer does nothing while ``tck`` is parked, and holds
       Test-Logic-Reset over the first two edges after ``trst_n`` rises, so an IDCODE read in
       the first cycle fails.
     - TAP controller, IR and ``tdo`` flop reset asynchronously from ``trst_n``, outside the
       chains, with ``trst_n`` bounded by a maximum delay.
     - bench runs ``reset_tap`` and ``tap`` (IDCODE from the first edge after ``trst_n``)
   * - R7
     - serious
     - One macro row is 200.6 um of a 221 um outline, which leaves 20 um for 8 or 9 pin
       channels of at least 14 um, and the hold buffers at 3,408 macro inputs would fill them.
     - Two tiers, stores north as face-to-face pairs and the 16 bank macros as a second tier
       of 8 pairs, channel widths derived from pins and buffers, fit reported before freeze.
     - Floorplan at the first placement and Channel reserve at placement: the trial placement fits at 63%, with
       no global-route overflow
   * - R8
     - serious
     - The macro Liberty's 1.345 pJ per clock edge on 40 free-running pins plus the
       specification's 52 mW is about 230 mW, 7 W/mm2, which no 50 um bump grid holds to
       2.4%.
     - A clock gate on every macro clock pin, power counted the way the sign-off counts it,
       each bump given as feed points across its pad, the grid sized on a placed trial.
     - Static IR drop: the first grid dropped 12.2% on VDD at the workload's 138 mW; the rebuilt
       grid and bump alignment read 1.91% on the worse rail in the whole sign-off run
   * - R9
     - serious
     - A planned size of 160,000 cells let synthesis hold 240,000, beyond what this machine
       signs off.
     - ``cells = 80000`` in the limits.
     - sign-off size check at every synthesis
   * - R10
     - serious
     - Scan ports timed on ``tck`` in ``func`` and ``mbist``, where the chain ends are on
       ``clk`` and ``rr_clk``, fail setup by about 4.5 ns with no legal exception.
     - Scan and test-mode budgets apply in ``shift`` and ``capture`` only; ``scan_out`` is
       gated by ``test_mode``.
     - early sign-off run in every mode, in CI
   * - R11
     - minor
     - ``tdo`` changes on the falling edge against 4.5 ns, leaving about 0.2 ns, which a TAP
       in the south-west spends on wire.
     - The ``tdo`` flop and the TAP sit at the north pins.
     - output slack on ``tdo`` at sign-off
   * - R12
     - minor
     - A clock-gated bank that resets synchronously misses its reset while its gate is shut.
     - Every clock gate's enable includes its domain's reset.
     - ``make four-state`` (reset runs in four states)
   * - R13
     - minor
     - The clock plan counted 24 macro clock pins; there are 40.
     - Clock tree and power plans count 40.
     - Clock trees
   * - R14
     - serious
     - A memory test at power-up leaves the TAP's start toggle at 1 and ``tck`` stops. A
       ``rst_n`` pulse clears the core's copy, and after release the core sees a new start.
       A short core reset that ``rr_clk`` misses likewise repeats the last ring write.
     - Each reset sets a flop in the far domains at once; the receiver ignores requests until
       that flop clears after re-alignment, and tracks the sender's toggle while either side
       is in reset.
     - bench runs ``reset_core`` (``rst_n`` pulses with ``tck`` stopped after a memory test,
       1 ns pulses during ring traffic) and ``reset_ring`` (1 ns ``rr_rst_n`` pulse), which
       failed until the ring's record took the ring's synchronized reset
   * - R15
     - serious
     - A memory test in mid-batch resets the row count while the sender holds its next row,
       so every later batch is scored against shifted features and leaf values.
     - ``CTRL.run`` clears at a memory test and at core reset and holds every input ready low
       until a ring write sets it; senders restart each stream at a batch boundary.
     - bench run ``mbist`` (test started mid-batch, then two whole batches checked)
   * - R16
     - serious
     - After reset the first batch was not held for its features, so it was scored against
       unwritten rows and each later batch against the previous batch's documents.
     - Reset leaves ingest in the state that follows a ``batch_last`` beat, so the first beat
       waits for the first swap.
     - bench run ``reset_core`` (all streams offered together after reset)
   * - R17
     - serious
     - Neither scan nor the memory test observes the functional mask, address and enable paths
       into the macros; 1,360 of 3,408 macro inputs are unobserved.
     - The test-mode bypass mixes the write mask, addresses and enables, taken after the BIST
       mux, into the read data, so scan capture observes them.
     - closed: the scan capture simulation of the final netlist passes against the RTL's
       response (run record Scan capture simulation; run again in signoff-6, the signing
       ``make signoff``). It detects every fault on the 1,464 nets that the bypass reads and
       1,192 of the 2,720 stuck-at faults at the 1,360 pins; the rest lie past the bypass on the
       last driver of a pin, or on bank mask bits 0 and 32, whose bypass bits nothing reads.
       The memory test detects 1,525 of those 1,528 (run record Memory test fault grading), so
       2,717 of 2,720 pin faults are detected by one test or the other. The three left (two bank
       write enables and one store write enable stuck at 1) change nothing that a read shows
   * - R18
     - minor
     - A ring reset of one stop drops frames meant for other slices, since the ring has no
       ready and no error return.
     - The ring master keeps the whole ring idle while any stop is in reset and takes frames
       cut by a reset as lost; after reset a stop ignores words until the next ``sof``.
     - bench run ``reset_ring`` (words after a ring reset ignored until ``sof``)

Release 1.1 ECO
---------------

Release 1.1 adds the batch latency register ``BATCH_CYCLES`` to the routed 1.0 layout as an
all-layer ECO. The ECO plan was read against the specification and against the 1.0 design as
built: the interface, the register and TAP RTL, and the scan chain record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Batches overlap. In the ``workload`` run the first beat of batch 1 moves near edge
       15,505, while the last score beat of batch 0 moves at 15,777. A single count restarted
       at each first beat reads about 272 for batch 0, and one restarted at each completion
       reads about 15,505 for batch 1. ``STATUS.busy`` stays 1 for the whole run, and up to
       four batches are in flight.
     - An age count for each batch in flight, four in all, started on a batch-start strobe
       brought out of ingest and retired in order at each completion. A memory test drops them
       all. An RTL assertion holds the number in flight to the four counts.
     - bench and gate simulation of signoff-9: ``BATCH_CYCLES`` checked after every batch of
       every run against the testbench's own count, the back-to-back batches of ``workload``
       included (15,777 each), and across memory tests started with batches in flight
   * - E2
     - serious
     - Placed beside ``u_regs`` and stitched four to each of the 16 strip chains, the new flops
       make hops of 50 to 120 um out and back on about seven chains. That is beyond the 50 um
       at which the chains take a lockup latch, and none is placed. In chains 5 to 9 the
       nearest point lies on the ring-clock segment, so a core flop there would follow the
       ring tree with no lockup latch. The scan check did not measure hop lengths.
     - New flops join only chains that pass near them, and only on core-clock segments. The
       chains are balanced again by moving boundary flops between neighbouring chains. The
       1.0 lockup rule holds for every hop, and the scan check also checks hop lengths.
     - scan check on the ECO layout in signoff-9 (no hop over 50 um without a lockup, 304 to
       307 flops), failing on a copy with one flop moved 80 um (``make eco1-check-scan-fail``);
       scan shift and capture simulations of the ECO netlist (run record ECO 1: batch latency register)
   * - E3
     - serious
     - The frozen exceptions named only the cells of the changed cones. The new flops add sinks
       to the core clock tree, which fails the clock-tree part of the frozen check, and the
       fillers in the free sites must be removed before new cells can be placed there, which
       fails its placement part.
     - The exceptions also name the new flops and lockup latches as new clock sinks. The fill
       is removed before placement and laid again at the end. The sign-off's frozen check
       counted no fill cell among the placement changes (all 84 were swept gates), so no
       filler needed an exception.
     - frozen check of the ECO sign-off run signoff-9 (84 placement changes and 200 clock-tree
       changes, all excepted)
   * - E4
     - minor
     - A saturating 32-bit count reaches its limit only after 2^32 cycles (about 3 s at
       1.41 GHz), so no bench run can show the saturation and its mutants would survive.
     - ``BATCH_CYCLES`` is defined modulo 2^32, with no saturation.
     - mutant check of the ECO sign-off run signoff-9, which drew no mutant in the new logic;
       stuck bits at 2^20 and above are argued in the ECO's run record
   * - E5
     - minor
     - Added to the 1.0 CI of 25 min 57 s, the ECO's checks bring CI to over 42 minutes before
       the ECO's own routing.
     - CI builds the 1.0 database as the ECO's start and runs the ECO's checks. The 1.0 checks
       whose inputs the lock fixes (coverage, mutants, route checks, netlist test runs) leave
       CI, and the lock check stays. ``make signoff`` still runs everything.
     - CI time on a fresh clone, part by part, in the run record CI run time: 30 min 8 s

Release 1.2 spare cells and ECO 2
---------------------------------

Release 1.2 adds spare cells to the 1.1 layout and fixes the memory test's write-enable escape
in metal. The plan was read against the 1.1 design as built (March sequencer, macro wrappers
and models, TAP vector generator, memory-test grading, ECO 1 record, CI record). The detection
was worked cycle by cycle for both sequencers: the first read of element 5 lets a stuck enable
write the complement, and the second read returns it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The macro models count 256 and 128 operations in element 5, with word equal to the
       count, so the second read of word 0 is a departure from the March in every macro. The
       vector generator waits for 10 and 14 operations a word, so its last status read of the
       all-24 test comes about 123 core cycles before done at a ratio of 1.
     - ``eco/eco2/tests.patch`` patches the models and the generator in the copy, and the 1.2
       bench, vector and grading targets use the patched copies. The 1.0 and 1.1 targets keep
       theirs.
     - 1.2 bench with no model report and the vector replays of the 1.2 final netlist at ratio
       1 and 14 (run records ECO 2 memory test and versions, ECO 2 netlist tests); the 1.1
       generator's file fails the slow replay of 1.2 at ratio 1, as it must
   * - M2
     - serious
     - A store model with its write enable stuck everywhere corrupts every functional run in 1.1
       and 1.2 alike, and fault 319 is detected by capture, so a grading of what capture misses
       never plants it.
     - ``+store_we_stuck=N`` sticks one store's enable in its write only. Faults 286 and 319 are
       required controls of the 1.2 grading.
     - bench run ``+test=mbist +store_we_stuck=3``: fail bit 3 alone on 1.2, none on 1.1 (run
       record ECO 2 memory test and versions); ``make eco2-netlist-tests`` grading
   * - M3
     - serious
     - Importing the cones of the 25 registers whose next state changes needs the address
       increment's XOR and 21-type gates, far more than the spares near the memory test.
     - A gate-level hand patch at points found by function, built from spares, proved by
       equivalence. The first try missed the store sequencer's end-of-test term, which the
       exhaustive comparison before routing now catches.
     - ``make eco2-verify`` and ``eco2-verify-fail``, ``make eco2-check-equiv``, and equiv and
       rtl of the 1.2 sign-off (run record ECO 2: memory-test write-enable escape, metal only)
   * - M4
     - serious
     - A 1.2 CI without the routed-layout check passes an ECO that misses setup or a tie net
       left unrouted in the base.
     - CI keeps the early run and the route check of the 1.2 layout and runs the function
       checks beside the layout chain.
     - CI record, part by part
   * - M5
     - serious
     - A store compares only while ``mem_we`` is 0, so ``mem_we`` stuck at 1 ahead of the
       comparator branch blocks every compare and the memory test passes.
     - The interface states it as covered by capture only. The grading takes it as a control
       that must be missed.
     - control line of fault 17 in the 1.2 grading, and the capture grading (run record ECO 2
       netlist tests)
   * - M6
     - minor
     - Plain spare flops with the clock tied leave a later fix outside full scan.
     - The spare flops are of the chains' scan type with every input tied.
     - scan check on the base and on 1.2 (36 spare flops in no chain, all inputs tied low), and
       its failing copy with a spare's SI on a chain net
   * - M7
     - minor
     - Clusters kept out of the pin channels put the nearest spare about 40 um from a wrapper.
     - A small cluster in each of the 12 pin channels.
     - spare list with positions (``make spares-list``)
   * - M8
     - minor
     - Clusters in ``u_regs`` sit by the 1.1 worst path.
     - Clusters are kept out of the bins of the ten worst 1.1 setup paths, and the base's slack
       is reported against 1.1.
     - route checks of 1.1, the base and 1.2 (run record ECO 2: memory-test write-enable escape, metal only, Timing) and the base sign-off
   * - M9
     - minor
     - 30 clusters of 19 cells make about 1.3% of the logic cells, and a goal typed by hand
       drifts.
     - 1 to 1.5% (1.19%); the cells_added goal is generated from the spare list and compared by
       the sign-off's rebuilt check.
     - frozen and goals of the base sign-off
   * - M10
     - minor
     - A spare list not written after ECO 2 shows the used spares as free.
     - The list is written from each layout's DEF and marks used spares.
     - ``make eco2-spare-list``: 9 used, 501 free

Release 1.3 grade
-----------------

Release 1.3 implements the 1.2 function again from synthesis at 1.5 GHz as a drop-in for 1.2.
Its plan (Levee-RNK implementation plan, Release 1.3, and the architecture's section of the same
name) and the grade's locked limits were read against the block implementation specification
for ordinary operation, limits, mode changes and the timing budget: every path loses 41.3 ps at
666.6 ps (42.6 ps of period, less 1.3 ps of uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The plan put extraction between the bank columns, where no cell column fits (the bank
       tier takes 213.8 of the 223.5 um width), so the macro class was left with SLVT alone.
     - Extraction stays at the channel mouths. The macro class may gain from SLVT on the leaf
       pick and from an earlier clock at the bank clock pins, paid by the compare-to-write-mask
       side, whose slack is shown with it.
     - Class reports of the placed trial and of the routed grade (run record Release 1.3: the
       1.5 GHz grade, Paths by class): bank read to leaf pick +18.1 ps, compare to bank write
       mask +25.0 ps setup and +20.8 ps hold. SLVT by the repair met the class; the earlier
       bank clock was not needed and not applied.
   * - G2
     - serious
     - The port class from ``mdl_valid`` is bound by hold at FF as well as setup at SS, and a
       hold buffer costs about 3 ps of SS for each ps of FF delay.
     - Budget the class at SS and FF together, stage by stage, on a placed trial; hold delay on
       the branches, SLVT on the trunk only where FF hold holds; if nothing meets both, the
       period stays pending.
     - ``make grade-port-budget`` from placement to the final extraction (same record, Port
       class budget): setup +23.7 ps at SS and hold +31.5 ps at FF on the final; the sign-off's
       slack check in every mode at SS, TT and FF.
   * - G3
     - serious
     - The IR drop at 1.5 GHz was planned on the frozen M8, V8 and M9 with every current 6.4%
       higher and SLVT leakage counted nowhere, and a bench at 709.2 ps would take the activity
       at 1.41 GHz.
     - Every bench run of the grade carries ``+period_ns=0.6666``, so the power check takes the
       workload's activity at 1.5 GHz; the drop is checked, and the straps below M8 change if
       it fails.
     - power and ir of the grade's sign-off (record Sign-off runs): 147.3 mW and 2.01%. The drop
       was checked on the routed layout only; the sign-off's drop check stopped on the placed
       DEF for want of routed nets (run record Release 1.3: the 1.5 GHz grade).
   * - G4
     - serious
     - Taking the flow and constraints out of the lock and guarding only final files lets a
       grade setting move a released mode's constraints or GDS unseen.
     - Four files take the grade as a setting whose default is the released value; digests of
       the released builds' DEF, netlist, GDS and mode SDC are compared in CI and in ``make
       signoff``.
     - ``make check-digests`` (run record Release digests), its failing run on a 709.3 ps core
       period, and its pass inside ``make signoff`` (record Sign-off runs)
   * - G5
     - minor
     - The class table named only each class's worst path, while every path within 41.3 ps of
       zero at 709.2 ps fails at 666.6 ps, in mbist mode too.
     - The first placed trial lists them all by class and mode.
     - Paths by class in the grade's run record: 390 endpoints of 1.2 within 41.3 ps in func
       and in mbist, none on the grade's placed trial at 666.6 ps
   * - G6
     - minor
     - The spare rule kept clusters out of the 1.1 worst-path bins, and the grade starts above
       63% utilization in the kept outline.
     - Spares avoid the grade's own worst placed paths; the floorplan check holds the grade to
       its own utilization.
     - ``make grade-spare-list`` (391 spares, 17 clusters) and ``make grade-check-floorplan``
       (63.5% against 63.5%). The grade has no pin-channel clusters, so M7 does not carry over
       (same record, Spares).
   * - G7
     - minor
     - ``IDCODE`` does not tell 1.2 and 1.3 apart while their chain lists and patterns differ,
       and each slice draws more power at 1.5 GHz.
     - The integration notes tie each chain list and vector file to its release and give the
       grade's power.
     - Levee-RNK integration notes, Release 1.3
   * - G8
     - minor
     - CI already ran 19 to 30 minutes, and a second full-size flow at a harder clock has no
       measured time.
     - CI time part by part on a fresh clone, with what leaves CI written down.
     - run record CI run time, release 1.3

Release 1.4 derivative
----------------------

Release 1.4 adds the eight-document derivative (``levee_rnk_d8``) at 1.41 GHz with 256x64 feature
stores, eight bank macros and its own outline. Its plan (Levee-RNK implementation plan, Release
1.4, and the architecture's section of the same name) and locked limits were read against the
block implementation specification, the signed-off D = 16 RTL, testbench, constraints and
floorplan record, and the kit's macro views. The RTL's parameterization at D = 8, equivalence at
D = 16, the cell estimate, the chain lengths, the memory test's length, the 35 ps bar of the
placed trial, the names and the south pin pitch held without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - The locked bench cannot run D = 8: it fails on any ``ID`` other than 0x4C52_0310, expects
       ``IDCODE`` 0x34C5_2001, instantiates ``levee_rnk``, plants its memory-test fault in bank
       E6 (macro 14), which D = 8 lacks, and expects absent slots to clear, while they read done.
       A wrapper top would prefix every flat name that the constraints use.
     - A bench patch with its reasons: DUT, D, ``ID``, ``IDCODE`` and present mask from bench
       defines, the fault on bank E3, absent slots expected at done 1 and fail 0 on every read,
       nothing removed or loosened. The top is the renamed module with ``DOCS`` at 8.
     - ``make d8-bench`` (12 runs and 3 extra, batch 15,773 cycles, memory test 4,584) and the
       derivative's function check; ``make d8-bench-16`` on the 1.2 RTL (15,777 and 4,584, as
       1.2); ``make d8-bench-id-mutant``: an ``ID`` of 0x4C52_0309 fails all 12 runs; coverage
       99.6% of lines and 97.7% of branches, mutants 30 of 30 and 19 of 20 (survivor
       ``ring_seen``, as in every release)
   * - H2
     - serious
     - Released files name the 24-macro set: the locked environment file derates only
       fakeram_256x128 and fakeregfile_128x64, so a feature-store read is 228.9 ps instead of
       239.8 and the sign-off's ``sdc`` item fails; the floorplan check expects 24 macros; the
       scan and capture benches instantiate ``levee_rnk``; the capture grading, the model lists
       and the GDS merge lack the 256x64 store and the top name.
     - The derivative's mode files read the released ones and add the 256x64 derate. The
       floorplan check, the benches, the grading, the vector generator and the GDS merge take
       settings whose defaults are the released values; the floorplan is a script of the
       derivative's own.
     - Path report of the placed trial: 239.8 ps clock to output; the early run's ``sdc`` (40 of
       40) and the first pass's sign-off; ``make check-digests`` and ``make check-digests-1.3``
       unchanged (run record Release digests)
   * - H3
     - serious
     - The square's tiers did not add up: the stacked feature-store channel needs about 11.5 um,
       so the store-tier middle is about 14.4 um, not 18; a 30 um south band left 0.8 um for the
       tier gap; rounding the height up gives an 11.7 um middle.
     - Keep the 1.0 core height and take the width from 63% of the netlist: gap about 12 um,
       south band 17.28 um, middle about 15 um; budget the south band and move what need not sit
       at the pins to the bank-tier middle.
     - The derivative's fit report (run record Release 1.4: the derivative's floorplan and
       placed trial): middle 14.05 um only after widening the core to 148.014 um (62.7%), tier
       gap 9.84 um under the feature stacks, south band 29.6% dense after placement, bank
       channels 40% filled, global route without overflow on the trial. The row registers,
       compare enables and memory-test engines are left to the placer and measured, not
       steered.
   * - H4
     - minor
     - "Well under 2.4%" was not shown: about 86 mW on 3 x 3 bumps puts about 21.6 mW on each bump
       of the rail with four, against 19.7 mW a bump for 1.91% in 1.2.
     - A bump pattern that keeps a bump of the rail with fewer bumps over the bank tier, and a
       drop estimate on the placed trial.
     - VSS has four bumps, one over the bank tier; the placed estimate, scaled on the 1.0 and
       1.2 drops, is 2.37% on VDD and 2.14% on VSS; the sign-off's ir on the first routed layout
       (run record Release 1.4: the derivative's first full pass)
   * - H5
     - minor
     - At D = 8 ``feat_data[127:64]`` are unread inputs, which the sign-off flags.
     - An allowed unread input with its reason in the derivative's configuration.
     - The derivative's structure check in the first pass's sign-off
