Levee-RNK interface
===================

Levee-RNK is one scoring slice of the search ranking accelerator. It takes a stream of
parity-paired node records, a stream of leaf values and a stream of document feature bins,
and returns one 32-bit score per document for each batch. Everything seen at the ports and
registers is given here, so that the block can be verified without its RTL. The size
parameter ``DOCS`` (D) is even, from 8 to 16, and the block is built with D = 16. The
derivative of release 1.4 is built with D = 8 (section Release 1.4).

This is the interface of release 1.2. Its changes from releases 1.1 and 1.0 are listed in the
last two sections.

Ports
-----

Every input is sampled on the rising edge of its clock. Every output that the table marks as
registered comes straight from a flip-flop, gated only by its domain's reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.41 GHz (1.5 GHz in release 1.3)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asserted asynchronously
   * - ``mdl_data``, ``mdl_valid``
     - in
     - 128, 1
     - ``clk``
     - south
     - model stream
   * - ``mdl_ready``
     - out
     - 1
     - ``clk``
     - south
     - registered
   * - ``lv_data``, ``lv_valid``
     - in
     - 64, 1
     - ``clk``
     - south
     - leaf-value stream
   * - ``lv_ready``
     - out
     - 1
     - ``clk``
     - south
     - registered
   * - ``feat_data``, ``feat_valid``
     - in
     - 128, 1
     - ``clk``
     - south
     - feature stream
   * - ``feat_ready``
     - out
     - 1
     - ``clk``
     - south
     - registered
   * - ``score_data``, ``score_valid``
     - out
     - 64, 1
     - ``clk``
     - south
     - registered
   * - ``score_ready``
     - in
     - 1
     - ``clk``
     - south
     - score stream
   * - ``rr_clk``
     - in
     - 1
     -
     - west
     - register-ring clock, 250 MHz
   * - ``rr_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``rr_in_valid``, ``rr_in_sof``, ``rr_in_data``
     - in
     - 1, 1, 32
     - ``rr_clk``
     - west
     - ring words from the previous stop
   * - ``rr_out_valid``, ``rr_out_sof``, ``rr_out_data``
     - out
     - 1, 1, 32
     - ``rr_clk``
     - east
     - registered, ring words to the next stop
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - north
     - IEEE 1149.1 test port, 100 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - north
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - north
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 for scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - north
     - 1 to shift the chains
   * - ``scan_in``
     - in
     - 16
     - ``tck``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``tck``
     - north
     - chain outputs, 0 while ``test_mode`` is 0

The south edge carries, from west to east, the model stream, the leaf-value stream, ``clk``
and ``rst_n``, the feature stream and the score stream.

Streams
-------

All four south streams use valid and ready. A beat moves on a rising edge of ``clk`` at which
both are 1. A sender may raise valid at any time and must hold the beat until it moves. The
block's readies and ``score_valid`` come from registers, so they can fall or rise at any edge
without regard to valid. ``score_data`` holds its beat until it moves.

The three input readies are 0 while the configuration bit ``CTRL.run`` is 0, while the core is
in reset and while a memory test owns the memories. ``CTRL.run`` is 0 after a core reset and
after every memory test, so a ring write is needed before the first beat is taken.

Model beat
~~~~~~~~~~

A model beat holds two node records, slot 0 and slot 1. Bits that the table does not name
must be 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - slot 0 ``mask``
   * - ``[38:32]``
     - slot 0 ``tree``, 0 to 127 within the block
   * - ``[47:40]``
     - slot 0 ``threshold``
   * - ``[55:48]``
     - slot 0 ``feature``
   * - ``[56]``
     - ``block_last``: last beat of a block
   * - ``[57]``
     - ``batch_last``: last beat of the model for this batch, with ``block_last`` also 1
   * - ``[63]``
     - slot 0 ``valid``
   * - ``[95:64]``
     - slot 1 ``mask``
   * - ``[102:96]``
     - slot 1 ``tree``
   * - ``[111:104]``
     - slot 1 ``threshold``
   * - ``[119:112]``
     - slot 1 ``feature``
   * - ``[127]``
     - slot 1 ``valid``

A block holds the nodes of up to 128 trees, and the model for a batch is a sequence of blocks
that ends with a ``batch_last`` beat. Every batch takes its whole model again, and each batch
may take a different model. A beat may carry no valid record, for example a ``block_last`` beat
of a block whose last trees have no nodes. A record whose ``valid`` bit is 0 has no effect.

