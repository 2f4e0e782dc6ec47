Levee-RNK implementation plan
=============================

Levee-RNK is one of the 32 scoring slices of the search ranking accelerator. A slice scores a
batch of D documents against a gradient-boosted ensemble of trees with up to 32 leaves, using
the feature-major bitvector traversal of QuickScorer, as the paper on QuickScorer for SoC-based
FPGAs describes it (section 3, "Background: the QuickScorer algorithm", and Algorithm 1). It is built as one flat ASAP7 block at 1.41 GHz with 24 SRAM
macros, full scan, memory BIST and an IEEE 1149.1 TAP. The ports, formats, registers and
resets are in the interface document. These notes give the requirements as built, the
floorplan and the clocking, and derive the main sizes and margins.

Requirements
------------

- Function: model ingest of two feature-sorted node records a cycle, double-buffered feature
  stores with a copy per record stream (4 x 256x128), compare lanes, bitvector banks of even
  and odd trees with two documents a word (16 x 1R1W 128x64 with bit write mask), extraction
  with double-buffered leaf-value stores (4 x 256x128), and score output. Features and
  thresholds are 8-bit bins, up to 256 features, 16-bit leaf values, 32-bit scores, 128 trees a
  block.
- Size parameter ``DOCS`` (D), even, 8 to 16, planned 16. The block is built with D = 16.
- A batch against a 1,000-tree model completes in under 17,000 cycles.
- Core clock 1.41 GHz at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF. Register-ring clock
  250 MHz and test clock 100 MHz, asynchronous to the core and to each other. Setup uncertainty
  3% of each period, hold uncertainty 8 ps.
- Modes: ``func``, ``shift`` and ``capture`` on the test clock, ``mbist`` on the core clock with
  the TAP on the test clock.
- South edge in the frozen order of the slice buffer: model stream 128-bit, leaf-value load
  64-bit, document features 128-bit, scores 64-bit, all valid/ready, 285 ps in and out. Register
  ring in on the west edge and out on the east, 2.0 ns each way. TAP, scan and test mode on the
  north edge, 4.5 ns.
- Outline 1.5:1 with the long side south, 63% starting utilization, fixed at RTL freeze.
  Signals on M1 to M7, power on M8 and M9 from bumps at 50 um pitch.
- Full scan with clock gating, 16 chains ordered by placement and within 1% of each other,
  lockup latches at domain and distant-branch crossings. March-class memory BIST of all 24
  macros with the write mask, started and read per macro through the TAP.
- Targets: setup and hold met in all four modes, SLVT at most 25% of cells, static IR drop at
  most 3% per rail at 1.25 times the peak-workload power, scan wiring at most 8% of routed
  wirelength, and MBIST passing in simulation of the final netlist, TAP access included, within
  40,000 core cycles.

Units and pipeline
------------------

Model ingest registers each beat at the pins and sorts its two records by tree parity into
lane E and lane O, so that a record fans out to one feature-store copy and 8 bitvector macros.
It keeps a touched flag per tree and bank half, so the first node of a tree writes the whole
word and later nodes write only the bits they clear through the write mask. ``mdl_ready`` is a
register that ingest decides one beat ahead from the beat on the pins.

.. list-table:: Node path
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - beat captured in the ingest register
   * - 1
     - parity sort and touched flag, feature address registered
   * - 2
     - feature-store copy of the lane samples the address
   * - 3
     - feature row captured in row registers beside the bitvector banks
   * - 4
     - compare, write data and mask, BIST mux, bitvector write lands

A node's write lands 4 cycles after its beat (``NODE_LATENCY``). The second record of a
same-parity beat lands at 5, inside the specification's 6. Extraction starts a block 8 cycles
(``EXTRACT_DELAY``, at least ``NODE_LATENCY`` + 2) after its last record issues, so its first
bank read never meets a write of the same row.

