Levee-RNK integration notes
===========================

Levee-RNK is one of the 32 scoring slices of the search ranking accelerator, built as one flat
ASAP7 block with ``DOCS`` = 16, 24 SRAM macros, 16 scan chains, memory BIST and an IEEE 1149.1
TAP. The chip places it against its slice buffer, on the register ring and under the bump
array. These notes cover three parts. Most of them describe release 1.2, the layout of release
1.1 with 510 spare cells (the base) and a metal-only change of the memory test and the version
fields (ECO 2). The 1.5 GHz grade (release 1.3) and the eight-document derivative (release 1.4)
each have a section of their own between this introduction and the 1.2 sections. The section of
the derivative (Release 1.4, the eight-document derivative) follows the grade's. Positions come
from the routed layout of release 1.2 (``build/eco2/final.def``) as the signing run signoff-11
built it, and the figures from signoff-11 unless a row names an earlier run. signoff-10 built
the same layout and gave the same figures. The ports,
formats, registers and sequences are specified in the interface document, and these notes repeat
only what the chip has to wire or budget.

Neither step moves the block's edges. The final DEF of release 1.2 has the outline, pins, macro
placement and supply nets of releases 1.0 and 1.1, so a chip floorplan made for release 1.0
needs no change. The chip must take up the new views and the new ``IDCODE`` (0x34C5_2001).
Release 1.2 changes masks M1 to M6 and V1 to V5 against the base, and none of the cell layers.

Release 1.3, the 1.5 GHz grade
------------------------------

Release 1.3 is a second part for the same place: the function of release 1.2, implemented
again from synthesis for a core clock of 1.5 GHz. The chip takes either part, 1.2 at 1.41 GHz
or 1.3 at 1.5 GHz, into the same floorplan. The rest of these notes describes release 1.2 and
holds for 1.3 where this section does not say otherwise. Its figures come from the signing run
signoff-12 (``make signoff`` on commit 0d472e3, with its own scripts) unless a row names another
run.

Drop-in
~~~~~~~

The outline, ports, pin shapes, pin edges and pin order, and the supply layers M8, V8 and M9
that face the bumps, are those of release 1.2: the sign-off's frozen check compared the 1.3
final DEF with the 1.2 final DEF on ports, pins, pin order and outline and on those three
layers, and found them equal. Bumps, power sources and keep-outs are therefore unchanged.
Everything below M8 is new: the cells, their placement, the clock tree and every signal wire.
Against the 1.2 final DEF, the cell placements and the shapes of M1 to M7 and V1 to V6 differ,
while V7, M8, V8 and M9 are equal (``scripts/changed_layers.py`` on the two final DEFs of the
development build, whose 1.3 layout is that of signoff-12).

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

``ID`` (0x4C52_0310) and ``IDCODE`` (0x34C5_2001) are those of 1.2 in release 1.3, because the
RTL is the same. The TAP cannot tell the parts apart, so the chip's test program must take the
part from its marking and then load that part's chain list and vector file:

- The chain list belongs to one release. The flops stand in another order on each part, so scan
  patterns built from the list of one part fail on the other.
- The TAP and memory-test vector file depends only on the RTL and on the clock ratio that it is
  written for, and at equal ratios the files of 1.2 and 1.3 are equal (the ratio-1 files of
  both generators compared equal line for line). The file for the nominal clocks of 1.3 is
  written for 15 core cycles a test-clock cycle and is valid only down to that ratio, so it must
  not go to a 1.2 part, whose nominal ratio is 14.1. The 1.2 file for ratio 14 and the ratio-1
  file serve both parts.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Core clock
     - 0.7092 ns (1.41 GHz), setup uncertainty 21.28 ps
     - 0.6666 ns (1.5 GHz), setup uncertainty 20.0 ps
   * - Chain list
     - ``build/eco2/scan_chains.txt`` (``make eco2-flow``): 16 chains of 304 to 307 flops,
       4,890 in all, 45 lockup latches, 36 spare flops in no chain
     - ``build/grade/scan_chains.txt`` (``make grade-flow``): 16 chains of 305 to 306 flops,
       4,890 in all, 94 lockup latches, 34 spare flops in no chain
   * - TAP and memory-test vector file
     - ``make eco2-netlist-tests``: ``build/eco2/tests_netlist/vectors_r14/levee_rnk_tap.vec``,
       written for 14 core cycles a test-clock cycle
     - ``make grade-netlist-tests``: ``build/grade/tests_netlist/vectors_r15/levee_rnk_tap.vec``,
       written for 15 core cycles a test-clock cycle, for 1.3 only; the ratio-1 file beside it
       (``vectors_r1``) serves both parts
   * - Spare list
     - ``make eco2-spare-list``: 510 spares, 9 used
     - ``make grade-spare-list``: 391 spares in 17 clusters, none used, none in the pin
       channels
   * - Views
     - ``make eco2-netlist-tests``, ``build/eco2/tests_netlist/views/``
     - ``make grade-views``, ``build/grade/views/``, Liberty per mode at SS and FF for 1.5 GHz

