Release digests
===============

Release 1.2 of Levee-RNK is commit c32f664. Its clean build in ``/var/cache/levee_rnk/so11b``
holds the four layouts that the releases ship: 1.0 (``levee_rnk``), 1.1 (``eco1``), the 1.2 base
(``spares``) and 1.2 (``eco2``). Their final files and the mode constraints of 1.0 and
1.2 are hashed into ``signoff/release_digests.txt``, so that a later change to the constraints or the flow
settings cannot move a released layout or its timing unseen. ``make check-digests`` holds the
current build to that file.

What is hashed
--------------

.. list-table::
   :header-rows: 1

   * - Entry
     - Layouts
     - Method
   * - ``final.def``, ``final.v``
     - all four
     - ``file``: SHA-256 of the file as written
   * - ``final.gds``
     - all four
     - ``gds-undated``: SHA-256 of the stream with the date words of every BGNLIB and BGNSTR
       record set to zero
   * - ``func``, ``shift``, ``capture``, ``mbist`` SDC
     - 1.0 and 1.2
     - ``sdc``: SHA-256 of the SDC that the timing tool writes after ``read_sdc
       constraints/MODE.sdc``, undated, with the library cell derates sorted

The GDS had to be hashed without its dates. The stream writer stamps the library and every cell
with the time of the run, so the so11b stream of 1.2 and that of the working build differ from
byte 16 on, in 203 of 7,268,045 records. With those words zeroed, every byte of the two streams
is equal, and the DEF and netlist files are equal as they stand.

The SDC is written by ``scripts/write_mode_sdc.tcl`` in one timing session a mode. The session
reads the corner libraries as ``read_corner_libs`` of ``flow/settings.tcl`` does, the final DEF
and, at both corners, the final SPEF, and then reads the mode's SDC with the tree marked as
built, as the final stage and the views do. The port budgets of the constraints count from the
register nearest the mean clock arrival, so the written file also records which register that is
for each clock. The session reads the DEF because the router's database has a newer schema than
the timing tool reads. Each session takes about 95 s and 1.3 GB.

Generation
----------

The committed file was written with::

   make release-digests DIGESTS_BUILD=/var/cache/levee_rnk/so11b DIGESTS_WORK=/var/cache/levee_rnk/digests/so11b

The generator takes the constraints and ``flow/settings.tcl`` from ``git archive c32f664``, not
from the checkout, and the layouts from so11b. It ran in 331 s with two sessions at a time. An
earlier run of the same command, before the description lines of the file were reworded, gave the
same 20 digests.

Two problems showed in the first comparison, and both are fixed in the generator.

.. list-table::
   :header-rows: 1

   * - Written SDC
     - Two runs on one layout
   * - as ``write_sdc`` writes it
     - differ in the date line of the header
   * - ``write_sdc -no_timestamp``
     - all 8 digests differ. The files differ only in the order of the library cell derate lines
       of the macros (checked on four of them)
   * - ``-no_timestamp``, each run of library cell derates sorted
     - all 8 equal, in three runs on so11b and one on the working build

The func and mbist SDC of each layout have one digest. Both modes read the same files with the
same case analysis, so the timing tool writes the same constraints.

Comparison on the released files
--------------------------------

Both builds were compared with the committed file. The constraints and settings came from the
checkout, in which ``core.tcl``, ``crossings.tcl`` and ``scan_idle.tcl`` already took the core
period from a grade setting whose default is the released 709.2 ps.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Command
     - Result
     - Time
   * - ``build/`` (the main build)
     - ``make check-digests``, with ``-o`` on the four ``final.gds``
     - 20 passed, 0 failed
     - 340 s
   * - so11b
     - ``scripts/release_digests.py check --root /var/cache/levee_rnk/so11b``
     - 20 passed, 0 failed
     - 322 s
   * - ``build/``, files only (``DIGESTS_PART=layout``)
     - ``scripts/release_digests.py check --part layout``
     - 12 passed, 0 failed
     - 18 s

The ``-o`` options kept make from running the flow again in the shared build, whose stage stamps
list the constraints and settings files that had changed in the checkout. Without them, and in
CI, make first brings the four layouts up to date through the flow's own rules.