Extraction reads one tree pair every 4 cycles: one bank read gives 32 bitvectors, a
leading-zero count beside the bank read pins gives each exit leaf, four rows of each leaf-value
store give 8 values a row, and each document selects its value and adds the even and odd values
to its accumulator. A block takes 256 cycles.

Throughput
~~~~~~~~~~

A 1,000-tree model of 31-node trees has 31,000 records, 15,500 beats when every beat pairs an
even-tree record with an odd-tree one. Seven full blocks take 1,984 beats each and the last
block of 104 trees 1,612. The last block's extraction adds the 8-cycle delay, 256 cycles of
reads and a few cycles of pipeline, and the score output adds D/2 = 8 beats:

.. math::

   15{,}500 + 8 + 256 + 6 + 8 \approx 15{,}780 \text{ cycles}

against the limit of 17,000, a margin of 7%. A block's 1,024 leaf beats and 256 extraction
cycles both fit inside the 1,984 cycles of the next block, so loads never stall a full model.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
   * - Feature stores
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
   * - Leaf-value stores
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
   * - Bitvector banks
     - fakeregfile_128x64
     - 16
     - 8.36 x 33.6

Macro area is 11,236 + 4,494 = 15,730 um2. There are 40 macro clock pins, one on each store and
a read and a write clock on each bank. The Liberty views are typical only, so timing derates
them by 10% and every figure that rests on them is an estimate. Each macro sits behind a
wrapper with its BIST mux, a clock gate on each clock pin that opens only on an access, and in
test mode a bypass that mixes write data, masks, addresses and enables into the read data.

Timing budgets
--------------

.. list-table:: Core clock, 709.2 ps
   :header-rows: 1

   * - Item
     - ps
   * - Setup uncertainty, 3%
     - 21.3
   * - Macro clock to output, 218 ps with 10% derate
     - 240
   * - Macro setup, 50 ps with 10% derate
     - 55
   * - Feature read stage: left for wire from the stores to the row registers after 240 ps
       out, 25 ps flop setup and uncertainty
     - 420
   * - Compare stage: flop out 50, compare 80, two gates 40, BIST mux 25, fanout 60, macro
       setup 55, uncertainty 21
     - 331 used
   * - Input ports: 285 ps outside, so the pin-to-register path has
     - 400
   * - Output ports: register to pin after 285 ps outside
     - 400

``tdo`` changes on the falling edge of ``tck`` against 4.5 ns outside and 0.3 ns uncertainty,
which leaves 10 - 5 - 4.5 - 0.3 = 0.2 ns inside the block, so the ``tdo`` flop sits at the
north pins. The ring ports have 2.0 ns of a 4.0 ns period outside and the TAP and scan ports
4.5 ns of 10 ns, so neither binds.

Hold at the macro inputs needs about 60 ps at FF (50 ps of macro hold with the 10% derate and
8 ps of uncertainty). Planned against the macro clock arrival, that is room for about five hold
buffers an input on 3,408 macro inputs, which the channel widths allow for.

Clocks and resets
-----------------

``clk`` enters at the south centre and is balanced over the register banks and the 40 macro
clock pins. ``rr_clk`` serves the ring stop and ``tck`` the TAP in every mode. In ``shift`` and
``capture``, ``test_mode`` selects ``tck`` on the core and ring trees through one clock mux per
domain, and the capture enables of ``SCAN_CTRL`` gate the ``tck`` branch ahead of each mux. The
SDC needs no generated clock: case analysis on ``test_mode`` passes one clock through each mux,
and each clock meets its own period under its own name.

Clock gates are ICGx1 cells with the test enable on ``scan_en``, on the macro clock pins and on
register banks that hold their value for long stretches. Every gate's enable includes its
domain's reset, so a gated bank still takes its reset value.

