ECO 2: memory-test write-enable escape, metal only
==================================================

Release 1.2 closes the escape of the memory test that the grading of 1.1 found: a write enable
stuck at 1 that reaches a write changed nothing that a later read showed, because a read drove
the expected word as write data and March C- never reads a word again before writing it
(interface, Changes since release 1.1). It is made in two steps on a copy of the 1.1 final
database. The base adds spare cells to the 1.1 layout (run record Spare cells of the release 1.2
base, Levee-RNK implementation plan, Spare cells). ECO 2 then rewires spares of the base in metal. No cell is
added, removed, moved or resized, and the fill stays as the base has it.

The figures below come from the development build of commit ``4f0b0a8`` unless a line names
the signing run. The signing run, signoff-11 on commit ``c32f664``, built the same base and 1.2
DEFs and netlists and gave the same figures; it is recorded in the run record Sign-off runs.

The patch
---------

``eco/eco2/rtl.patch`` changes the element table and the write pattern of ``lr_mbist_march``
and the version constants of ``lr_regs`` and ``lr_tap``. The patched RTL is synthesized with the
1.0 script only as the reference of the checks. ``flow/eco2_points.py`` finds each patch point in
the base netlist by function, since gates and nets of the layout have generated names:

.. list-table::
   :header-rows: 1

   * - Patch point
     - Found as
     - Net in the base
   * - last-operation term of the store sequencer
     - the root net in the fan-in of ``op`` equal to op or element 0 or element 5, over the
       element and op registers (inverted)
     - ``_30477_`` (OA211, 3 loads)
   * - last-operation term of the bank sequencer
     - as above (true polarity)
     - ``_07673_`` (AO331, 5 loads)
   * - end of the store test
     - the net in the fan-in of ``active`` equal to element 5 at the top address (inverted):
       synthesis had left op out of it, because the term was 1 there in 1.1
     - ``_30480_`` (OR2, 2 loads)
   * - write pattern bit 0, both sequencers
     - the net equal to the change of the register's next state between the base and the 1.2
       synthesis, over every value of its 7 leaves
     - ``_34321_``, ``_34327_`` (true)
   * - ``ring_rdata[8]``
     - as above, over 24 leaves (2,048 of 16,777,216 patterns change)
     - ``eco1_net128`` (inverted)
   * - ``u_tap.dr_shift[28]``
     - as above, over 11 leaves; a clone of the same OR2 also matches
     - ``_30843_`` (inverted)

The bank sequencer has no end-of-test term at element 5, since element 7 ends its test.

``flow/eco2_patch.tcl`` writes the gates by hand, each from the nearest free spare of its type:

.. list-table::
   :header-rows: 1

   * - Point
     - Gates
     - Spares used, distance from the mean of their pins
   * - store last operation
     - NAND3 of the element QN outputs, AND2 with op QN; the OA211 keeps its place with its
       output open
     - ``spare_cmram_nand3_1`` 18.3 um, ``spare_ctap_and2_1`` 9.5 um
   * - store end of test
     - OR2 with op QN in front of the term's two loads
     - ``spare_ctap_or2_1`` 7.1 um
   * - bank last operation
     - NAND3 of the element QN outputs, NAND2 with op QN; the AO331 keeps its place with its
       output open
     - ``spare_cext_nand3_1`` 6.2 um, ``spare_cext_nand2_1`` 4.5 um
   * - write pattern bit 0
     - XOR2 of the old D net and the change net, into D
     - ``spare_ctap_xor2_1`` 5.3 um, ``spare_cmrf_xor2_1`` 7.3 um
   * - ``ring_rdata[8]``, ``dr_shift[28]``
     - XNOR2 of the old D net and the change net, into D
     - ``spare_cregs_xnor2_1`` 20.4 um, ``spare_cext_xnor2_1`` 9.6 um

Nine spares are used and 501 stay free (``build/eco2/spare_list.txt``). 31 nets changed: the
patched terms and D nets, the 10 new nets, the QN nets that gained loads and the tie nets of the
used spares. No spare buffer was needed for timing.