Within a block the records may come in any order. The model compiler sends each block's nodes
split by tree parity, each half sorted by feature, with one even-tree and one odd-tree record
per beat, because that is the order the block takes at one beat a cycle. A beat whose two
valid records are of the same parity is also correct. It costs one extra cycle, and the
counter ``SPLIT_COUNT`` counts it.

A node fails for document d when the document's bin for the node's feature is greater than
the node's threshold. A failing node clears, in document d's bitvector for its tree, every bit
at which the mask is 0. Leaf j of a tree is bit 31 - j. Each bitvector starts a block at all
ones, so a tree that no node of the block cleared exits at leaf 0. The exit leaf is the number
of leading zeros of the bitvector, and an all-zero bitvector exits at leaf 31.

Leaf-value beat
~~~~~~~~~~~~~~~

A leaf beat holds four 16-bit two's-complement values, value k in ``lv_data[16k+15:16k]``. A
block takes exactly 1,024 beats: beat b carries tree b / 8, leaves 4 (b mod 8) to
4 (b mod 8) + 3. Leaf blocks are sent in the same order as model blocks, one leaf block for
each model block, for every batch. A tree that the block does not use is sent with zero
values. A short last block of a model is sent whole, padded with zero-valued trees.

Feature beat
~~~~~~~~~~~~

A feature beat is one feature row: byte d (``feat_data[8d+7:8d]``) is the bin of document d.
A batch takes exactly 256 beats, rows 0 to 255 in order. Bytes D to 15 are ignored when D is
below 16. Feature rows carry no marks, so the sender and the block count beats from the
first beat after a core reset or a memory test. Clearing and setting ``CTRL.run`` does not
restart the count.

Score beat
~~~~~~~~~~

A batch gives D/2 score beats in document order. Beat i holds the score of document 2i in
``score_data[31:0]`` and that of document 2i + 1 in ``score_data[63:32]``. A score is the sum
over every tree of the model of the sign-extended value of its exit leaf, modulo 2^32.

Ordering and throughput
-----------------------

- The first model beat of a batch is taken only once that batch's 256 feature rows are in and
  the feature buffers have swapped. This also holds for the first batch after a reset or a
  memory test, so a batch is never scored against rows that were not written.
- Feature rows for the next batch are taken while the current batch is scored. ``feat_ready``
  is 0 once the back buffer holds a whole batch that has not been swapped in.
- Leaf values are double-buffered by block. ``lv_ready`` is 0 while the half that the next
  leaf beat would write still holds values of a block that has not been summed.
- A sender must offer leaf block i without waiting for beats of model block i + 2. The first
  beat of model block i + 2 waits for the sums of block i, and those need its leaf values, so
  holding leaf block i back until then deadlocks the streams.
- The first beat of a block is held back while that block's bitvector half is still held by
  the extraction of the block two before it. A ``block_last`` beat is never refused, unless
  it is also the first beat of its block (a one-beat block).
- After a beat with two valid records of the same parity, ``mdl_ready`` is 0 for one cycle.
- Each node's write to the bitvector banks lands at most 6 cycles after its beat moved, and
  the sums of a block start a fixed number of cycles after its last record. Assertions in the
  RTL check both in every simulation, since neither is visible at the ports.
- Score beats for a batch are sent in order once every block of the batch has been summed.
  The score buffer holds one batch, and the next batch's sums wait while it is full.
- With features preloaded and no back-pressure, a batch against a 1,000-tree model of 31-node
  trees takes about 15,800 cycles from its first model beat to its last score beat.

Requests that meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two records of one beat for trees of the same parity
     - slot 0 is written first, slot 1 one cycle later, both within 6 cycles of the beat
   * - Two records for one tree in one beat
     - both apply; the order of two clears is free, since both only clear bits
   * - A memory read and a write of one store in one cycle
     - never happens; the readies above prevent it
   * - A bitvector read of a row and a write of the same row
     - never happens; a block's sums start after its last write has landed
   * - A feature or leaf load against the sums of a block
     - the load waits (ready 0) until the half it needs is free
   * - A memory test started during scoring
     - the datapath is held in reset at once, every batch in flight is lost, ``STATUS.lost``
       is set and ``CTRL.run`` is cleared
   * - ``CTRL.run`` cleared during a batch
     - the readies fall at the next edge; beats already taken are scored and their scores
       are sent; setting ``run`` again resumes with the next beat of each stream
   * - A ring write to a counter in the cycle that it counts
     - the write wins
   * - A write of 1 to ``STATUS.lost`` in the cycle that a memory test sets it
     - ``lost`` is set