A scan pattern shifts 306 cycles on 1.3 in place of 307 on 1.2. The memory test is the same,
and on the 1.3 final netlist the test of all 24 macros took 2,848 core cycles from its start
to its done bits in the vector replay (grade netlist tests).

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 0.6666 ns with 20.0 ps of setup and 8 ps of hold uncertainty; ``rr_clk`` and
``tck`` are as in 1.2. The outside budgets of every port are those of 1.2 in ns (285 ps on the
south edge, 2,000 on the ring, 4,500 on the TAP and scan ports), so the inside budget of the
south ports falls from 402.9 to 361.6 ps. ``scan_in`` in func and mbist and ``rst_n`` are
bounded to 666.6 ps. In the grade's tree ``clk`` reaches the registers 234.9 to 275.3 ps after
the pin at SS (the project's clock check, without derates), and the latency files of the 1.3
views give the arrival at each reference register.

The least margins of the 1.3 views against the port budgets, from the views check of the
netlist tests in signoff-12 (commit 0d472e3; ``make grade-views`` on the development build gave
the same):

.. list-table::
   :header-rows: 1

   * - Margin
     - func at SS
     - func at FF
   * - Input setup
     - 32.4 ps (``mdl_valid``)
     - 174.2 ps (``lv_valid``)
   * - Input hold
     - 39.6 ps (``mdl_data[35]``)
     - 18.7 ps (``mdl_data[74]``)
   * - Output setup
     - 4.7 ps (``score_data[36]``)
     - 143.3 ps (``tdo``)
   * - Output hold
     - 75.4 ps (``score_data[27]``)
     - 31.6 ps (``score_data[27]``)

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Power on the workload at TT, func, at the part's own core clock
     - 147.3 mW at 1.5 GHz, 3.1 mW of it leakage (signoff-12)
     - 138.4 mW (signoff-11)
   * - Worst static drop, worse rail
     - 2.01% on VSS (14.1 mV, at bank E0), 1.86% on VDD (signoff-12)
     - 1.91% (signoff-11)
   * - SLVT share of the logic cells
     - 9.7%
     - 0.0%

The 32 slices of the accelerator draw about 4.7 W on this workload with the 1.3 part. Like the 1.2
figures, the macro power is the macro Liberty's energy a clock edge and the specification's
macro power, here scaled to 1.5 GHz (2.13 mW a bank, 2.66 mW a store), so it is an estimate.

Release 1.4, the eight-document derivative
------------------------------------------

Release 1.4 is a third part, for a smaller accelerator. It is the slice of release 1.2 built with
``DOCS`` = 8 at 1.41 GHz, with the top cell ``levee_rnk_d8``, half-width feature stores, eight
bank macros and an outline of its own. It holds 16 macros: four feature stores
``fakeram_256x64``, four leaf-value stores ``fakeram_256x128`` and the banks E0 to E3 and O0 to
O3 (``fakeregfile_128x64``). Banks E4 to E7 and O4 to O7 are not built. The part takes a slot of
its own in the chip floorplan and does not replace a 1.2 or 1.3 slice.

The layout facts of this section come from the development build of commit 593769c, whose final
DEF has a sha256 beginning 22e8131047b9d66d, and from its views (``make d8-views``). The
derivative's sign-off figures belong to the signing run signoff-13 (Power). Names, memories and
floorplan are those of the implementation plan (Levee-RNK implementation plan, Release 1.4: the
eight-document derivative), and the ports those of the interface document (Levee-RNK interface,
Release 1.4). The 1.2 sections after this one hold for the derivative, apart from the positions,
sizes and counts that this section gives again.

Ports
~~~~~

Every port has the name, width, direction, clock and edge of releases 1.0 and 1.2. A batch
takes 8 documents and gives 4 score beats. Bytes 8 to 15 of a feature beat
(``feat_data[127:64]``) are never read. They are not stored and any value on them leaves the
scores unchanged. In the final DEF these 64 pins have no wire and no cell behind them, so the
slice buffer may drive them with anything, and the chip may instead tie them. The unused bits
of the model beat must still be 0, as in 1.2.

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own ``ID`` and ``IDCODE``. The low byte of ``ID`` carries D, and the
``IDCODE`` part number is 0x4C58 in place of 0x4C52, so both the register ring and the TAP tell
it from releases 1.2 and 1.3. A test program that checks the whole ``IDCODE`` must expect the
value of the part it meets.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.2 and 1.3
     - Release 1.4
   * - Top cell
     - ``levee_rnk``
     - ``levee_rnk_d8``, with the hierarchy of ``levee_rnk`` below it
   * - ``ID``
     - 0x4C52_0310
     - 0x4C52_0308
   * - TAP ``IDCODE``
     - 0x34C5_2001 (part number 0x4C52)
     - 0x34C5_8001 (part number 0x4C58)
   * - Macros
     - 24
     - 16
   * - Chain list
     - 16 chains of 304 to 307 flops (1.2), 305 to 306 (1.3)
     - 16 chains of 202 to 203 flops, ``levee_rnk_d8.scan_chains.txt``
   * - TAP and memory-test vector file
     - tests macro 14, expects 0x34C5_2001
     - tests macro 11 (bank E3), expects 0x34C5_8001 and done 1 in the eight absent slots
   * - Spare list
     - 510 spares, 9 used (1.2), 391 spares (1.3)
     - 363 spares in 21 clusters, none used

The chain list and the vector file belong to the part. Scan patterns built from the 1.2 or 1.3
list do not fit the derivative's chains, and a tester shifts 203 cycles a pattern in place of 307
on 1.2. The vector files of 1.2 and 1.3 expect the other ``IDCODE`` and done 0 in the absent
slots, so they must not go to a 1.4 part. The derivative's files were not replayed on a 1.2 or
1.3 netlist.

Outline
~~~~~~~

The derivative keeps the core height of 1.0 and is narrower. Coordinates are in um from the
lower left corner of its die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 152.334 x 151.200 um (23,033 um2)
   * - Core
     - 148.014 x 146.880 um at (2.16, 2.16)
   * - Margin between die edge and core
     - 2.16 um on every side
   * - Feature stacks (4 x ``fakeram_256x64``, 16.72 x 42.0 um)
     - E stores at y 107.04 to 149.04 over O stores at y 62.88 to 104.88, in two columns at
       x 2.16 to 18.88 and 30.38 to 47.10 facing each other across an 11.50 um channel
   * - Leaf-value stores (4 x ``fakeram_256x128``, 16.72 x 84.0 um)
     - y 65.04 to 149.04, x 61.15 to 150.17, two face-to-face pairs with 11.07 um channels
   * - Store-tier middle, with the TAP
     - x 47.10 to 61.15, open to the north edge
   * - Bank tier (8 x ``fakeregfile_128x64``, 8.36 x 33.6 um)
     - y 19.44 to 53.04. E0 to E3 at x 2.16 to 55.80 and O0 to O3 at x 96.54 to 150.17, each
       side two face-to-face pairs with 10.10 um channels
   * - Bank-tier middle (compare, row registers, memory test, select)
     - x 55.80 to 96.54
   * - Gap between the tiers
     - 9.84 um under the feature stacks, 12.00 um under the leaf-value stores
   * - South band (ingest, loaders, score output, ring stop)
     - y 2.16 to 19.44
   * - Metal
     - as in 1.2, signals on M2 to M7 with cell pins on M1, supplies on M1, M2 and M5 to M9

Each O feature store stands one 2.16 um grid step below the E store above it, because abutted
stores put two M4 pin wires closer than the spacing rule allows (run record Release 1.4: the
derivative's first full pass). The macros are flush with the core edge along the north edge
outside x 47.10 to 61.15, on the west edge from y 107.04 to 149.04, 62.88 to 104.88 and 19.44 to
53.04, and on the east edge from y 65.04 to 149.04 and 19.44 to 53.04.

Pins
~~~~

The 503 signal pins have the shapes of 1.2, 0.024 um wide and 0.5 um deep, fixed at the die
edge. Each bus keeps the frozen order of 1.2 and ascending bit order, followed by its handshake
bits. The south edge is 71.172 um shorter than that of 1.2, so its 394 pins stand at a mean
pitch of about 0.371 um in place of 0.553 um. The pitch within a bus varies from 0.336 to
0.816 um, because a track beside a supply strap of M5 is skipped.

South edge, on M5 from y 0 to 0.5 um, west to east:

.. list-table::
   :header-rows: 1

   * - Pin or bus
     - Pins
     - x (um)
   * - ``mdl_data[0]`` to ``[127]``
     - 128
     - 3.180 to 50.220
   * - ``mdl_valid``, ``mdl_ready``
     - 2
     - 50.556, 50.892
   * - ``lv_data[0]`` to ``[63]``
     - 64
     - 51.612 to 74.748
   * - ``lv_valid``, ``lv_ready``
     - 2
     - 75.084, 75.420
   * - ``clk``
     - 1
     - 75.756
   * - ``rst_n``
     - 1
     - 76.140
   * - ``feat_data[0]`` to ``[127]``
     - 128
     - 76.476 to 123.948
   * - ``feat_valid``, ``feat_ready``
     - 2
     - 124.284, 124.620
   * - ``score_data[0]`` to ``[63]``
     - 64
     - 124.956 to 148.092
   * - ``score_valid``, ``score_ready``
     - 2
     - 148.812, 149.148

``feat_data[64]`` to ``[127]``, the unread half, stand at x 100.812 to 123.948.

The ring enters on the west edge and leaves on the east edge, on M4, beside the south band. West
pins lie from x 0 to 0.5 um and east pins from x 151.834 to 152.334 um. Every ring pin stands at
the height of its 1.2 counterpart, so the ring rows and the 0.864 um jog between facing slices
are those of 1.2 (Register ring). South to north:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin or bus
     - Pins
     - y (um)
   * - West
     - ``rr_clk``, ``rr_rst_n``
     - 2
     - 3.180, 3.612
   * - West
     - ``rr_in_data[0]`` to ``[31]``
     - 32
     - 4.044 to 17.532
   * - West
     - ``rr_in_valid``, ``rr_in_sof``
     - 2
     - 17.964, 18.396
   * - East
     - ``rr_out_data[0]`` to ``[31]``
     - 32
     - 3.180 to 17.484
   * - East
     - ``rr_out_valid``, ``rr_out_sof``
     - 2
     - 17.916, 18.396

The TAP and scan pins stand on the north edge over the store-tier middle, 39 pins on M5 from
y 150.7 to 151.2 um at a pitch of 0.288 to 0.768 um. West to east:

.. list-table::
   :header-rows: 1

   * - Pin or bus
     - Pins
     - x (um)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - 48.108, 48.396, 48.684, 48.972, 49.308
   * - ``test_mode``, ``scan_en``
     - 2
     - 49.596, 49.884
   * - ``scan_in[0]`` to ``[15]``
     - 16
     - 50.172 to 54.972
   * - ``scan_out[0]`` to ``[15]``
     - 16
     - 55.260 to 60.108

No pin stands on the north edge outside x 48.11 to 60.11, on the west and east edges above
y 18.4, or on the south edge outside x 3.18 to 149.15. The slice buffer of a 1.2 slice does not
match this south edge. A buffer that abuts without a channel must put its M5 pins on the x
positions above, and otherwise the chip needs a routing channel for the 394 nets.

Supplies and bumps
~~~~~~~~~~~~~~~~~~

The grid is that of 1.2, VDD and VSS at 0.7 V, ending at the core edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each net
   * - M1, M2
     - rails on the rows, 0.018 um
   * - M5
     - 30 of 0.12 um at 5.4 um
   * - M6
     - 55 of 0.288 um at 2.7 um
   * - M7
     - 28 of 0.544 um at 5.4 um
   * - M8 (horizontal), M9 (vertical)
     - 131 on M8 and 132 on M9, 0.48 um wide, VDD and VSS alternating at 1.12 um from one strap
       of a net to the next

The supply enters from 9 bumps on the 50 um grid, each with a 16 um pad that lies wholly on the
block. The three columns are centred on the die, the first 26.17 um from the west edge in place
of 12.32 um on 1.2, and the rows keep the 1.2 heights:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 26.17
     - x 76.17
     - x 126.17
   * - 136.24
     - VDD
     - VSS
     - VDD
   * - 86.24
     - VSS
     - VDD
     - VSS
   * - 36.24
     - VDD
     - VSS
     - VDD

That is 5 VDD and 4 VSS bumps, with a VSS bump over the bank-tier middle at (76.17, 36.24). The
sign-off configuration of the derivative feeds each bump at four points 4 um apart, 2 and 6 um
above and below its row, on each M9 strap of its net near the pad centre. That is 13 straps a
bump, and 12 for the VSS bump at (26.17, 86.24). That makes 260 feed points on VDD and 204 on
VSS, and the bump check of the development build finds all 9 bumps fed. The chip's bump
connection must reach those straps, and each slice must be placed so that its bumps land on
these positions. Another bump position needs a new feed table and a new drop analysis.

Timing models
~~~~~~~~~~~~~

The clocks and modes are those of 1.2: ``clk`` at 0.7092 ns, ``rr_clk`` at 4.0 ns and ``tck``
at 10.0 ns, in func, shift, capture and mbist. The port budgets are those of 1.2 (Port budgets).
The constraints of each mode are the released ones with a 10% derate on the 256x64 store, which
has a typical view only, like the other macros.

``make d8-views`` writes the views into ``build/d8/views/`` and the work files and the check
report into ``build/d8/views_work/``. The files are those of the 1.2 table (Views) with the top
name ``levee_rnk_d8``. Every mode has its SDC (``levee_rnk_d8.MODE.sdc``), a Liberty model at SS
and at FF (``levee_rnk_d8.MODE.ss.lib``, ``.ff.lib``) and a latency file for each model
(``levee_rnk_d8.MODE.CORNER.latency.txt``). The abstract holds the 503 signal pins on M4 (west,
east) and M5 (south, north), VDD and VSS on 526 straps of M8 and M9, and blockages on M1 to M7
over the whole block. The views are made by the same steps as those of 1.3, so the three points
of Views on timing the block from its models (the OCV derates, the reference registers, the
driving cells) hold for them.

In func and mbist at SS the ``clk`` reference is ``u_core.u_ingest.node1[37]``, reached 198.0 ps
early and 235.1 ps late after the pin, and the ``rr_clk`` reference ``u_ring.wdata[12]`` at
98.4 and 116.9 ps. In shift and capture at SS the ``tck`` reference is
``u_core.u_leaf_loader.low_data[43]``, at 240.5 and 283.2 ps.

The views check passed with 0 failures. No model arc is over its budget, and the 78 unread
inputs (``feat_data[127:64]`` and 14 bits of ``mdl_data``) have no arcs. The least margins in
func (mbist gives the same):

.. list-table::
   :header-rows: 1

   * - Margin
     - func at SS
     - func at FF
   * - Input setup
     - 38.2 ps (``mdl_valid``)
     - 196.7 ps (``mdl_valid``)
   * - Input hold
     - 35.6 ps (``rr_in_valid``)
     - 13.5 ps (``tms``)
   * - Output setup
     - 39.8 ps (``lv_ready``)
     - 128.9 ps (``tdo``)
   * - Output hold
     - 123.0 ps (``lv_ready``)
     - 51.8 ps (``score_data[22]``)
   * - Minimum period of ``clk``
     - 15.2 ps
     - 233.1 ps

In shift and capture the least margin is the input hold of ``scan_in[13]``, 3.6 ps at SS and
1.0 ps at FF. The check takes an outside minimum delay of 0 from the rising edge of ``tck``. The
test procedures change ``scan_in`` at the falling edge, half a period later, so the small margin
matters only where the chip launches ``scan_in`` on the rising edge.

Memory test at D = 8
~~~~~~~~~~~~~~~~~~~~

``MBIST_STATUS`` keeps its 24 slots (done ``[23:0]``, fail ``[47:24]``). The slots of the absent
banks follow the rules for absent macros in the interface document (Levee-RNK interface, Memory
test). The present macros form the mask 0x0F_0FFF.

.. list-table::
   :header-rows: 1

   * - Slots
     - Macros
     - At D = 8
   * - 0 to 3
     - feature stores ``fs_e0``, ``fs_e1``, ``fs_o0``, ``fs_o1``
     - built, 256x64
   * - 4 to 7
     - leaf-value stores ``lv_e0``, ``lv_e1``, ``lv_o0``, ``lv_o1``
     - built, 256x128
   * - 8 to 11
     - banks E0 to E3
     - built
   * - 12 to 15
     - banks E4 to E7
     - absent, done 1 and fail 0
   * - 16 to 19
     - banks O0 to O3
     - built
   * - 20 to 23
     - banks O4 to O7
     - absent, done 1 and fail 0

The sequence of the test procedures (Levee-RNK test procedures, Memory test) holds with these
changes:

- After reset ``MBIST_STATUS`` reads done 0xF0_F000 and fail 0.
- A single-macro test selects one of the 16 built macros, 0 to 11 or 16 to 19. Macro 14 of the
  1.2 example is absent, and the derivative's vector file tests macro 11 (``MBIST_CTRL`` =
  0x2B), after which done reads 0xF0_F800.
- A start that selects an absent slot checks no macro, so the tester must not take it as a
  test.
- Select 24 to 31 (0x38) tests the 16 built macros, and afterwards done must read 0xFF_FFFF and
  fail 0, as on 1.2.

The 256x64 stores have as many words as the 256x128 stores and take the same March. In the
replay of the ratio-1 file on the final netlist the test of bank E3 took 1,949 core cycles from
start to done and the test of all 16 macros 2,845, the figures of 1.2.

Chain list and vector files
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester takes the chain list ``levee_rnk_d8.scan_chains.txt`` from the views, in the form of
the 1.2 chain list (Views). It holds 16 chains of 202 to 203 flops, 3,238 in all (3,111 on the
core tree and 127 on the ring tree), and 32 lockup latches. The 26 spare flops are in no chain.
The flow's copy ``build/d8/scan_chains.txt`` holds the same elements in the form of the test
procedures, but its first three comment lines are left from the grade's stages and name the
1.5 GHz grade.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Clock trees
     - ``scan_out``
   * - 0, 1
     - 203
     - 1
     - core
     - inverted
   * - 2
     - 203
     - 0
     - core
     - inverted
   * - 3, 4, 5
     - 203
     - 3, 4, 2
     - core and ring
     - inverted
   * - 6, 7
     - 202
     - 2, 3
     - core and ring
     - as shifted in
   * - 8 to 11
     - 202
     - 0
     - core
     - as shifted in
   * - 12, 13, 14, 15
     - 202
     - 1, 9, 1, 5
     - core
     - as shifted in

The views hold the TAP and memory-test vector files of the part. Both test bank E3 (macro 11)
alone and then all 16 macros, and expect ``IDCODE`` 0x34C5_8001. They were written and replayed
on the final netlist by the derivative's netlist tests (``make d8-netlist-tests``) and copied into
the views only after their replays passed. Each replay ran at ``clk`` 0.7092 ns and again at the
file's lowest ratio, without cell delays.

.. list-table::
   :header-rows: 1

   * - File
     - Written for
     - ``tck`` cycles (compared)
     - Replays
     - Failing copy
   * - ``levee_rnk_d8.tap_r1.vec``
     - f_clk / f_tck from 1 to below 24
     - 5,297 (5,287)
     - 0 mismatches in both
     - fails at cycle 5,213
   * - ``levee_rnk_d8.tap_r14.vec``
     - f_clk / f_tck from 14 to below 24 (the nominal clocks give 14.1)
     - 617 (607)
     - 0 mismatches in both
     - fails at cycle 533

The failing copy inverts the done bit of bank O3 in the final status read, because the last
done bit, slot 23, is a constant 1 at D = 8. A third file written to expect the 1.2 ``IDCODE``
0x34C5_2001 failed both replays with 4 mismatches each, in ``tck`` cycles 22, 24, 590 and 592,
all within the two ``IDCODE`` scans. The netlist therefore returns the derivative's value.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Source
   * - SLVT share of the logic cells
     - 0.0% (23,215 RVT and 2,905 LVT cells)
     - final DEF of the development build
   * - Macro power counted
     - 2.0 mW a bank, 2.5 mW a store of either width
     - Levee-RNK implementation plan, Release 1.4: the eight-document derivative (Timing, test
       and power)
   * - Power on the workload at TT, func, 1.41 GHz
     - 86.7 mW (1.2: 138.4 mW)
     - signoff-13 power
   * - Worst static drop, worse rail
     - 2.23% on VSS (15.6 mV, at bank E0), 1.21% on VDD (8.5 mV)
     - signoff-13 ir
   * - Share of the 2.4% drop budget
     - 93% on VSS, 50% on VDD
     - signoff-13 ir

The drop is taken from ideal supplies at the 9 bump sites (260 VDD and 204 VSS feed points on
the M9 straps under the pads), so it is the block's own drop below the bumps. Only 0.17% of the
2.4% budget (1.2 mV) is left on VSS for the chip's bumps, package and supply, against 0.49% on
1.2. At 1.25 times the power the VSS drop scales to about 2.79% (19.5 mV, derived), 0.21% under
the 3% limit. The VSS rail has 4 bumps against 5 on VDD, and bank E0, at (6.34, 36.0), lies in
the south-west corner under a VDD bump, about 54 um from the nearest VSS bump at (26.17,
86.24). The 2.5 mW a store is the 256x128 figure and an upper estimate for the 256x64
store, so the macro power is an estimate, like that of 1.2.

Spare cells
~~~~~~~~~~~

The spare list (``make d8-spare-list``, ``build/d8/spare_list.txt``) holds 363 spares in 21
clusters, all free. Thirteen full clusters of 23 cells stand in the logic, 6 on the grid and 7 in
the control logic (``cext``, ``cing``, ``cmram``, ``cmrf``, ``cregs``, ``cscore``, ``ctap``). A
full cluster holds two each of INV, BUF, NAND2, NOR2 and the scan flop SDFH, one each of NAND3,
NOR3, AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 and XNOR2, and a TIELO and a TIEHI. Eight
small clusters of INV, BUF, NAND2, NOR2, AOI21, OAI21, TIELO and TIEHI stand one in each pin
channel: four in the bank channels (``pb0`` to ``pb3``), one in each leaf-value channel and one
beside each feature stack in the feature channel (``ps0`` to ``ps3``). As on 1.2, every spare
input is on its cluster's TIELO net and every output is open, and a fix in metal takes spares as
Spare cells describes.

Not done
~~~~~~~~

- No chip design has read the views.
- The supply netlist ``levee_rnk_d8.pg.v`` has not been compared with the GDS by LVS.
- The vector files were replayed without cell delays, at their two ratios only, and not on a
  1.2 or 1.3 netlist.
- The 256x64 store has a typical view only, so its delays rest on the 10% derate.
- No DRC has run on the block abutted to a slice buffer or to another slice.

Outline
-------

The block is a 1.5:1 rectangle with its long side south, fixed at RTL freeze. All coordinates in
these notes are in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 223.506 x 151.200 um (33,794 um2)
   * - Core
     - 219.186 x 146.880 um at (2.16, 2.16)
   * - Margin between die edge and core
     - 2.16 um on every side
   * - Store tier (8 x ``fakeram_256x128``, 16.72 x 84.0 um)
     - y 65.04 to 149.04, flush with the north core edge, open between x 91.18 and 132.33
   * - Bank tier (16 x ``fakeregfile_128x64``, 8.36 x 33.6 um)
     - y 19.44 to 53.04, across the whole core width
   * - South band (ingest, loaders, score output, ring stop)
     - y 2.16 to 19.44
   * - Metal
     - signals on M2 to M7 with cell pins on M1, supplies on M1, M2 and M5 to M9

Pins
----

Every one of the 503 signal pins is a fixed rectangle at the die edge, 0.024 um wide and 0.5 um
deep, on a track of its layer. Each bus is placed in ascending bit order and followed by its
handshake bits, and the pins of an edge are spread evenly over the free tracks of their segment.
A track beside a supply strap of the pin layer is skipped, which is why the pitch varies along a
bus. The block has no supply pins at its edges, because it takes its supplies from the bumps
above it.

South edge
~~~~~~~~~~

394 pins on M5, from y 0 to 0.5 um, west to east:

.. list-table::
   :header-rows: 1

   * - Pin or bus
     - Pins
     - x (um)
   * - ``mdl_data[0]`` to ``[127]``
     - 128
     - 3.180 to 73.500
   * - ``mdl_valid``, ``mdl_ready``
     - 2
     - 74.028, 74.508
   * - ``lv_data[0]`` to ``[63]``
     - 64
     - 75.036 to 109.500
   * - ``lv_valid``, ``lv_ready``
     - 2
     - 110.028, 110.988
   * - ``clk``
     - 1
     - 111.468
   * - ``rst_n``
     - 1
     - 112.236
   * - ``feat_data[0]`` to ``[127]``
     - 128
     - 112.716 to 182.844
   * - ``feat_valid``, ``feat_ready``
     - 2
     - 183.372, 183.900
   * - ``score_data[0]`` to ``[63]``
     - 64
     - 184.380 to 219.324
   * - ``score_valid``, ``score_ready``
     - 2
     - 219.804, 220.332

The pitch within a bus is 0.48 to 0.96 um.

West and east edges
~~~~~~~~~~~~~~~~~~~

The ring pins stand beside the south band, below the bank tier, on M4. West pins lie from x 0 to
0.5 um and east pins from x 223.006 to 223.506 um. South to north:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin or bus
     - Pins
     - y (um)
   * - West
     - ``rr_clk``, ``rr_rst_n``
     - 2
     - 3.180, 3.612
   * - West
     - ``rr_in_data[0]`` to ``[31]``
     - 32
     - 4.044 to 17.532
   * - West
     - ``rr_in_valid``, ``rr_in_sof``
     - 2
     - 17.964, 18.396
   * - East
     - ``rr_out_data[0]`` to ``[31]``
     - 32
     - 3.180 to 17.484
   * - East
     - ``rr_out_valid``, ``rr_out_sof``
     - 2
     - 17.916, 18.396

The pitch within the data buses is 0.432 to 0.480 um.

North edge
~~~~~~~~~~

39 pins on M5, from y 150.7 to 151.2 um, over the open middle of the store tier where the TAP
is placed. West to east:

.. list-table::
   :header-rows: 1

   * - Pin or bus
     - Pins
     - x (um)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - 92.220, 93.180, 94.092, 95.436, 96.396
   * - ``test_mode``, ``scan_en``
     - 2
     - 97.356, 98.268
   * - ``scan_in[0]`` to ``[15]``
     - 16
     - 99.228 to 114.924
   * - ``scan_out[0]`` to ``[15]``
     - 16
     - 116.268 to 131.292

No pin stands on the north edge outside x 92.22 to 131.29, on the west and east edges above
y 18.4, or on the south edge outside x 3.18 to 220.33.

Slice buffer
~~~~~~~~~~~~

The block implementation specification puts the slice buffer against the south edge and freezes
its bus sequence (model stream, leaf-value load, document features, scores). The south pins
follow that sequence, with ``clk`` and ``rst_n`` between the leaf-value and feature buses as
the interface document gives them. The project had no view of the buffer itself, so the pin
positions above are the block's own and were not matched against the buffer's pins. If the
buffer abuts without a channel, its M5 pins must land on these x positions. Otherwise the chip
needs a short routing channel between the two for the 394 nets.

The streams are valid and ready handshakes on ``clk``. The three input readies stay at 0 until a
ring write sets ``CTRL.run``, and they fall during a core reset and a memory test. After a core
reset or a memory test the buffer must restart each stream at a batch boundary, with feature row
0 and the first beat of leaf block 0. The beat formats and ordering rules are in the interface
document (Streams, Ordering and throughput).

Register ring
~~~~~~~~~~~~~

The ring enters on the west edge and leaves on the east edge. ``rr_out_*`` of one slice drives
``rr_in_*`` of the next, and the stop passes every word on with one cycle of delay. ``rr_clk`` and
``rr_rst_n`` are not passed on, so the chip brings them to every slice. Word 0 carries a 5-bit
``hop`` count, which covers the 32 stops, and the chip decides the order of the slices on the
ring.

When two slices stand side by side in one row, the ring buses face each other across the gap,
but a bit stands up to 0.864 um higher on the west edge than on the east edge. Only ``sof``
lines up, and the other 33 links each need a short jog.

The ring master must keep at most one request in flight on the whole ring, keep the whole ring
idle while any stop is in reset, and take a frame that a reset cut short as lost. The frame
format is in the interface document (Register ring).

Clocks
------

The block takes its three clocks as pins and drives no clock out. They are asynchronous to each
other, every crossing between them is synchronized inside the block and bounded in the
constraints, and each port is timed only against its own clock. The chip may therefore derive
them from any source, a divider of the core clock's source included. Each clock may run at its
period in the table or slower, and the memory test needs f_clk / f_tck from 1 to below 24.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Drives
     - Modes
   * - ``clk``
     - south, x 111.468
     - 0.7092 ns (1.41 GHz)
     - 21.28 / 8 ps
     - core, the 40 macro clock pins, memory test
     - func, mbist
   * - ``rr_clk``
     - west, y 3.180
     - 4.0 ns (250 MHz)
     - 120 / 8 ps
     - ring stop
     - func, mbist
   * - ``tck``
     - north, x 92.220
     - 10.0 ns (100 MHz)
     - 300 / 8 ps
     - TAP in every mode, core and ring trees in shift and capture
     - every mode

The uncertainty is what the block was signed off with, so the jitter of the chip's clocks must
fit inside it. The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. In route-4 of release 1.0 the ``clk`` tree reached the
registers 258 to 303 ps after the pin at SS (without derates), and the chip must time the slice
buffer's flops against that arrival. The ECO added sinks to the tree but left its buffers as
they were, and the latency files of the 1.1 views give the arrival at each reference register
(Views).

With ``test_mode`` at 1 one clock mux per domain passes ``tck`` to the core tree and to the ring
tree, and the core and ring capture enables of ``SCAN_CTRL`` gate ``tck`` ahead of each mux. Each
mux is an inverter and an AO22 of kit cells with no glitch protection. The tester must therefore
change ``test_mode`` only while ``tck`` is low, and the project's shift simulation held ``clk``
and ``rr_clk`` at 0 in test mode. The chip should stop both functional clocks low before
``test_mode`` changes.

Resets
------

All three resets are active low and asserted asynchronously. The block releases ``rst_n`` and
``rr_rst_n`` through synchronizers in the domains they reach, so the chip needs no reset
synchronizer of its own. ``trst_n`` clears the TAP directly, as IEEE 1149.1 requires, and reaches
the core only through a synchronizer. In test mode every reset follows its pin, and the tester
then changes the resets with ``tck`` stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - What it does alone
     - After release
   * - ``rst_n``
     - south, x 112.236
     - Resets the datapath, the registers and the memory test. The input readies and
       ``score_valid`` fall as soon as the pin falls, beats and scores in flight are lost, a ring
       access in flight gets an error reply, and a running memory test is aborted with its done
       bits at 0. The ring stop and the TAP are not reset.
     - A ring access may come on the first ``rr_clk`` edge after the pin rises, but one that
       reaches the core in its first 3 core cycles gets an error reply. ``CTRL.run`` must be
       written before the first beat.
   * - ``rr_rst_n``
     - west, y 3.612
     - Resets the ring stop. It takes no frame and holds ``rr_out_valid`` at 0 from the moment
       the pin falls. An access that the reset cuts short may or may not be done, and its reply
       is lost. The core registers do not otherwise change.
     - The stop leaves reset on the second ``rr_clk`` edge after the pin rises, takes the first
       ring word on the third, and ignores words until the next ``sof``.
   * - ``trst_n``
     - north, x 96.396
     - Puts the TAP in Test-Logic-Reset at once, with or without ``tck``, with ``IDCODE``
       selected and ``MBIST_CTRL`` and ``SCAN_CTRL`` at their reset values. A running memory test
       is aborted with its done bits at 0. The datapath and the ring do not change.
     - The first TAP state change may come on the first ``tck`` edge. ``trst_n`` must be
       released with ``tms`` at 1.

Port budgets
------------

The constraints of the four modes give every port the budgets of the block implementation
specification. The inside budget is what the period leaves after the outside delay and the setup
uncertainty. Every minimum delay is 0, so every port also keeps a hold check. The constraints
take every input, clock inputs included, as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF, so the chip's drivers at the pins must be no weaker and its loads no heavier.
Times are in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - func and mbist
     - shift and capture
   * - ``mdl_*``, ``lv_*``, ``feat_*``, ``score_*``
     - 285 outside, 402.9 inside, on ``clk``
     - 4,500 outside, 5,200 inside, on ``tck``
   * - ``rr_in_*``, ``rr_out_*``
     - 2,000 outside, 1,880 inside, on ``rr_clk``
     - 4,500 outside, 5,200 inside, on ``tck``
   * - ``tms``, ``tdi``
     - 4,500 outside, 5,200 inside, on ``tck``
     - the same
   * - ``tdo``, launched on the falling edge of ``tck``
     - 4,500 outside, 200 inside
     - the same
   * - ``test_mode``, ``scan_en``
     - held at 0
     - 4,500 outside, 5,200 inside, on ``tck`` (``test_mode`` 1; ``scan_en`` changed at a
       falling edge of ``tck`` and timed to every scan enable with the pin free, as the
       constraints document, Modes, gives it)
   * - ``scan_in``
     - static, bounded as an asynchronous input to 709.2
     - 4,500 outside, 5,200 inside, on ``tck``
   * - ``scan_out``
     - constant 0, gated by ``test_mode``
     - 4,500 outside, 5,200 inside, on ``tck``
   * - ``rst_n``
     - maximum delay 709.2 from the pin, no hold or removal check
     - maximum delay 5,500
   * - ``rr_rst_n``
     - maximum delay 4,000 from the pin, no hold or removal check
     - maximum delay 5,500
   * - ``trst_n``
     - maximum delay 5,500 from the pin, no hold or removal check
     - the same

The chip must hold ``scan_in`` static in func and mbist, because its bound there assumes it.

In signoff-9 the sign-off of the 1.1 layout met setup and hold in every mode at SS, TT and FF on
extracted wires with 5% OCV, and the project's route check of signoff-7 agrees:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Least setup slack, sign-off
     - +8.8 ps, signoff-9
     - +12.5 ps, signoff-7
   * - Least hold slack, sign-off
     - +11.9 ps, signoff-9
     - +12.8 ps, signoff-7
   * - Least setup slack, func and mbist at SS, route check
     - +3.2 ps, signoff-7
     - +6.3 ps, signoff-7
   * - Least hold slack, shift and capture at FF, route check
     - +11.2 ps, signoff-7
     - +11.9 ps, signoff-7

The least setup slack of release 1.1 lies inside the block, on the increment of ``BATCH_COUNT``
(``u_regs.batch_count[1]`` to ``batch_count[30]``), whose 1.0 flops now also drive the new read
multiplexer. In release 1.0 it was the south input ``mdl_valid`` into the ingest register, and
the 1.1 views still give ``mdl_valid`` the least input setup margin of any port (Views). The
285 ps outside budget of the south ports therefore leaves no room to give away.

A link between two ring stops holds when each side meets its budget. The two inside budgets and
the uncertainty take 1,880 + 1,880 + 120 = 3,880 ps of the 4,000 ps period, which leaves 120 ps
for the wire between the slices and the ``rr_clk`` skew between them.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, and the drop analysis takes 0.7 V between them. The
grid ends at the core edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails on the rows, 0.018 um
   * - M5
     - 0.12 um at 5.4 um, joined to the macros' M4 supply stripes
   * - M6
     - 0.288 um at 2.7 um
   * - M7
     - 0.544 um at 5.4 um
   * - M8 (horizontal), M9 (vertical)
     - 0.48 um straps 0.08 um apart, VDD and VSS alternating, 1.12 um from one strap of a net to
       the next (86% metal)

The supply enters only from 15 bumps on a 50 um grid, each with a 16 um pad that lies wholly on
the block:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 12.32
     - x 62.32
     - x 112.32
     - x 162.32
     - x 212.32
   * - 136.24
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 86.24
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 36.24
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That is 8 VDD and 7 VSS bumps. The drop analysis feeds each bump into every M9 strap of its own
net under its pad, at four points 4 um apart, 412 points on VDD and 364 on VSS. The points are
listed under ``[power]`` in ``signoff/levee_rnk.toml``, and the sign-off configuration of the
ECO (``signoff/levee_rnk_eco1.toml``) lists the same points. The chip's bump connection must
therefore reach every strap of the bump's net under the pad, and the chip must place each slice
so that its bumps land exactly on these positions. A slice pitch of a whole number of bump
pitches in each direction keeps every slice on the same offsets. Any other bump position needs a
new table and a new drop analysis.

The limit of the block implementation specification is 3% per rail at 1.25 times the workload's
power. Static drop is linear in current, so the block was held to 2.4% (16.8 mV) at the workload's
power, with the supplies taken as ideal at the feed points.

The 1.1 layout has the grid, bumps and macros of 1.0 and 1,236 more logic cells (42,986 against
41,750 in the views checks of signoff-7). Its drop in signoff-9 is that of 1.0 to 0.1 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst static drop, worse rail (VSS), 1.1 and 1.0
     - 13.4 mV, 1.91%, in both
     - signoff-9, signoff-7
   * - The same at 1.25 times the power
     - 16.7 mV, 2.39%
     - derived
   * - Left of 3% (21.0 mV) at 1.25 times the power
     - 4.3 mV, 0.61%
     - derived
   * - Left of 2.4% (16.8 mV) at the workload's power
     - 3.4 mV, 0.49%
     - derived

Static drops add across the levels of a hierarchy, and the block's limit took the whole 3%. The
chip's budget must leave this block its share of 1.91% at the workload's power. If the chip holds
the sum of the levels to the same 3%, the package, bumps and chip supply may add only about
3.4 mV on each rail at the workload's power. A larger chip share needs a tighter block limit and
a new drop analysis of the block.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the sustained-scoring workload (``power_mw``), 1.1 and 1.0
     - 138.4 mW and 138.1 mW
     - signoff-9, signoff-7
   * - Corner, mode and activity
     - TT, func, the testbench's ``workload`` run at the signed-off periods
     - signoff-7
   * - Power in the macros
     - 125 mW
     - signoff-7
   * - The 16 bank macros, in the bank tier strip (y 19.4 to 53.0)
     - 5.9 mW each, 95 mW in all
     - route-1, ir-1
   * - Current on each rail at 0.7 V
     - about 197 mA
     - derived
   * - Mean power density over the die
     - about 4.1 W/mm2
     - derived

The 32 slices of the accelerator thus draw about 4.4 W on this workload. The macro power counts
the macro Liberty's 1.345 pJ for each macro clock edge and the specification's 2.0 mW for each
bank macro and 2.5 mW for each store, so it is an estimate, and so are the drop figures above.

Keep-outs and halos
-------------------

- The 2.16 um margin between the die edge and the core holds only the pins and the signal wires
  that leave them. No cell or tap stands in it, and the supply grid ends at the core edge.
- The macros are flush with the core edge, 2.16 um from the die edge, along the north edge
  outside x 91.18 to 132.33, on the west and east edges from y 65.04 to 149.04 (store tier) and
  from y 19.44 to 53.04 (bank tier).
- Every macro has a 1.08 um halo inside the block in which no standard cell is placed. The router
  also has an M5 blockage 0.1 um wide inside each macro along its pin edge. Neither reaches the
  block edge.
- Inside the die the block uses every layer from M1 to M9, and M8 and M9 are almost solid supply
  metal. The chip can route nothing across the block and reaches it only at its pins and bumps.
- The block asks for no halo outside its die. No DRC has run on the block abutted to the
  slice buffer or to another slice.

Test access
-----------

Each slice has its own TAP and scan ports on the north edge, with the memory BIST behind the
TAP. ``tdo`` changes on the falling edge of ``tck`` and drives 0 outside Shift-IR and Shift-DR,
with no high-impedance state, so the TAPs of several slices can be chained from ``tdo`` to
``tdi`` but cannot share a wire.
``IDCODE`` captures 0x24C5_2001 in release 1.1, with the manufacturer field (bits 11 to 1) at 0
until chip integration assigns one. Release 1.0 captured 0x14C5_2001, and the two differ only in
the version field (bits 31 to 28), so a chip test program that checks the whole ``IDCODE`` must
be told which release it meets. The value is a constant of the RTL, so assigning a manufacturer
needs an RTL change.

The 16 chains of 304 to 307 flops (4,890 in all, with 45 lockup latches) run from
``scan_in[i]`` to ``scan_out[i]`` on ``tck`` with ``test_mode`` at 1. Every flop stores the
complement of its scan input, and ``build/eco1/scan_chains.txt`` gives the order and inversion
of each element. Release 1.0 had 295 to 296 flops a chain (4,725 in all) with 10 lockup latches,
so a tester must shift 307 cycles a pattern in place of 296 and must load the 1.1 chain list.
The chains enter and leave the block at the same pins as before.

The memory test is unchanged by design. In signoff-7 the vector replay of the 1.1 final netlist
took 2,589 core cycles from the start of the test of all 24 macros to its done bits, as the
replay of the 1.0 netlist did in the same run. The sequences are in the interface document
(Test access port, Memory test, Scan) and in the test procedures (Levee-RNK test procedures).

Spare cells
-----------

The base holds 510 spare cells in 30 clusters (Levee-RNK implementation plan, Spare cells): 11 full clusters on a
30 um grid, 7 in the control logic and a small cluster in each of the 12 pin channels beside the
macro wrappers. A full cluster holds two each of INV, BUF, NAND2, NOR2 and scan flops, one each of
NAND3, NOR3, AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 and XNOR2, all RVT at x1 or x2,
and a TIELO and a TIEHI. Every spare input is on its cluster's TIELO net and every output is
open, so no spare toggles or loads a clock tree. The 36 spare flops stand in no chain.

The spare list (``make eco2-spare-list``, ``build/eco2/spare_list.txt``, written by
``scripts/spare_list.py`` from the DEF) gives each spare's name, master, cluster, position and
whether it is used. It is a hand-off view and is written again after every metal change. In
release 1.2, 9 spares are used and 501 are free.

A later fix in metal takes the nearest free spares of the types it needs, moves their inputs
off the tie onto the nets of the fix, connects their outputs, and leaves a replaced gate in
place with its output open, as ``flow/eco2_patch.tcl`` does. It routes only the changed nets, on
M2 to M7. A fix that uses a spare flop connects its clock to a leaf net of the tree (a new clock
sink, which its frozen check must list) and stitches it into a chain in metal.

Known limitations
-----------------

- The macros have a typical-only Liberty view. Timing takes their delays with a 10% derate, and
  every figure that rests on them (macro paths, power, IR drop) is an estimate.
- The ECO of release 1.1 spent 3.7 ps of the 1.0 setup margin inside the block, on the 1.0
  ``BATCH_COUNT`` increment (run record ECO 1: batch latency register). Neither the spares nor ECO 2 touch that path. The
  port budgets are those of 1.0.
- A store's write enable stuck at 1 ahead of the branch to its comparator stops every compare,
  so only scan capture detects it. A bank's write enable stuck at 1 behind its write clock gate
  makes no write and is redundant (interface, Memory test).
- ``signoff/pending`` lists one item, ``scan-hops-1.0``. The 1.0 layout has 43 hops within one
  clock tree that are longer than the 50 um lockup distance and have no lockup (the longest is
  113.6 um, in chain 7), and shift-mode hold is met at each of them. This is not a limitation of
  release 1.1, which has a lockup on every long hop. In signoff-7 the scan check of the 1.1
  layout passed on all 4,829 hops without a lockup, and it failed as it must on a copy with one
  new flop moved 80 um away (a hop of 83.1 um in chain 5).
- The shift and capture simulations and the vector replay ran without cell delays. The TAP flops
  and the reset synchronizers are outside the chains.
- Capture sees eight fewer pin faults of the macro write masks in release 1.1 than in 1.0,
  because the ECO's hold repair put a buffer in front of four mask pins. The memory-test grading
  of release 1.1 ran on a sample that did not include them; graded on their own, all eight are
  detected by the memory test (run record ECO 1: batch latency register).
- The equivalence proofs of the final netlists hold ``scan_en`` and ``test_mode`` at 0 and do
  not check the clock crossings or glitches on clocks and resets.
- In the 1.0 sign-off of signoff-7 the kit's DRC deck ran on 74 of the die's 368 windows. Its
  spacing rules for long M8 and M9 edges are among those that stock blocks break, and the
  sign-off does not judge them.
- The kit has no layout of the memory macros, so they are empty cells in the GDS.
- The drop analysis is static only. Current density is not judged, since the kit's LEF states no
  limit, and the power activity comes from a simulation without cell delays, so glitch power is
  left out.
- The mutants caught 30 of 30 and 19 of 20 control mutants, in the 1.0 sign-off of signoff-7 and
  in the 1.1 sign-off of signoff-9. The one survivor inverts the value that clears
  ``u_regs.ring_seen``.
- The slice buffer's own pin positions and timing were not available to the project, so the south edge
  is matched to it only by the frozen order and the 285 ps budget.

Views
-----

``make views`` writes the hand-off views of a routed build from its ``final.odb``, ``final.gds``
and committed files alone, and ``make check-views`` holds them to each other and to the flow's
files. For release 1.1 both run on the ECO build (``BUILD=build/eco1``) with the ECO's design
description and sign-off configuration, as the ECO's netlist tests (``make eco1-tests``) run
them. The views then go into ``build/eco1/views/`` and the work files and the check report
into ``build/eco1/views_work/``. The top is still ``levee_rnk``, so the file names are those of
the table below, the same as for release 1.0, whose views stay in ``build/levee_rnk/views/``.

The target first copies the routed database, so that a flow run meanwhile cannot mix two
layouts, and lists the checksums of its inputs in ``inputs.sha256``. Every view is written by
the router in a session of its own, four at a time. In signoff-7 the views of the 1.1 layout
took 49 s. The views are built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - For
     - Made
   * - ``levee_rnk.gds``
     - the chip's stream
     - a copy of ``final.gds``, routed and filled, with the memory macros as empty cells
   * - ``levee_rnk.lef``
     - the chip's floorplan and router
     - from the routed database. The signal pins are the pin shapes of the DEF on M4 (west, east)
       and M5 (south, north), VDD and VSS are the 653 straps on M8 and M9, and M1 to M7 are
       blocked over the whole block. The abstract of release 1.1 equals that of release 1.0 in
       pins, supplies and blockages
   * - ``levee_rnk.v``
     - simulation and the chip's netlist
     - from the routed database, with scan, without supply pins and without fill, decap and tap
       cells
   * - ``levee_rnk.pg.v``
     - LVS at the chip
     - the same with ``inout`` ports VDD and VSS and with every cell
   * - ``levee_rnk.spef``
     - flat timing at the chip
     - extracted again with the kit's rules. These hold one corner only, so there is no separate
       SS and FF file, and the flow times both corners with this one
   * - ``levee_rnk.MODE.sdc``
     - the block's constraints in func, shift, capture and mbist
     - the mode's SDC as the final stage reads it, on extracted wires at both corners, written back
       by the timer. Each port delay names its reference register
   * - ``levee_rnk.MODE.ss.lib``, ``.ff.lib``
     - the block as one Liberty cell for chip timing
     - one session for each mode and corner, from the routed database, the SPEF and the mode's SDC
       without its driving cells, which a model would count into every arc
   * - ``levee_rnk.MODE.CORNER.latency.txt``
     - where the port budgets start
     - the early and late clock arrival at each reference register, after an ideal edge at the
       clock pin, in ps
   * - ``levee_rnk.scan_chains.txt``
     - the tester
     - traced in the routed database from every ``scan_out`` back to its ``scan_in``

The chain list is tab-separated, and lines that begin with ``#`` are comments. Each chain line is
followed by its elements in shift order:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - chain number, ``scan_in`` port, ``scan_out`` port, flops, lockups, ``out_inverted``
   * - ``flop``, ``lockup``
     - chain number, position, instance, clock root, ``inverted``

Positions count from 1 at ``scan_in``, with the lockups. A lockup adds no shift cycle, so a chain
of N flops shifts in N cycles. ``inverted`` is 1 where the element's scan input holds the
complement of the bit shifted in, and ``out_inverted`` likewise for ``scan_out``. Instance names
are those of the netlist, without escapes.

The chip must take three things into account when it times the block from the models:

- The models hold their clock-to-output and clock tree delays without the 5% OCV derates, but
  their setup and hold checks with them. The chip must put 0.95 early and 1.05 late on the
  models' delays.
- The port delays of the SDC count from a reference register inside the block, whose arrival is
  in the latency file. In the 1.1 views of signoff-7 the ``clk`` reference in func at SS is
  ``u_core.u_extract.stage_step[34]``, reached 230.0 ps early and 271.6 ps late after the pin.
  The 1.0 views of the same run took the clock pin of macro ``g_bank_e[0]`` as the reference,
  reached 229.1 and 269.8 ps after the pin.
- The ``set_driving_cell`` lines of the SDC views name the SS library, and the models leave out
  the crossing bounds written with ``-to``.

``make check-views`` fails on a missing view, a line it cannot read, or any mismatch:

- The ports, with widths and directions, agree between the LEF, both netlists, each model, the
  DEF and the interface document. Each pin lies on the edge that the document gives.
- The SPEF's connections are the netlist's, and every connected net has parasitics.
- Each chain, traced in the netlist over buffers and inverters from the AND gate that
  ``test_mode`` opens back to ``scan_in``, has the listed order, inversion, length and lockups.
- Each model meets its mode's budgets at both corners. For setup, the reference arrival plus the
  input delay plus the setup arc must lie within the capture edge less the uncertainty. For
  hold, the minimum delay and the reference arrival must exceed the hold arc and its
  uncertainty. Outputs are compared the same way against their output delays.
- The FF model is faster than the SS model in every clock-to-output and clock tree table.

In signoff-7 every check passed on the views of the 1.1 layout, with the 16 chains of 304 to 307
flops and the 45 lockups traced in the netlist and the 503 signal pins on their edges. The least
margins against the port budgets are below, with those of the 1.0 views in the same run:

.. list-table::
   :header-rows: 1

   * - Margin
     - Release 1.1
     - Release 1.0
   * - Input setup, func and mbist at SS
     - 17.5 ps (``mdl_valid``)
     - 9.4 ps (``mdl_valid``)
   * - Input hold, shift and capture at FF
     - 10.1 ps (``lv_data[57]``)
     - 10.7 ps (``scan_in[13]``)
   * - Output setup, func and mbist at SS
     - 22.4 ps (``score_valid``)
     - 32.4 ps (``score_valid``)
   * - Minimum period of ``clk`` in the models, func and mbist at SS
     - 3.0 ps
     - 11.5 ps

The 3.0 ps margin on the minimum period of ``clk`` in the 1.1 models leaves the chip no room to
run ``clk`` faster than 0.7092 ns. No chip design has read the views yet, and the supply netlist
has not been compared with the GDS by LVS.