Each domain has a reset synchronizer with asynchronous assertion, and in test mode the
synchronized reset follows its pin. Scan flops in ASAP7 have no asynchronous reset, so every
other flop resets synchronously. The TAP controller, its instruction register and the ``tdo``
flop reset asynchronously from ``trst_n`` and stay out of the chains.

Configuration and status registers live in the core domain. The ring stop moves each access
across with a request and acknowledge handshake, and the TAP's memory-test start crosses the
same way. Each reset is recorded in the far domains by a flop that the reset sets at once and
that is cleared only after the handshake is re-aligned, and a receiver ignores requests while
it sees that flop set, so a reset that the far clock never samples still starts nothing. The
core's record of a ring reset also returns to the ring stop through a synchronizer as deep as
the acknowledge's, set while the stop is in reset, and the stop starts no request until it reads
the record clear. The stop hands the address, write flag and write data to the core only with
the request toggle, so a toggle from before the reset that the core still acts on keeps its own
fields, and the first request after the reset waits rather than being refused when the core
clock is slow.

Floorplan
---------

The macros fill about half the core, so they go in two tiers with their pin edges facing
shared channels. The macro pins lie on one vertical edge on M4, so each pair of macros stands
face to face around one channel.

- North tier: the eight 84 um stores as four face-to-face pairs, feature stores west and
  leaf-value stores east, 8 x 16.72 = 134 um of macro and four channels.
- Second tier: the 16 bitvector macros as 8 face-to-face pairs, bank E west and bank O east,
  16 x 8.36 = 134 um of macro and eight channels.
- The compare logic and row registers stand in the bank channels and at their mouths, the
  leading-zero count and select logic beside the bank read pins, and ingest, loaders, score
  output and ring stop in the south band along the frozen pin order.
- A channel that holds cells is at least 14 um wide, because shorter rows beside a macro get no
  taps. Macros are flush with the core edge where they meet it.

The trial outline follows from the measured netlist at 63% utilization, in a 1.5:1 rectangle.
The flow computes it, and the figures of each trial are in runs/.

Power
-----

The grid uses M1 and M2 rails, straps on M5 to M7, and M8 and M9 meshes fed from bumps on a
50 um grid, VDD and VSS alternating. The sign-off counts the macro Liberty's 1.345 pJ for each
macro clock edge and adds 2.0 mW for each bank macro and 2.5 mW for each store (52 mW). With
the macro clock gates, bank write clocks run about every cycle and read clocks and the back
buffers rarely, for about 130 to 160 mW in the sustained-scoring run. The IR limit is 2.4% at
the workload's power, the same as 3% at 1.25 times that power, because static drop is linear
in current.

Size against the plan
---------------------