Failing run
-----------

In a copy of the committed constraints and flow under ``/var/cache/levee_rnk/digests/scratch_period``
the core period in ``constraints/core.tcl`` was changed from 709.2 to 709.3 ps and only the SDC
was compared, on the main build's layouts::

   python3 scripts/release_digests.py check --digests signoff/release_digests.txt \
     --checkout /var/cache/levee_rnk/digests/scratch_period --part sdc --root build

It exited with 1 after 313 s and named the four SDC that read ``core.tcl``:

.. code-block:: text

   PASS eco2/capture.sdc
   FAIL eco2/func.sdc: committed 08b3ccaeddeda48287f5ae1bfaebb2cdbe38933f4f569a466b1a55c98eda64ca, now f664783efec920353684cbeccfb9a570fdc24a90f7c41e0ccd760511e8bda0af
   FAIL eco2/mbist.sdc: committed 08b3ccaeddeda48287f5ae1bfaebb2cdbe38933f4f569a466b1a55c98eda64ca, now f664783efec920353684cbeccfb9a570fdc24a90f7c41e0ccd760511e8bda0af
   PASS eco2/shift.sdc
   PASS levee_rnk/capture.sdc
   FAIL levee_rnk/func.sdc: committed e2d6e2ebbc5d47d817cc1fa6a4e210356f8b758b5821f7fe5f83f153038a7ceb, now fb4710a0cc65e0e21685f215a5acd554c4744bb3d5b475ac7333c014b95c8a06
   FAIL levee_rnk/mbist.sdc: committed e2d6e2ebbc5d47d817cc1fa6a4e210356f8b758b5821f7fe5f83f153038a7ceb, now fb4710a0cc65e0e21685f215a5acd554c4744bb3d5b475ac7333c014b95c8a06
   PASS levee_rnk/shift.sdc
   release digests: 4 passed, 4 failed

The written func SDC of 1.2 differs from the released one in the clock line alone
(``create_clock -name clk -period 709.3000``). The shift and capture modes do not read
``core.tcl`` and passed.

The failure paths were also run on copies: a digest line in the wrong form, a missing
``eco1/final.v`` and a checkout without constraints each failed the comparison, the last with
``SDC not written (exit 1)`` for every mode.

Open points
-----------

- The runs above were made by hand. Since release 1.3, CI and ``make signoff`` call
  ``check-digests``.
- The SDC digests rest on the timing tool's version. A new version that writes another format,
  or that places a clock arrival differently and so picks another reference register, fails the
  check with no change to the design. The digests are then written again only after the changed
  lines have been read.
- The digested SDC is not the hand-off views' SDC. That one is written by the place-and-route
  tool from its own extraction and names another reference register in func on 1.2
  (``stage_step[34]`` against ``stage_step[36]``).

Release 1.3
-----------

Release 1.3 is commit 0d472e3, and its clean build is the one that ``make signoff`` made in run
signoff-12 (``/var/cache/levee_rnk/so12_build``). Before the derivative's work changed any file
that the grade reads, its final DEF, netlist and GDS and the SDC of its four modes were hashed
into ``signoff/release_digests_1.3.txt``::

   make release-digests DIGESTS_RELEASE=1.3 DIGESTS_BUILD=/var/cache/levee_rnk/so12_build \
     DIGESTS_WORK=/var/cache/levee_rnk/digests/so12 DIGESTS_JOBS=4

The generator now takes a release. For 1.3 the SDC sessions read ``func_1500.sdc`` and
``mbist_1500.sdc`` with ``LEVEE_GRADE=1500``, so that the settings give the grade's cell set and
the constraints its core period. The environment of a session is cleared of ``LEVEE_GRADE`` and
``LEVEE_PART`` first, and a digest file that names another release fails the comparison. The
write took 96 s with four sessions at a time, and gave 7 entries. The func and mbist SDC of the
grade have one digest, as those of 1.0 and 1.2 do.

``make check-digests-1.3`` compares ``build/grade``. CI calls it once the grade and 1.2 are built,
beside the grade's frozen check, and ``make signoff`` calls it after building the grade and
before the grade's sign-off. ``make check-digests`` keeps the 20 entries of 1.2.