Register ring
-------------

The ring is a chain of stops, one for each slice, on ``rr_clk``. A frame is two words in
consecutive cycles, the first with ``sof`` set. A stop passes every word on with one cycle of
delay, takes the requests addressed to it off the ring, and later sends a reply frame of its
own.

.. list-table::
   :header-rows: 1

   * - Word 0 bits
     - Field
   * - ``[31:27]``
     - ``hop``: stops still to pass before the target
   * - ``[26]``
     - ``reply``: 1 in a reply
   * - ``[25]``
     - ``write``: 1 for a write
   * - ``[24]``
     - ``error``: 1 in a reply whose access failed
   * - ``[23:8]``
     - 0
   * - ``[7:0]``
     - register address

Word 1 holds the write data of a request, and the read data of a reply (for a write, word 1
of the request as sent, also for a read-only register; 0 on an error).

- A request whose ``hop`` is 0 is for this stop. It is taken off the ring, and the two cycles
  that it held go out with ``rr_out_valid`` at 0. A request with a larger ``hop`` is passed on
  with ``hop`` one lower. A reply is passed on unchanged.
- Once the access is done in the core, the stop sends the reply, with ``hop`` 0, ``reply`` 1,
  and ``write`` and the address from the request. It starts the reply only in a cycle in which
  no frame is passing through it.
- The ring master keeps at most one request in flight on the whole ring, and waits for its
  reply before it sends the next. A stop drops a request that comes while its previous access
  is still in progress, and a frame that reaches it while it sends a reply.
- ``error`` is set for an address outside the map (above 0x06), and for an access that a core
  reset cut short or that arrived while the core was in reset.
- A word that is not a frame's first and follows no ``sof`` is neither taken nor passed on.
  After a ring reset a stop ignores words until the next ``sof``.

Registers
~~~~~~~~~

The registers live in the core domain, at word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C52_0310
     - ``[31:16]`` 0x4C52, ``[15:8]`` version 3, ``[7:0]`` D
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - ``[0] run``: the input readies may rise
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - ``[0] busy`` (RO): a batch is in flight; ``[1] lost`` (W1C): a memory test cut a batch;
       ``[2] bist`` (RO): a memory test owns the memories
   * - 0x03
     - ``SPLIT_COUNT``
     - RW
     - 0
     - beats with two valid records of the same parity, wrapping at 2^32
   * - 0x04
     - ``BATCH_COUNT``
     - RW
     - 0
     - batches whose last score beat has moved, wrapping at 2^32
   * - 0x05
     - ``SCRATCH``
     - RW
     - 0
     - no effect
   * - 0x06
     - ``BATCH_CYCLES``
     - RO
     - 0
     - core cycles from the first model beat to the last score beat of the last batch that
       completed, modulo 2^32

Unused bits read 0 and ignore writes. A batch is in flight from its first model beat to its
last score beat. ``STATUS.busy`` reads 0 while a memory test holds the datapath.

Batch latency
~~~~~~~~~~~~~

``BATCH_CYCLES`` holds the latency of the last batch that completed. With the rising edges of
``clk`` numbered in order, it is the number of the edge at which the batch's last score beat
moved, less the number of the edge at which its first model beat moved, modulo 2^32. The
register is loaded at the edge of the last score beat, so a read whose data is taken at any
later edge sees the new figure. It keeps its value until the next batch completes, and a
read during a batch gives the figure of the batch before it.

Batches overlap. The first model beat of the next batch can move while the current batch is
summed and its scores are sent. Up to four batches can be in flight with a model of one
block. A batch of a model with two or more blocks takes both bitvector halves in turn, so at
most three batches are then in flight. Each batch in flight has its own start, and batches complete in the order in which they started. The count goes on
in every core cycle, under back-pressure on any stream and while ``CTRL.run`` is 0.

- A memory test drops every batch in flight together with its start, and leaves
  ``BATCH_CYCLES`` unchanged. The next batch counts from its own first beat. A batch whose
  last score beat moved at or before the edge at which the test starts (edge 4 of the
  memory-test timing below, where ``STATUS.bist`` rises) has completed, and its figure is
  loaded.