The specification plans about 80,000 instances. The slice at ``DOCS`` = 16, the top of its
range, is smaller, and is reported against that figure rather than grown:

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Of which taps
     - Of which macros
     - Run
   * - Synthesis (the sign-off's ``synth_cells``, macros not counted)
     - 35,699
     - 0
     - 0
     - signoff-5
   * - Detailed placement (``place.def``), scan flops swapped and repair buffers in
     - 45,257
     - 6,299
     - 24
     - flow of signoff-5
   * - Final routed layout (``final.def``), without 58,998 fill and decap cells
     - 48,049
     - 6,299
     - 24
     - flow of signoff-5

The slice holds its state in the 24 macros: the feature stores and leaf-value stores (8 x 256 x
128 bits) and the bitvector banks (16 x 128 x 64 bits), 393,216 bits in all. The logic around
them is the pipeline of ingest, compare lanes, extraction and score output, with 4,921
registers at the final layout, so the standard-cell count follows the pipeline width and not
the model size. Nothing was added to or removed from the design to reach a size. The flow of
signoff-5 gave the same synthesized and final netlists, byte for byte, as the one of route-4.

RTL freeze
----------

RTL freeze is declared with the RTL of the commit that adds this section. The testbench then
covered 99.4% of the RTL's lines and 97.3% of its branches, and caught 27 of 30 mutants over all
modules and 17 of 20 in control logic. The last RTL change before the freeze came from the
testbench: a 1 ns pulse on ``rr_rst_n`` made the core repeat the last ring write, until the
ring's reset record took the ring's synchronized reset.

At 63% starting utilization the measured netlist (4,549 um2 of cells and 15,730 um2 of macros)
gives this outline, which ``flow/settings.tcl`` now fixes:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 223.506
     - 151.200
     - 33,794
   * - Core
     - 219.186
     - 146.880
     - 32,194

From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit.

Release 1.1
-----------

Release 1.1 adds ``BATCH_CYCLES`` (interface, Batch latency) as an all-layer ECO on the
signed-off 1.0 layout, before tapeout. The 1.0 RTL, testbench, constraints and flow scripts
stay frozen, so that ``make`` rebuilds the 1.0 layout, which is the ECO's start. The RTL and
testbench changes are patches in ``eco/eco1/``, applied to a copy under ``build/eco1/src``.

- ``lr_ingest`` gives a batch-start strobe one edge after the first beat of a batch moved,
  from its beat register and a copy of ``batch_first``, so that ``mdl_valid``, the port with
  the least setup slack in 1.0, gains no load.
- ``lr_regs`` keeps an age count for each of the four batches that can be in flight, started
  at 1 by the strobe, retired in order by the completion strobe of the score stream, and
  dropped by a memory test. The oldest age is loaded into ``BATCH_CYCLES``, and in the cycle of
  the completion the read multiplexer takes it directly. A start stamp with a cycle counter
  would need a 32-bit subtraction between the stamp multiplexer and ``ring_rdata`` in one core
  cycle, which missed by 1,223 ps on the first routed try.
- ``lr_tap`` and ``ID`` change constants only.

The patched synthesis has 36,417 cells and 5,076 registers against 35,723 and 4,911, so 165
flops (128 of age counts, 32 of ``BATCH_CYCLES``, four pointer bits and the copy of
``batch_first``) and 694 cells are new. The ECO's own goals allow twice those cells to be
added, for the repair, the lockups and the rebuilt read multiplexer.

No spare cells exist. The new cells go into free sites: the fill is taken out, the new cells
are placed with every 1.0 cell locked, and the fill is laid again. The new flops join the
nearest leaves of the ungated core-clock tree, at most six to a leaf, and scan chains that
pass near them on their core-clock segments. The chains are balanced again by moving boundary
flops between neighbouring chains, and every hop keeps the 1.0 lockup rule.

Spare cells (release 1.2 base)
------------------------------

Release 1.2 starts from a base: the release 1.1 final layout with spare cells in free sites,
so that later fixes can be made in metal only. The base changes no function, no cell of 1.1
and no clock tree. The stages ``flow/spares_*.tcl`` build it from a copy of the 1.1 final
database (``make spares-flow``), and ``signoff/levee_rnk_spares.toml`` signs it off against the
1.1 final layout (run record Release 1.2 base: spare cells).

When the plan was made, the escape of the memory test on the write enables of 1.1 was known
(two bank write enables and one store write enable stuck at 1, run record Memory test fault grading). The plan
does not aim at it: it follows a generic rule by area, so that any later metal fix, that one
or another, finds spares near the logic it changes.

- Share: about 1 to 1.5% of the placed logic cells of 1.1, counted in the 1.1 final DEF
  without fill, decap, tap cells and macros (42,962 cells).
- A full cluster holds 2 inverters, 2 buffers, 2 NAND2, 2 NOR2, one each of NAND3, NOR3,
  AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 and XNOR2, 2 scan flops of the chains'
  type (SDFHx1, as 4,743 of the 4,890 chain flops), and one TIELO and one TIEHI: 23 cells. All
  are RVT at x1 or x2 (``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``NAND3x1``, ``NOR3x1``,
  ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``,
  ``XOR2x1``, ``XNOR2x1``, ``SDFHx1``, ``TIELOx1``, ``TIEHIx1``, each ``_ASAP7_75t_R``). The mix
  covers the gates that a small fix most often needs (inversion, buffering, two- and
  three-input functions, the and-or forms of the mux and the enable, parity) and a register.
- About two thirds of the full clusters stand on a regular grid of 30 um over the
  standard-cell rows, outside the macro halos: a grid point half a pitch in from the core
  corner gets a cluster if free sites lie within 5 um of it; a point in a macro gets none.
- About one third stand in the control logic, one at the middle of the narrow registers (at
  most 8 bits) of each unit: the ring stop and the registers (``u_ring``, ``u_regs``), the TAP
  (``u_tap``), the two March sequencers of the memory test (``u_mbist.u_march_ram`` and
  ``u_mbist.u_march_rf``), and the control of ingest, extraction and score output.
- A small cluster of 6 gates (INV, BUF, NAND2, NOR2, AOI21, OAI21) and a tie pair stands in
  each of the 12 pin channels where two macros face each other (8 bank channels, 4 store
  channels), beside the macro wrappers.
- No cluster stands in a placement bin of 10 um that holds a cell of the 1.1 worst setup paths
  (the 10 paths under 20 ps in ``build/eco1/reports/final_slow_setup.rpt``: the
  ``BATCH_COUNT`` and ``split_count`` increments, extraction's restart into ``sums``,
  ``mdl_valid`` and bank E6's compare), and clusters stand at least 10 um apart.
- Each cluster takes the smallest square window (6 to 12 um) around its place whose fill and
  decap cells take the cluster with two free sites on either side of each spare, and whose
  cells with the cluster stay at 60% of its rows' area. In the crowded ``u_regs`` region
  ``cregs`` keeps 50%, because at 60% the route left two shorts there; ``ctap``, ``cmram`` and
  ``cscore`` may fill theirs to 75%, so that they stand nearer their units. Only the fill and decap cells wholly inside a window are taken out;
  every 1.1 cell is locked while the detailed placer puts the spares in, each spare from a
  target of its own spread over the window.
- Every spare input, the flops' CLK, SE, SI and D too, is tied to its cluster's TIELO on the
  net ``spare_<cluster>_lo``; every output and the TIEHI's output are open. The spare flops are
  in no chain: the chain list of the base names them as spares, and the scan check holds them
  so. Spares and tie nets are dont_touch, so that no repair removes them.
- Names are ``spare_<cluster>_<kind>_<n>`` (``spare_g3_nand2_1``). Clusters are ``g1`` to
  ``g11`` on the grid, ``cregs``, ``ctap``, ``cmram``, ``cmrf``, ``cing``, ``cext`` and
  ``cscore`` in the control logic, ``pb0`` to ``pb7`` in the bank channels and ``ps0`` to
  ``ps3`` in the store channels.

``scripts/spare_plan.py`` computes the plan from the 1.1 final DEF and timing report, and
``scripts/spare_list.py`` writes the hand-off list of the spares (name, master, cluster,
place, free or used) from a DEF, again after every metal change (``make spares-list``).

.. list-table:: The plan on the 1.1 final layout
   :header-rows: 1

   * - Clusters
     - Cells
     - Of the logic cells
   * - 11 full on the grid, 7 full in control logic (61% and 39% of the full clusters),
       12 small in pin channels
     - 510: 450 gates and flops (48 each of INV, BUF, NAND2, NOR2; 30 each of AOI21, OAI21;
       18 each of NAND3, NOR3, AND2, OR2, AOI22, OAI22, AO22, XOR2, XNOR2; 36 SDFHx1) and
       30 TIELO and 30 TIEHI
     - 1.19%

A later metal fix is expected to use NAND3, NAND2, XOR2 and OR2 gates near the two March
sequencers and near ``u_regs`` and ``u_tap``: the clusters ``cmram``, ``cmrf``, ``cregs`` and
``ctap`` hold 2 NAND2 and one each of NAND3, XOR2 and OR2, and the grid and channel clusters
around them more.

Release 1.3
-----------

Release 1.3 is a faster grade of release 1.2: the same function, with the 1.2 patched RTL
unedited (``ID`` and ``IDCODE`` keep version 3), implemented again from synthesis at a core
period of 666.6 ps (1.5 GHz at SS), as a drop-in for 1.2 at the chip level. Release 1.2 stays
as it is and keeps rebuilding exactly.

- Targets: ``clk`` 666.6 ps with 5% OCV, setup uncertainty 20.0 ps and hold uncertainty 8 ps,
  hold also at FF; ``rr_clk`` and ``tck`` as before. The port budgets stay in ns (285 ps
  outside on the south edge, 2.0 ns on the ring, 4.5 ns on the TAP and scan ports), because
  they are the delays of the neighbouring logic and wires. Every other target as for 1.0:
  SLVT at most 25% of cells at every stage, static IR drop at most 2.4% (3% at 1.25 times the
  workload's power, with macro power scaled to 1.5 GHz), scan wire at most 8%, MBIST through
  the TAP within 40,000 core cycles, a 1,000-tree batch under 17,000 cycles, 16 chains within
  1% with lockups. The limits are ``signoff/levee_rnk_1500.limits.toml``, which
  ``signoff/levee_rnk_1500.toml`` includes.
- Drop-in: the outline (223.506 x 151.200 um), ports, pin shapes, edges and order, and the
  supply layers M8, V8 and M9 of 1.2. The sign-off's frozen check starts from the 1.2 final DEF
  and keeps ports, pins, pin order and outline with those three layers. Everything below M8 is
  new.
- Grade as a setting: ``flow/settings.tcl``, ``constraints/core.tcl``, ``crossings.tcl`` and
  ``scan_idle.tcl`` take the grade (``LEVEE_GRADE``, ``levee_grade``), whose default is the
  released value: the core period and what follows from it (uncertainty, the one-cycle maximum
  delays of crossings, reset and scan input), the Vt set (SLVT for the repairs after placement
  only) and the floorplan check's utilization. Digests of the released builds, taken before the
  four files changed, guard 1.0 to 1.2 (run record Release digests).
- Flow: the released stages, with three of the grade's own before the clock tree: the 1.1
  scan stage with every hop in scope (lockups on long hops), a swap that keeps a
  synchronizer's first stage from feeding a lockup, and the 1.2 spare plan and tie stages on
  the grade's own placement, with clusters kept out of the bins of its own worst placed paths.
- Timing budget: against 709.2 ps every path loses 41.3 ps, so every path within 41.3 ps of
  zero at 709.2 ps must gain the difference. The placed trial lists them by class (port, macro,
  register, crossing) and mode. The plan by class: the port class from ``mdl_valid`` budgeted at
  SS and FF together; the macro class with SLVT on the leaf pick and, if needed, an earlier
  clock at the bank clock pins; extraction's ``restart`` fan-out and the ``BATCH_COUNT``
  increment by placement, repair and SLVT. Hold buffers stay RVT or LVT outside the port
  class, and the flow's margins stay (10 ps of setup on wires, 5 ps of hold on extracted
  wires).
- Power: every bench run of the grade carries ``+period_ns=0.6666``, so the workload's activity
  and the TAP ratio (15 core cycles a test-clock cycle) are those of 1.5 GHz.
- If three well-founded attempts leave 1.5 GHz short, the best period and its limiting class
  stay in signoff/pending, and a change of RTL becomes a separate plan.

The run record Release 1.3: the 1.5 GHz grade gives the trials and the paths by class.

Release 1.4: the eight-document derivative
------------------------------------------

Releases 1.2 and 1.3 stay the parts in service. Release 1.4 adds a third part for a smaller
accelerator: the same slice at ``DOCS`` = 8, the bottom of the accepted range, at 1.41 GHz,
with half-width feature stores, eight bank macros and its own outline. It is built from the 1.2
patched RTL with one more patch, in its own build folder, and releases 1.0 to 1.3 keep
rebuilding exactly (their digests are compared in CI and in ``make signoff``).

Names
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.4
     - 1.2
   * - Top cell in every view
     - ``levee_rnk_d8``, with the hierarchy of ``levee_rnk`` below it
     - ``levee_rnk``
   * - ``ID``
     - 0x4C52_0308
     - 0x4C52_0310
   * - ``IDCODE`` (part number)
     - 0x34C5_8001 (0x4C58)
     - 0x34C5_2001 (0x4C52)
   * - Sign-off configuration
     - ``signoff/levee_rnk_d8.toml``
     - ``signoff/levee_rnk_eco2.toml``

Clocks, modes, ports and port budgets are those of 1.0. The top is the patched top module
renamed, with ``DOCS`` at 8 by default, and not a wrapper, so that every flat name that the
constraints use (``u_regs.u_sync_request.sync_q1*``, ``u_tap.*``) stays as it is.

Function and patch
~~~~~~~~~~~~~~~~~~

The function is that of 1.2 at D = 8. ``d8/rtl.patch`` makes the feature stores as wide as the
documents' bins (256x64 at D = 8, 256x128 above), so that bytes 8 to 15 of a feature beat are
ignored and ``feat_data[127:64]`` is unread, and gives ``IDCODE`` the part number 0x4C58 at D = 8.
The memory test sends pattern codes that each store wrapper widens to its own word, so the
256x64 stores get the same March test with no change to the engines. ``d8/top.patch`` renames the
top. With ``DOCS`` at 16 and the released top, the patched RTL is proved equal to the 1.2
patched RTL (``make d8-check-equiv-16``, in CI). The bank macros that D = 8 leaves out are not
built, and their slots in the memory-test status always read done 1 and fail 0. The interface
(Release 1.4) gives the status layout and the ignored bytes.

The locked testbench expects the 1.2 names and values, so the derivative runs it through
``d8/tb.patch``: the DUT name, D, ``ID``, ``IDCODE`` and the present-macro mask come from bench
defines with the 1.2 values as defaults, the memory-test run plants its fault in bank E3
(macro 11), and absent slots are expected at done 1 and fail 0 on every status read. The
patched bench passes the 1.2 RTL at D = 16, with the same batch and memory-test cycles as 1.2.

Memories and size
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
   * - Feature stores
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
   * - Leaf-value stores
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
   * - Bitvector banks
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6

The macros take 10,674 um2. The 256x64 store has a typical view only, like the others, so it
takes the same 10% derate (``constraints/*_d8.sdc`` read the released mode files and add it),
and the project's own model ``tests/models/fakeram_256x64.sv`` serves simulation.

We estimated about 25,000 cells and 3,200 um2 of logic. The first synthesis at 709.2 ps gave
23,371 cells (16 of them macros, 3,424 registers) and 2,748 um2 of logic by Liberty (2,964 um2
by LEF size), 7% under the estimate. The estimate needs no correction for the outline, but the
store-tier middle depended on it (below).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

At 63% a 1.5:1 core cannot hold the 1.0 tiers (84 um stores, the tier gap, the 33.6 um bank
tier and a south band stack to over 140 um), and a single tier needs about 225 um of width. The
derivative therefore keeps the 1.0 core height, 146.88 um (34 steps of 4.32 um), and takes its
width from the netlist. ``flow/d8_floorplan.tcl`` finds the macros by master and name and draws:

- the store tier flush with the north edge: two stacks of feature stores, E over O, face to face
  around an 11.50 um channel (4 x 138 pins), the O store one 2.16 um grid step below the E
  store, and two face-to-face leaf-value pairs with 11.07 um channels at the east edge. The
  middle holds the TAP near its north pins.
- the bank tier: four face-to-face pairs, E west and O east, with 10.10 um channels, and a
  middle of 40.74 um for compare, row registers, memory test and select.
- a tier gap of 9.84 um under the feature stacks and 12.00 um under the leaf-value stores (floor
  8.64 um), and a 17.28 um south band under the 394 south pins, which keep the frozen bus order
  at 0.371 um on M5.
- the ring in on the west and out on the east, TAP and scan pins on the north edge.

The channels follow the 1.0 method (hold buffers at 5 an input, a share of the tracks for the
router). At 63% the width would be 147.420 um, which leaves the store-tier middle 13.46 um,
under its 14 um floor. The script widens the core to the floor, 148.014 um, and the start
utilization falls to 62.7%, inside the floorplan check's tolerance of half a point. The fit
report, the placed trial and the reasons are in the run record Release 1.4: the derivative's
floorplan and placed trial.

The grid is that of 1.0 on 3 x 3 bump sites, VDD on five and VSS on four, with a VSS bump over
the bank tier. On the placed trial the drop was estimated at about 2.4% on VDD and 2.1% on VSS,
so the first routed layout's sign-off decides it (same record).

Timing, test and power
~~~~~~~~~~~~~~~~~~~~~~

- The placed trial at SS with scan flops, clock gates, OCV and uncertainty has no path within
  the plan's 35 ps of zero that is negative, and a feature-store read of 239.8 ps clock to
  output with the 10% derate (228.9 ps without it).
- Scan: 16 chains of 202 to 203 flops, lockups from the 1.1 lockup stage with every hop in scope
  (32 on the first pass), spare flops in no chain.
- Spares by the 1.2 plan before the clock tree, as for 1.3, with a small cluster in each of the
  8 pin channels this time. On the basis of the 1.2 (510, 1.19%) and 1.3 (391, 0.96%) figures,
  the plan's own count of logic cells on the layout that it reads, the first pass had 386
  spares, 1.56%, over the plan's 1 to 1.5%; the derivative's own setting (``--max-share 1.5``,
  the released plans unchanged) drops the one grid cluster nearest another and leaves 363
  spares in 21 clusters, 1.47% (1.39% of the final logic cells).
- Power counts 2.0 mW a bank and 2.5 mW a store of either width (the 256x128 figure as an upper
  estimate for the 256x64 store).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL (the 1.2 patched RTL with ``d8/rtl.patch`` and ``d8/top.patch``) is frozen
from the first full pass on (run record Release 1.4: the derivative's first full pass). Its
outline is fixed in ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 152.334 x 151.200 um, 23,033 um2
   * - Core
     - 148.014 x 146.880 um, 21,740 um2 (2.16 um margin)
   * - Start utilization
     - 62.7% (2,964 um2 of cells by LEF size and 10,674 um2 of macros)
   * - Netlist measured
     - synthesis at 709.2 ps, 23,371 cells

A later change to the derivative's RTL needs a reason from a report, a review or a failing
test, named in its commit. The outline is to join the derivative's limits as a goal on the die
area with its closure.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline joined its locked limits as a goal on the die area (23,028 to 23,038
um2). Closure changed one setting, the spare plan's share (``--max-share 1.5``, 363 spares,
1.47%), and no RTL. The signing run signoff-13 (``make signoff`` on a fresh clone of 593769c)
gave SIGNOFF PASS levee_rnk_d8 with the outline goal (23,033 um2), setup +18.8 ps, hold +9.1 ps,
86.7 mW and a drop of 2.23%, and the release run on its build passed. Release 1.4 is commit
bbbaafc with its digests, compared in CI and ``make signoff`` (record Sign-off runs; run record
Release 1.4: closure of the derivative).
