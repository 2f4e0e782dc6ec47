# Levee-RNK

Levee-RNK is the boosted-tree scoring slice of a search ranking accelerator. It scores a
batch of 16 documents against a gradient-boosted ensemble of trees with up to 32 leaves,
using QuickScorer's feature-major bitvector traversal: two node records a cycle, 128 trees a
block, 8-bit feature bins, 16-bit leaf values and 32-bit scores. It is one flat ASAP7 block
with 16 scan chains, memory BIST and an IEEE 1149.1 TAP, in three parts: 16 documents a batch
with 24 SRAM macros at 1.41 GHz (release 1.2) and at 1.5 GHz (release 1.3), and 8 documents a
batch with 16 SRAM macros at 1.41 GHz (release 1.4). The
interface is specified in the Levee-RNK interface and the plan in the Levee-RNK implementation plan
(both in `doc/`).

## Parts in service

Three parts are in service. The first two take the same place in the chip, and the third has a place of its own:

- **Release 1.2 at 1.41 GHz** (core clock 709.2 ps): the 1.1 layout with 510 spare cells and a
  metal-only fix of the memory test, signed off in signoff-11 on commit c32f664.
- **Release 1.3 at 1.5 GHz** (core clock 666.6 ps): the 1.2 function, RTL unchanged, implemented
  again from synthesis in the 1.2 outline, pins and bump-facing supply layers (M8, V8, M9), so
  that it drops into the place of 1.2. Its sign-off is **SIGNOFF PASS levee_rnk_1500** in
  signoff-12 on commit 0d472e3, and the release run on it passed.

- **Release 1.4, the eight-document derivative at 1.41 GHz** (`levee_rnk_d8`): the 1.2 function
  at `DOCS` = 8 with 256x64 feature stores, 16 macros and its own outline (152.334 x 151.200
  um), for a smaller accelerator. Its signing run signoff-13 (`make signoff` on a fresh clone of
  commit 593769c) gave **SIGNOFF PASS levee_rnk_d8** with the outline goal, and the release run
  on it passed. Release 1.4 is commit bbbaafc with the records that follow it.

`ID` and `IDCODE` are the same in 1.2 and 1.3 (version 3, 0x34C5_2001): the part marking tells
them apart. The derivative has its own (0x4C52_0308, 0x34C5_8001). Each part has its own chain
list and vector files (integration notes, Release 1.3 and Release 1.4).

![Routed Levee-RNK, release 1.3, the 1.5 GHz grade](runs/levee_rnk_grade_route.png)

The routed layout of release 1.3, drawn by `make grade-picture` from the development build,
whose final DEF is byte for byte that of signoff-12, with the supply nets hidden.

## Release 1.3, the 1.5 GHz grade

The four files that carry the grade's quantities (`flow/settings.tcl`, `constraints/core.tcl`,
`crossings.tcl`, `scan_idle.tcl`) take the grade as a setting whose default is the released
value, and `grade/grade.mk` runs the released stages with `LEVEE_GRADE=1500` into
`build/grade/`: synthesis for 666.6 ps, the 1.2 floorplan, the 1.1 scan stage with every hop
in scope (88 lockups on long hops), a swap that keeps a synchronizer's first stage from feeding
a lockup, the 1.2 spare plan on the grade's own placement (391 spares in 17 clusters, kept out
of the bins of its worst placed paths), then the clock tree and every later released stage.
SLVT goes only to the repairs after placement (9.7% of the cells). The digests of the released
builds (1.0, 1.1, the base, 1.2), taken before the four files changed, are compared in CI and
in `make signoff` (run record Release digests).

`make signoff` on a fresh clone of 0d472e3 beside the working checkout, with an empty build
folder (run signoff-12, 07:22 to 08:38 UTC, 1 h 15 min 40 s, 7.3 GB peak, exit 0), rebuilt 1.0, 1.1, the base and 1.2 and compared their 20
digests (all equal), built the grade, passed every own script on it (floorplan check at its own
63.5% utilization, cells at every stage, scan and its failing copy, scan wire, clocks, bumps,
route check, lockup proof, equivalence, spare list, the netlist tests at 0.6666 ns with the TAP
vectors at ratios 1 and 15 and the memory-test grading) and gave **SIGNOFF PASS
levee_rnk_1500**, 31 checks passed (antenna, rebuilt and levels not applicable). `signoff run
signoff/levee_rnk_1500.toml --release` in the same clone and build (08:40 to 09:16 UTC, `-j 8`)
then gave **SIGNOFF PASS levee_rnk_1500** with the release bars, 31 checks passed and nothing
open. Release 1.3 is commit 0d472e3 with the records that follow it.