- ``rst_n`` clears the register to 0. ``rr_rst_n`` or ``trst_n`` alone leaves it unchanged.
- A ring write to it is ignored and gets no error.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects
``IDCODE``, and Capture-IR loads 0b0001. Every code that the table does not name selects
``BYPASS``. ``tdo`` changes on the falling edge of ``tck``, and is 0 outside Shift-IR and
Shift-DR. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture
     - Update
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x34C5_2001
     -
   * - 0x8
     - ``MBIST_CTRL``
     - 8
     - ``[4:0]`` select, ``[6]`` running, other bits 0
     - ``[4:0]`` select (reset 0), ``[5]`` start
   * - 0x9
     - ``MBIST_STATUS``
     - 48
     - ``[23:0]`` done, ``[47:24]`` fail, one bit per macro
     -
   * - 0xA
     - ``SCAN_CTRL``
     - 3
     - current value
     - ``[0]`` core capture enable, ``[1]`` ring capture enable, ``[2]`` memory bypass;
       reset 0b111
   * - 0xF
     - ``BYPASS``
     - 1
     - 0
     -

The IDCODE manufacturer field (bits 11 to 1) is 0 until chip integration assigns one.

Memory test
~~~~~~~~~~~

The 24 macros are numbered as follows. With D below 16 the macros above D/2 - 1 of each
bitvector bank are absent. Their slots read done 1 and fail 0 from reset on and through every
test, and a start that selects one runs no March element (a test with N = 0 in the timing
table below).

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
   * - 0 to 3
     - feature stores, copy E buffer 0, copy E buffer 1, copy O buffer 0, copy O buffer 1
   * - 4 to 7
     - leaf-value stores, E buffer 0, E buffer 1, O buffer 0, O buffer 1
   * - 8 to 15
     - bitvector bank E, macros 0 to 7
   * - 16 to 23
     - bitvector bank O, macros 0 to 7

An Update-DR of ``MBIST_CTRL`` with ``start`` at 1 starts a test of the selected macro
(select 0 to 23) or of all 24 (select 24 to 31). The test clears the done and fail bits of
the macros it runs, holds the datapath in reset with every ready at 0, and runs a March C-
test on each macro at the core clock, with a masked-write test on the bank macros. The
registers keep their values, except ``CTRL.run``, which is cleared, and ``STATUS``. The done
bits of all the macros that a start tested rise together, once the longest of their tests has
ended, and each fail bit reads 1 if a read of its macro differed. The bits are read through
``MBIST_STATUS`` once done is 1. A start while a test runs is ignored. Test-Logic-Reset reached
through ``tms`` does not abort a running test, and ``trst_n`` does. Either one sets the
``MBIST_CTRL`` select to 0 and ``SCAN_CTRL`` to its reset value.

A test of all 24 macros lasts 2,845 core cycles from the start to done (the longest, a store's
test, sets the length). The status read after a test must come later than done. A test
sequence that waits a fixed number of ``tck`` cycles holds for a ratio of ``clk`` to ``tck``
frequency from 1 up to the ratio that it was written for, and the vector file of the test
procedures document states its own.

Each macro runs March C- on the checkerboard background (bit i of a word holds i mod 2), and
each bank macro adds two elements that write under a mask (mask bit 1 writes its data bit). The
elements follow one another with one operation a core cycle and no gap, and every macro gets
exactly these reads and writes. During a read the macro's write data is the complement of the
word that the read expects, so that a write enable stuck at 1 changes the word, and the second
read of element 5 shows it.

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations at each address
   * - 0
     - up
     - write checkerboard
   * - 1
     - up
     - read checkerboard, write inverse
   * - 2
     - up
     - read inverse, write checkerboard
   * - 3
     - down
     - read checkerboard, write inverse
   * - 4
     - down
     - read inverse, write checkerboard
   * - 5
     - up
     - read checkerboard, read checkerboard
   * - 6, bank macros only
     - up
     - write inverse under the checkerboard mask, read 0
   * - 7, bank macros only
     - up
     - write ones under the inverse mask, read inverse

Writes of elements 0 to 4 have every mask bit at 1. The test of a store has 11 operations a word
(2,816) and that of a bank macro 15 (1,920), so a test of all 24 macros lasts as long as a
store's.

Two faults of a write enable stay outside the memory test. A bank's write enable stuck at 1
behind its write clock gate makes no write, because the gate clocks the macro only when the
enable ahead of it is 1, so the fault is redundant. A store's write enable stuck at 1 ahead of
the branch to its comparator also stops every compare (a store compares only while it does not
write), so the memory test cannot see it, and only scan capture covers it.