The first try patched only the last-operation terms and the write-pattern and version bits.
Random simulation of every register on 16 rounds of 4,096 patterns found no difference, but
the equivalence check against the 1.2 RTL stayed undecided on the store sequencer's ``active``
register. An exhaustive comparison over its 23 leaves then showed 256 patterns, all at element
5 with op 0 on the last address, in which the test ended one read early: the end-of-test term
above. Since then, before any route, ``make eco2-verify`` compares every register whose next
state reads a changed net with the 1.2 synthesis over its whole support (55 registers, none
differs), and ``make eco2-verify-fail`` shows that the same comparison finds 24 differing
registers on the unpatched base.

Routing and masks
-----------------

The route stage takes the wires off the 31 changed nets only and routes them again on M2 to M7
(4 s, no router or antenna violation). The check stage finds all 108,470 cells of the base,
fill included, with their masters, places and orientations. ``make eco2-masks`` compares the
shapes of the base and of 1.2 by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
   * - M1, V1
     - 175
     - 172
   * - M2
     - 832
     - 728
   * - V2
     - 403
     - 339
   * - M3
     - 408
     - 405
   * - V3
     - 78
     - 104
   * - M4, V4
     - 51, 4
     - 105, 30
   * - M5, V5
     - 7, 2
     - 50, 14
   * - M6
     - 1
     - 7

So 11 masks change (M1 to M6, V1 to V5). The cell layers, M7, V6, V7, M8, V8 and M9 keep their
shapes. The M1 and V1 count includes the pin vias of the rewired spares, whose tie wires were
taken off.

Timing
------

Worst slack in ps from ``scripts/check_route.tcl`` on each layout's own extraction, in every
mode of the sign-off (func and mbist read alike, as do shift and capture):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.1
     - Base
     - 1.2
   * - func, mbist: setup SS / hold SS
     - +3.2 / +39.3
     - +4.6 / +39.6
     - +3.1 / +39.3
   * - func, mbist: setup FF / hold FF
     - +144.9 / +14.2
     - +145.4 / +14.8
     - +145.1 / +14.2
   * - shift, capture: setup SS / hold SS
     - 
     - +113.6 / +39.6
     - +114.3 / +39.3
   * - shift, capture: setup FF / hold FF
     - 
     - +155.2 / +12.4
     - +156.2 / +11.2

The worst path of all three is the 1.0 ``BATCH_COUNT`` increment, which the patch does not
touch. The worst paths through the patch (``build/eco2/reports/eco2_patch_paths.rpt``, func
mode, SS): ``ring_rdata[8]`` +7.1 ps through the XNOR2 20 um from its pins, the store
sequencer's ``addr[5]`` +8.1 ps through the OR2, every other patch path over +130 ps. Hold
through the patch is at least +65.6 ps at FF.

Checks
------

- Equivalence: ``make eco2-check-equiv`` proved the 1.2 final netlist equal to the 1.2 RTL
  (EQUIVALENT, 8 s).
- Scan: 36 spare flops in no chain with all inputs tied low, 16 chains of 304 to 307 flops, no
  hop over 50 um without a lockup; scan wire 6.23%. The lockup proof holds for all 45 lockups.
- The 1.2 netlist tests (run record ECO 2 netlist tests) and the bench runs (run record ECO 2
  memory test and versions).

CI
--

The first CI run of the release 1.2 chain failed twice over. The spare plan read the 1.1 setup
report as a prerequisite that no rule made, so make stopped when the base came before 1.1 was
built; the report and the 1.1 chain list now follow the 1.1 final database. The design check
allows twelve bench runs, and the 1.2 design file held fifteen, so the memory-test lengths, the
stuck store write enable and the four batches in flight now run as an extra bench of the same
testbench in ``signoff/levee_rnk_eco2.toml`` (an extra bench counts for coverage and mutants,
but not at a release). The CI record gives the passing run.

Left open
---------

- The spare flops made the frozen check of the base fail on its clock-tree and logic items,
  first listed as 'tool:' rows in signoff/pending. They are now excepted by name in the base's
  generated include (run record Spare cells of the release 1.2 base). The 1.2 frozen check
  starts from the base, which already holds them.
- The XNOR2 of ``ring_rdata[8]`` stands 20 um from its pins, the farthest spare used, because
  the register cluster's window was kept at half density (run record Spare cells of the release
  1.2 base).