.. list-table::
   :header-rows: 1

   * - Layouts and checkout
     - Command
     - Result
   * - development build, committed checkout
     - ``make check-digests-1.3 DIGESTS_JOBS=4``
     - 7 passed, 0 failed
   * - development build, checkout with the derivative's settings (commit a404f1c)
     - ``make check-digests DIGESTS_JOBS=4``, which first rebuilt 1.0, 1.1, the base and 1.2
       through the flow's own rules
     - 20 passed, 0 failed
   * - development build, a copy of the checkout with the grade's core period changed from
       666.6 to 666.7 ps in ``constraints/core.tcl``
     - ``scripts/release_digests.py check --release 1.3 --checkout /tmp/bad13``
     - 5 passed, 2 failed (exit 1)
   * - the 1.3 digest file compared as release 1.2
     - ``scripts/release_digests.py check --release 1.2 --digests signoff/release_digests_1.3.txt``
     - 0 passed, 16 failed

The failing run named the two modes that read the core period, and the layout files of the
development build were equal to those of signoff-12:

.. code-block:: text

   PASS grade/capture.sdc
   PASS grade/final.def
   PASS grade/final.gds
   PASS grade/final.v
   FAIL grade/func.sdc: committed bef0cf2cea6cbba67c08de6d58941ce40389f8c6a1ae8f835aba3529a125010d, now ee030722d2668b75c0b547703495842eb30f222cccc86de2b50554140498a0fa
   FAIL grade/mbist.sdc: committed bef0cf2cea6cbba67c08de6d58941ce40389f8c6a1ae8f835aba3529a125010d, now ee030722d2668b75c0b547703495842eb30f222cccc86de2b50554140498a0fa
   PASS grade/shift.sdc
   release digests: 5 passed, 2 failed

Release 1.4
-----------

The derivative's release build is the one that ``make signoff`` made in run signoff-13 on a
fresh clone of commit 593769c (``/var/cache/levee_rnk/so14_build``), on which the release run
passed as well. Its final DEF, netlist and GDS and the SDC of its four modes are hashed into
``signoff/release_digests_1.4.txt``::

   python3 scripts/release_digests.py write --release 1.4 --root /var/cache/levee_rnk/so14_build \
     --commit 593769c --work /var/cache/levee_rnk/digests_so14/1.4 --jobs 2 \
     --output signoff/release_digests_1.4.txt

For 1.4 the SDC sessions read the derivative's four mode files (``func_d8.sdc`` and the others)
with ``LEVEE_PART=d8``, so that the settings give the derivative's macro list and the 256x64
derate is in. The write took about 140 s at two sessions at a time and gave 7 entries, equal
to those written from the development build (d8-3, the same final DEF). As in every release,
func and mbist have one SDC digest.

``make check-digests-1.4`` compares ``build/d8``. CI calls it after the derivative's flow,
after the grade's frozen check and the 1.3 digests, and ``make signoff`` calls it after
building the derivative and before its own scripts and sign-off.

.. list-table::
   :header-rows: 1

   * - Layouts and checkout
     - Command
     - Result
   * - development build, committed checkout
     - ``make check-digests-1.4``
     - 7 passed, 0 failed
   * - development build, checkout with the 256x64 store's late derate changed from 1.10 to
       1.11 in ``constraints/func_d8.sdc``
     - ``make check-digests-1.4``
     - 6 passed, 1 failed (exit 2 from make)

The failing run named the one mode file that was changed, since ``mbist_d8.sdc`` sets its own
derate:

.. code-block:: text

   PASS d8/capture.sdc
   PASS d8/final.def
   PASS d8/final.gds
   PASS d8/final.v
   FAIL d8/func.sdc: committed 1a11bebf2ff106106de910140096d0dfe4b4fa117f8433c40fde47929900a62b, now 697338b6dca36ec1b939fcec3d025a4d0fdb1fc2c2c764131aca3b6deaa10248
   PASS d8/mbist.sdc
   PASS d8/shift.sdc
   release digests: 6 passed, 1 failed