The timing of a test, in rising edges of ``clk`` counted from the last one before the ``tck``
edge that leaves Update-DR with ``start`` set, in a simulation without delays (the start
synchronizer can add one cycle in silicon), with N operations in the longest macro test:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 4
     - the test starts: ``STATUS.bist`` rises and the done bits of the tested macros clear
   * - 5
     - their fail bits clear
   * - 6
     - first operation at the macros
   * - 5 + N
     - last read
   * - 6 + N
     - last compare: each fail bit takes the result of its macro's last read
   * - 29 + N
     - done rises, 23 cycles after the last compare, and ``STATUS.bist`` falls

A test sequence for the whole block:

1. Hold ``trst_n`` low, or clock five ``tck`` cycles with ``tms`` at 1.
2. Load IR with 0x8, and shift ``MBIST_CTRL`` = 0x38 (select 24, start).
3. Wait 4,000 core cycles, load IR with 0x9, and shift 48 bits out of ``MBIST_STATUS``.
4. Done must read 0xFF_FFFF and fail 0.
5. Write ``CTRL.run`` through the ring before the next batch.

Scan
~~~~

With ``test_mode`` at 1 the core and ring registers are clocked from ``tck``, every reset
follows its pin, and, while the memory bypass of ``SCAN_CTRL`` is 1, each macro's read data is
replaced by a mix of its inputs, so that scan capture observes the write data, mask, address and enable paths. ``scan_en`` at 1 shifts the
16 chains from ``scan_in`` to ``scan_out``. The chain list of the layout gives each chain's
length and order. In capture, a domain whose capture enable in ``SCAN_CTRL`` is 1 takes its
functional next state on each rising edge of ``tck``, so the ring stop passes words on ``tck``
as it does on ``rr_clk``. A domain whose capture enable is 0 keeps its registers.

The mix replaces the read data while ``test_mode`` and the memory bypass of ``SCAN_CTRL`` are
both 1. It is formed from the macro's inputs in the same cycle, so it takes none of the
macro's read latency. Bit i of the word is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Bit i of the read data
     - Control word c
   * - store
     - ``wd[i] ^ c[i mod 10]``
     - ``{addr[7:0], we, ce}``
   * - bank macro
     - ``wdata[i] ^ wmask[i] ^ c[i mod 16]``
     - ``{waddr[6:0], raddr[6:0], wen, ren}``

The memory test compares the macros' own read data, which the bypass does not touch. With
``scan_en`` at 0 the datapath scores on ``tck`` with these words in place of the stored
bitvectors and leaf values. The scores then depend on the records, the feature rows, the last
leaf row loaded and the datapath's state (which bitvector half a block takes), not on the
stored values, and the datapath keeps two symmetries, which hold for a batch of one block whose
extraction runs with every stream idle:

- Documents for which no node of the batch can fail (every threshold 255) get equal scores,
  because every bank macro then sees the same inputs and the two 32-bit halves of a bank word
  take the same control bits.
- Moving every record to the other tree of its pair (tree 2p to 2p + 1, and back) leaves the
  scores unchanged, because the two parity lanes drive their macros alike.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - The datapath, the registers and the memory test go to their reset state. The input
       readies and ``score_valid`` fall as soon as ``rst_n`` falls, so no beat moves after it
       is asserted. Beats and scores in flight are lost. A ring access in flight, or one that
       arrives during the reset, gets a reply with ``error`` set. A running memory test is
       aborted with its done bits at 0. The ring stop and the TAP are not reset, and nothing
       starts when the reset ends.
   * - ``rr_rst_n``
     - The ring stop goes to its reset state. It takes no frame and holds ``rr_out_valid`` at
       0 from the moment ``rr_rst_n`` falls. It leaves reset on the second rising edge of
       ``rr_clk`` after ``rr_rst_n`` rises, and then ignores words until the next ``sof``. An
       access that the reset cuts short may or may not be done, and its reply is lost. The
       core registers are not otherwise changed by it.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset at once, with or without ``tck``, with ``IDCODE``
       selected and ``MBIST_CTRL`` and ``SCAN_CTRL`` at their reset values. A running memory
       test is aborted with its done bits at 0. The datapath and the ring are not changed.

The ring master keeps the whole ring idle while any stop is in reset, and takes any frame
that a reset cut short as lost. After any reset the first access may come in the first cycle
of its clock after the reset ends: the first TAP state change on the first ``tck`` edge, the
first ring word on the third ``rr_clk`` edge after ``rr_rst_n`` rises, and the first ring
access to the core registers on the first ``rr_clk`` edge after ``rst_n`` rises. A ring
access that reaches the core while it is in reset, or in its first 3 core cycles after the
release, gets an error reply. After ``rst_n`` or a memory test, the senders restart every
stream at a batch boundary, with feature row 0 and the first beat of leaf block 0.