The trials, the paths by class at 1.41 and 1.5 GHz, the SLVT share by stage and the spares are
in the run record Release 1.3: the 1.5 GHz grade; the sign-off runs in the record Sign-off runs. Each figure below names its run; the
1.3 figures of grade4 (the development build, commit eca287e's flow, the same final DEF) and
of signoff-12 are equal where both exist.

| Target | Limit | 1.3 (1.5 GHz) | 1.2 (1.41 GHz) | Run | State |
|---|---|---|---|---|---|
| Core clock at SS, 5% OCV | 666.6 ps (1.3), 709.2 ps (1.2) | 666.6 ps, setup uncertainty 20.0 ps | 709.2 ps, 21.28 ps | signoff-12, signoff-11 | met |
| Setup, all four modes, SS/TT/FF | 0 ps | 0 ps at SS on lockup latches' D (time borrowed); +7.5 ps at the worst flop (`u_lv_o0` read to `value_o`) | +8.7 ps | signoff-12 slack; `make grade-paths` | met |
| Hold, all four modes, SS/TT/FF | 0 ps | +13.9 ps | +11.9 ps | signoff-12 slack, signoff-11 | met |
| Port class, `mdl_valid`, setup at SS and hold at FF | 0 ps | +23.7 ps and +31.5 ps | setup +14.2 ps | `make grade-port-budget` (grade4) | met |
| Batch against a 1,000-tree model | under 17,000 cycles | 15,777 cycles | 15,777 | signoff-12, signoff-11 bench | met |
| SLVT share of cells, every stage | 25% | 9.7% final, 10.4% at most (clock tree) | 0.0% | `make grade-check-cells-stages` (grade4) | met |
| Static IR drop at the workload's power | 2.4% (3% at 1.25x) | 2.01% on VSS, 1.86% on VDD | 1.91% | signoff-12 ir, signoff-11 | met (estimate: typical-only macro views) |
| Power on the workload, TT | | 147.3 mW at 1.5 GHz | 138.4 mW at 1.41 GHz | signoff-12 power, signoff-11 | |
| Scan wiring of routed wirelength | 8% | 7.34% | 6.23% | `scripts/check_scan_wire.tcl` (grade4), signoff-11 | met |
| Scan chains within 1%, lockup rule on every hop | 1% | 305 to 306 flops (0.33%), 94 lockups, 34 spare flops in no chain | 304 to 307 (0.98%), 45 lockups | `scripts/check_scan.tcl` (grade4), signoff-11 | met |
| MBIST of all 24 macros through the TAP | 40,000 core cycles | 4,078 in the bench at 0.6666 ns; 2,848 start to done in the vector replay of the final netlist | 4,584 (2,845) | signoff-12 bench, grade netlist tests | met |
| Memory-test grading of the pin faults that capture misses | controls as required | 1,500 of 1,500, all nine controls detected | 1,534 of 1,536 | grade netlist tests (grade4), signoff-11 | met |
| Drop-in: ports, pins, pin order, outline, M8, V8, M9 against 1.2 | 0 changes | 0 changes each | | signoff-12 frozen | met |
| Spare cells (the 1.2 plan) | about 1 to 1.5% of logic cells | 391 (0.96%), all free, no pin-channel clusters | 510 (1.19%), 9 used | `make grade-spare-list` (grade4), signoff-11 | 1.3 under 1%, open |
| Die area | 33,790 to 33,800 um2 | 33,794 um2 | 33,794 um2 | signoff-12 goals | met |
| Synthesized cells | 120,000 | 37,180 (37,038 without buffers and ties) | 36,400 | signoff-12 size and figures | met |
| Coverage, lines and branches | 90% | 99.6% and 97.7% | 99.6% and 97.7% | signoff-12 coverage | met |
| Mutants, all and control | 85%, 70% | 100%, 95% | 100%, 95% | signoff-12 mutants | met |
| Router DRC, kit DRC deck, LVS trace | 0 | 0, 0 (74 of 368 windows), pass | 0, 0, pass | signoff-12 | met |
| Equivalence of the final netlist | proved | proved against the 1.2 RTL and the grade's synthesis | proved | signoff-12 equiv, rtl; `make grade-check-equiv` | met |
| Release digests of 1.0, 1.1, the base and 1.2 | equal | 20 of 20 equal | | signoff-12 | met |
| CI (`.ci/run` on a fresh clone) | 30 minutes | 22 min 24 s with the derivative (commit 6ddccef, alone; 26 min 34 s on eb878fa beside a sign-off); 18 min 35 s before it (0d472e3) | 19 min 5 s (commit 807a39d) | run record CI run time | met |

Every figure that rests on the macros' typical-only Liberty (macro paths, power, IR) is an
estimate.

Closed in 1.3: the grade as a setting with the released builds guarded by digests; the grade's
flow, own scripts, netlist tests, sign-off and release run; its hand-off views at 1.5 GHz with
their check (`make grade-views`), spare list, chain list and TAP vector files; the placed trial by class (G5) and the port-class
budget (G2); the review rows G1 to G8 (design review, Release 1.3 grade); the "overriding recipe" warnings
of make for the later releases' builds.

Open:

- The grade's spares are 0.96% of its logic cells, under the base's 1 to 1.5%, because the 12
  pin-channel clusters of 1.2 (review fix M7) are left out: the grade places its spares before
  the clock tree, and the channels' room goes to the macro inputs' hold buffers. The nearest
  spare to a macro's corner lies up to 79.4 um away (1.2: 31.9 um).
- The plan's measures for the macro and port classes (an earlier clock at the bank clock pins,
  hold delay on the branches of `mdl_valid`, SLVT on its trunk) were not applied, because the
  released repair met both classes; their effect is not measured. The grade's IR drop was
  checked on the routed layout only: the sign-off's drop check needs routed nets, and the
  project has no drop script of its own for a placed trial.
- The sign-off's setup figure of the grade is 0 ps: lockup latches' D pins borrow time in func
  and mbist at SS. Their outputs feed only scan inputs, which have over 270 ps.
- The mutant `ring_seen` (lr_regs, 1.0 logic) survives, in every release. the record Sign-off runs
  argues that no stimulus at the pins can show it.
- The kit's DRC deck ran on 74 of the die's 368 windows in each sign-off, as the sign-off draws
  them; three more draws on each of the 1.3 and the 1.2 layouts (seeds 1 to 3) passed, but
  the whole die has not been checked in one run.
- No chip design has read the hand-off views yet, and the supply netlist has not been compared
  with the GDS by LVS (integration notes, Views).
- The 1.0 layout has 43 scan hops over the lockup distance without a lockup; signoff/pending
  lists them for the 1.0 checks (`scan-hops-1.0`).
- The spare plan script, run on a placed layout (`--free-sites`), counted the free sites of a
  row cut by macros wrongly and so failed every window that held such a run. The derivative
  passes `--row-segments`, which clips the runs; without it the 1.3 plan is reproduced byte
  for byte. On the grade's own inputs the clipped runs would give 621 spares (1.53%) instead of
  391, so this fault is part of why 1.3 stays under 1%. Release 1.3 is left as signed off
  (run record Release 1.4: the derivative's first full pass).

## Release 1.4, the eight-document derivative

The derivative is the same slice at `DOCS` = 8, the bottom of the specification's range: 1.41
GHz, 256x64 feature stores, 4 leaf-value stores and 8 bank macros, its own outline and its own
top cell `levee_rnk_d8` in every view. It is the 1.2 patched RTL with the patches in `d8/`,
built by the released stages with `LEVEE_PART=d8` and its own floorplan script into `build/d8/`
(plan, Release 1.4). RTL and outline are frozen: die 152.334 x 151.200 um (23,033 um2), core
148.014 x 146.880 um. The spares are 363 in 21 clusters, 1.47% of the logic cells on the basis
of the 1.2 (510, 1.19%) and 1.3 (391, 0.96%) figures, the plan's own count on the layout that it
reads.

![Routed derivative, release 1.4](runs/levee_rnk_d8_route.png)

The routed layout of release 1.4, drawn by `make d8-picture` from the development build (d8-3),
whose final DEF is byte for byte that of signoff-13.

`make signoff D8_SIGNOFF_ARGS=--record` on a fresh clone of 593769c with an empty build folder
(signoff-13, 20:26 to 23:05 UTC, 2 h 38 min, 7.9 GB peak, exit 0) rebuilt 1.0 to 1.2 (20 digests
equal), built the grade (7 digests equal) and signed it off again (SIGNOFF PASS levee_rnk_1500),
then built the derivative, passed every own script, netlist test and the views check, and gave
**SIGNOFF PASS levee_rnk_d8** (29 passed; record N/A because `--record` wrote the moved row).
`signoff run signoff/levee_rnk_d8.toml --release` in the same clone and build then gave
**SIGNOFF PASS levee_rnk_d8**, 30 passed, record 17 of 17 (record Sign-off runs).

| Target | Limit | 1.4 (8 documents, 1.41 GHz) | Run | State |
|---|---|---|---|---|
| Setup, all four modes, SS/TT/FF | 0 ps | +18.8 ps (batch counter, register class) | signoff-13 slack | met |
| Hold, all four modes | 0 ps | +9.1 ps (`scan_in[15]` to the first flop of its chain, shift and capture at FF) | signoff-13 slack | met |
| Die area (outline goal) | 23,028 to 23,038 um2 | 23,033 um2 | signoff-13 goals | met |
| Batch against a 1,000-tree model | under 17,000 cycles | 15,773 cycles | signoff-13 bench | met |
| MBIST of the 16 macros through the TAP | 40,000 core cycles | 4,584 in the bench; 2,845 start to done in the vector replay | signoff-13 bench, netlist tests | met |
| Static IR drop | 2.4% | 2.23% on VSS (15.6 mV), 1.21% on VDD | signoff-13 ir | met (estimate: typical-only macro views) |
| Power on the workload, TT | | 86.7 mW | signoff-13 power | |
| SLVT share | 25% | 0.0% | `make d8-checks` (signoff-13) | met |
| Scan chains within 1%, lockups | 1% | 202 to 203 flops (0.49%), 32 lockups | `make d8-checks`, views check (signoff-13) | met |
| Spares (the 1.2 plan) | about 1 to 1.5% | 363, 1.47% on the plan's count (1.39% of final logic cells), all free | `make d8-spare-list` (signoff-13) | met |
| Synthesized cells | 33,000 | 23,355 | signoff-13 size | met |
| Coverage, mutants | 90%; 85% and 70% | 99.6%, 97.7%; 100%, 95% | signoff-13 | met |
| Router DRC, kit DRC deck, LVS trace | 0 | 0, 0 (52 of 256 windows, and three more draws passed), pass | signoff-13, d8-3 draws | met |
| Release digests of 1.0 to 1.3 | equal | 20 and 7 equal | signoff-13 | met |
| CI (`.ci/run` on a fresh clone) | 30 minutes | 23 min 46 s with the 1.4 digests (commit 7c2d58f, alone) | run record CI run time | met |

Closed in 1.4: the lock with the outline goal; the spares within the plan's share; the paths by
class (`make d8-paths`, run record Release 1.4: closure of the derivative); three more DRC
draws; the signing run and the release run; the hand-off views with their check, chain list
and vector files (`make d8-views`, in `make signoff`); integration notes and test procedures
for the derivative; the 1.4 digests in CI and `make signoff`, with a failing copy recorded; CI timed with them.

Open:

- The DRC deck ran on 52 of the 256 windows in each sign-off; with three more draws it saw
  between 52 and 208, not the whole die.
- No chip design has read the derivative's views, and its supply netlist has not been compared
  with the GDS by LVS.
- The drop on VSS leaves 0.17% of the 2.4% budget for the chip's bumps and supply (integration
  notes, Release 1.4).