Release 1.3
-----------

Release 1.3 has the interface of release 1.2 unchanged, with ``clk`` at 1.5 GHz (0.6666 ns) in
place of 1.41 GHz. Registers, formats, sequences, latencies in cycles, ``ID`` (0x4C52_0310) and
``IDCODE`` (0x34C5_2001) are those of 1.2, so the TAP does not tell the two parts apart. The
memory test runs the sequence of 1.2; at 100 MHz on ``tck`` the part runs 15 core cycles a
test-clock cycle.

Release 1.4
-----------

Release 1.4 is the eight-document derivative: the function of release 1.2 built with D = 8,
with the top cell ``levee_rnk_d8`` and the hierarchy of ``levee_rnk`` below it. Ports, pin
names and widths, clocks, modes, register map, beat formats and the memory-test timing are
those of release 1.2. A batch takes 8 documents and gives 4 score beats.

The feature stores are as wide as the bins of D documents, so the derivative has 16 macros in
place of 24:

.. list-table::
   :header-rows: 1

   * - Macros
     - D = 16
     - D = 8
   * - Feature stores (numbers 0 to 3)
     - 256x128
     - 256x64
   * - Leaf-value stores (4 to 7)
     - 256x128
     - 256x128
   * - Bitvector banks (8 to 23)
     - 16 of 128x64
     - 8 of 128x64: E 0 to 3 (8 to 11) and O 0 to 3 (16 to 19)

Bytes 8 to 15 of a feature beat (``feat_data[127:64]``) are never read at D = 8. They are
not stored, and any value on them leaves the scores unchanged.

``ID`` carries D in its low byte, and the ``IDCODE`` part number tells the two parts apart:

.. list-table::
   :header-rows: 1

   * - Register
     - D = 16 (releases 1.2 and 1.3)
     - D = 8 (release 1.4)
   * - ``ID``
     - 0x4C52_0310
     - 0x4C52_0308
   * - TAP ``IDCODE``
     - 0x34C5_2001 (part number 0x4C52)
     - 0x34C5_8001 (part number 0x4C58)

The memory test keeps the status layout of 24 slots. At D = 8 the absent banks are macros 12
to 15 and 20 to 23, whose slots follow the rules for absent macros in section Memory test, so
after reset ``MBIST_STATUS`` reads done 0xF0_F000 and fail 0. A test of all macros (select 24
to 31) tests the 16 that exist and lasts 2,845 core cycles from start to done, as at D = 16,
because a 64-bit store takes the same 11 operations a word on its checkerboard. Afterwards
done must read 0xFF_FFFF and fail 0, as in the test sequence of section Memory test. A
sequence that tests one macro at a time selects and reads only the 16 that exist (0 to 11 and
16 to 19).

Changes since release 1.1
-------------------------

Release 1.2 closes an escape of the memory test and raises the version numbers. It is a
metal-only change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Memory test, write data during a read
     - the expected word
     - its complement
   * - Memory test, element 5
     - reads each word once
     - reads each word twice in a row
   * - Memory test length
     - store 10, bank 14 operations a word (2,589 core cycles for all 24)
     - store 11, bank 15 (2,845)
   * - ``ID`` ``[15:8]`` version
     - 2 (0x4C52_0210)
     - 3 (0x4C52_0310)
   * - TAP ``IDCODE`` ``[31:28]`` version
     - 0x2 (0x24C5_2001)
     - 0x3 (0x34C5_2001)

Nothing else changes: ports, pin order, port budgets, modes, scan chains and the register map
are those of release 1.1. The text on batches in flight (Batch latency) now says that four
batches are held only with a model of one block. That was already the behaviour of release 1.1.

Changes since release 1.0
-------------------------

Release 1.1 adds the batch latency register and raises the version numbers:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Register 0x06 ``BATCH_CYCLES``
     - outside the map (error reply)
     - RO, reset 0
   * - ``ID`` ``[15:8]`` version
     - 1 (0x4C52_0110 at D = 16)
     - 2 (0x4C52_0210)
   * - TAP ``IDCODE`` ``[31:28]`` version
     - 0x1 (0x14C5_2001)
     - 0x2 (0x24C5_2001)

Addresses above 0x06 get an error reply, where release 1.0 gave one above 0x05. The ports, the
pin order, the port budgets, the modes, the memory test and the entry and exit of the scan
chains are those of release 1.0.