- The start utilization is 62.7%, not 63%, because the store tier's middle needs 14 um. The row
  registers, compare enables and memory-test engines are left to the placer, not steered to the
  bank-tier middle.
- The flow's chain list keeps header lines that name the 1.5 GHz grade, whose scan-order stage
  the derivative runs; the views' chain list is the hand-off file.
- The lockup paths were listed only into the latches' D pins; a report through their outputs
  did not end.
- The mutant `ring_seen` survives, as in every release.

## Release 1.2

Release 1.2 adds 510 spare cells to the layout of release 1.1 and, in metal only, closes an
escape of the memory test: a write enable stuck at 1 that reaches a write went unseen, because
a read drove the expected word as write data. Element 5 of the March test now reads each word
twice, a read drives the complement of the expected word, and `ID` and `IDCODE` carry version 3
(0x4C52_0310, 0x34C5_2001; interface, Changes since release 1.1). It is made in two steps on a
copy of the 1.1 final database: the base, whose stages `flow/spares_*.tcl` place 30 clusters of
spare cells with every 1.1 cell locked (run record Release 1.2 base: spare cells), and ECO 2, whose patches in
`eco/eco2/` and stages `flow/eco2_*.tcl` rewire 9 spares of the base, changing 11 masks (M1 to
M6, V1 to V5; run record ECO 2).

![Routed Levee-RNK, release 1.2](runs/levee_rnk_eco2_route.png)

The routed layout of release 1.2, drawn by `make eco2-picture` from the ECO 2 build, whose final
DEF is byte for byte that of signoff-11, with the supply nets hidden.

Release 1.2 is signed off: `make signoff` on a fresh clone of commit c32f664 (run signoff-11,
2 h 14 min, 7.4 GB peak, exit 0) gave **SIGNOFF PASS levee_rnk_spares** (32 checks) and
**SIGNOFF PASS levee_rnk_eco2** (31 checks), and `signoff run --release` on the ECO 2
configuration passed with nothing open. Its figures are in the table above and in
the record Sign-off runs; `make signoff-1.2` signs it off again. Commit 807a39d later gave the macro
models random start contents behind a plusarg (run record Memory test grading with random macro contents).

### Rebuilding releases 1.0 and 1.1

The 1.0 and 1.1 sources, patches and stages are locked, so `make gds` still rebuilds the 1.0
layout in `build/levee_rnk/` as signoff-6 signed it off (commit 968ec06), and `make eco1-gds`
the 1.1 layout in `build/eco1/` as signoff-9 signed it off (commit abbb39d). `make signoff-1.0`
and `make signoff-1.1` sign them off again; the record Sign-off runs holds their runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; top `levee_rnk` |
| `tb/` | self-checking top-level testbench of release 1.0 (12 runs) |
| `model/` | Python reference model, model compiler and cycle estimate |
| `tests/` | generated test cases, the project's macro and cell models, fault patches, hand mutants, the scan shift and capture testbenches, the TAP vector generator, replay and grading |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, by clock and interface |
| `flow/` | the flow, one Tcl script per stage, in OpenROAD's commands, with the stages of ECO 1 (`eco1_*`), of the base (`spares_*`), of ECO 2 (`eco2_*`) and the grade's own (`grade_*`) |
| `eco/` | the RTL, testbench and model patches of ECO 1 (1.1) and ECO 2 (1.2), their design files and make includes, and the make include of the base |
| `grade/` | the 1.5 GHz grade (1.3): its design file and make includes for the flow, own checks and netlist tests |
| `d8/` | the eight-document derivative (1.4): its RTL and bench patches, design file and make includes for the sources, function checks, flow, own checks and netlist tests |
| `release/` | the comparison of the released builds' digests |
| `scripts/` | the project's own checks of the layout (floorplan, chains, cells, scan wire, clocks, bumps, routing, lockup paths) and of the hand-off views, the spare plan and list, the changed-layer report and the path report by class |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with its own README |
| `signoff/` | sign-off configurations of 1.0, 1.1, the base, 1.2 and the grade, the locked limits, the generated includes, the release digests and the pending list |
| `doc/` | plan, interface, constraints, test procedures, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Required tools

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  the README of `tools/`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Verilator 5, Yosys, OpenROAD and KLayout.

## Use

`make check` is the test command, and CI runs it through `.ci/run`. It runs the model's tests,
then, side by side: the lock, design, bench, coverage and mutant checks of the 1.2 patched
design; the layout chain (the 1.0 flow at full size through detailed routing with the floorplan
checks, 1.1, the base and 1.2 through the incremental route, the comparison of the patched
registers and its failing copy, the early run and the route check of the 1.2 layout, the
frozen and equivalence checks of the base and of 1.2, then the comparison of the release
digests); and the 1.5 GHz grade at full size to GDS with its early run, route check and
equivalence check; and the derivative, with its patch proved at 16 documents, its model and
function checks at 8, and its flow to GDS with the early run, route check and equivalence. The
grade's frozen check against 1.2 and the comparison of the 1.3 digests follow once 1.2 is built
(run record CI run time).

`make signoff` rebuilds everything from a clean checkout: 1.0, 1.1, the base and 1.2, whose
digests it compares with the release's, then the grade with every own script (layout checks,
cells at every stage, route check, scan check and its failing copy, lockup proof,
equivalence, spare list, and the netlist tests at 0.6666 ns with the TAP vectors at ratios 1
and 15, the memory-test grading and the views) and its whole sign-off, and last the
derivative, whose digests it compares with those of 1.4, with every own script, netlist test,
its views and its whole sign-off (`make d8-signoff`). `make signoff-1.0`,
`make signoff-1.1` and `make signoff-1.2` sign off the earlier releases. `make grade-gds` stops
at the grade's GDS, `make grade-netlist-tests` runs its netlist tests, `make grade-views` writes
its hand-off views into `build/grade/views/`, `make grade-spare-list` its spare list,
`make grade-paths` and `make grade-port-budget` its paths by class and its port-class budget.
`make eco2-gds`, `make eco2-bench`, `make eco2-netlist-tests`, `make eco2-spare-list` and
`make eco2-hand-mutants` do the same for 1.2 (run record Batches in flight).

`build/` holds every result. It may be a link to a folder elsewhere, and nothing under it is
committed.
