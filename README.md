# Levee-RNK

Levee-RNK is the boosted-tree scoring slice of a search ranking accelerator. It scores a
batch of 16 documents against a gradient-boosted ensemble of trees with up to 32 leaves,
using QuickScorer's feature-major bitvector traversal: two node records a cycle, 128 trees a
block, 8-bit feature bins, 16-bit leaf values and 32-bit scores. It is one flat ASAP7 block
at 1.41 GHz with 24 SRAM macros, 16 scan chains, memory BIST and an IEEE 1149.1 TAP. The
interface is specified in doc/interface.rst and the plan in doc/plan.rst.

![Routed Levee-RNK, release 1.2](runs/levee_rnk_eco2_route.png)

The routed layout of release 1.2, drawn by `make eco2-picture` from the ECO 2 build of the
development checkout, whose final DEF is byte for byte that of the signing run signoff-11, with the supply nets hidden.

## Release 1.2

Release 1.2 adds 510 spare cells to the layout of release 1.1 and, in metal only, closes an
escape of the memory test: a write enable stuck at 1 that reaches a write went unseen, because
a read drove the expected word as write data. Element 5 of the March test now reads each word
twice, a read drives the complement of the expected word, and `ID` and `IDCODE` carry version 3
(0x4C52_0310, 0x34C5_2001; interface, Changes since release 1.1). It is made in two steps on a
copy of the 1.1 final database:

- The base: the stages `flow/spares_*.tcl` place 30 clusters of spare cells in free sites with
  every 1.1 cell locked, tie every spare input low and route the tie nets (runs/spares.rst,
  doc/plan.rst, Spare cells). `signoff/levee_rnk_spares.toml` signs it off against the 1.1
  layout.
- ECO 2: the patches in `eco/eco2/` change a copy of the 1.1 sources, and the stages
  `flow/eco2_*.tcl` rewire 9 spares of the base at patch points found by function, with no cell
  added, moved or resized, and route the 31 changed nets again (runs/eco2.rst). 11 masks change
  (M1 to M6, V1 to V5). `signoff/levee_rnk_eco2.toml` signs it off against the base with the
  base layers and the supply layers frozen.

Release 1.2 is signed off. `make signoff` on a fresh clone of commit c32f664 beside the working
checkout, with an empty build folder (run signoff-11, 23:53 to 02:07 UTC, 2 h 14 min, 7.4 GB
peak, exit 0), rebuilt 1.0 and 1.1, built the base and 1.2, passed every own script on both
(layout checks, route checks, the lockup proof, equivalence, the scan check and its failing
copy, the netlist tests with the memory-test grading, the views and their check), compared the
lock, and gave:

- the base: **SIGNOFF PASS levee_rnk_spares**, 32 checks passed (antenna and levels not
  applicable);
- 1.2: **SIGNOFF PASS levee_rnk_eco2**, 31 checks passed (antenna, rebuilt and levels not
  applicable).

`signoff run --release` on the ECO 2 configuration in the same clone and build (02:09 to 02:53
UTC, `-j 8`) then gave **SIGNOFF PASS levee_rnk_eco2** with the release bars, 31 checks passed
and nothing open. Release 1.2 is commit c32f664 with the records that follow it.

Later commits add test options only. Commit 807a39d gives the macro models random start
contents behind a plusarg (`+mem_init_seed`), off by default, and the grading script a list of
the faults that capture detects (runs/mbist_two_state.rst). With the plusarg off the models
behave as before. The sign-off's gate simulation and fault checks and CI were run again on them
(runs/signoff.rst, runs/ci.rst), but no whole `make signoff` has run on that commit.
runs/signoff.rst, runs/spares.rst, runs/eco2.rst and the test records hold the runs. The
figures below come from signoff-11 unless a row names another run. They equal those of
signoff-10, the run before the base's frozen exceptions, and both runs built the same DEFs.

| Target | Limit | 1.2 | Base | 1.1 | Run | State |
|---|---|---|---|---|---|---|
| Batch against a 1,000-tree model | under 17,000 cycles | 15,777 cycles | 15,777 | 15,777 | signoff-11 bench | met |
| `BATCH_CYCLES` against the testbench's count | equal after every batch | equal in every run, four batches in flight included (27 batches) | | | signoff-11 bench, runs/batches.rst | met |
| Setup, all four modes, SS/TT/FF | 0 ps | +8.7 ps worst | +8.8 ps | +8.8 ps | signoff-11 slack | met |
| Hold, all four modes, SS/TT/FF | 0 ps | +11.9 ps worst | +11.9 ps | +11.9 ps | signoff-11 slack | met |
| SLVT share of cells | 25% | 0.0% | 0.0% | 0.0% | `scripts/check_cells.tcl` in signoff-11 | met |
| Static IR drop at the workload's power | 2.4% (3% at 1.25x) | 1.91% on the worse rail | 1.91% (13.4 mV) | 1.91% | signoff-11 ir | met (estimate: typical-only macro views) |
| Power on the workload | | 138.4 mW | 138.4 mW | 138.4 mW | signoff-11 power | |
| Scan wiring of routed wirelength | 8% | 6.23% | 6.23% | 6.25% | `scripts/check_scan_wire.tcl` in signoff-11 | met |
| MBIST of all 24 macros through the TAP | 40,000 core cycles | 4,584 in the testbench run (2,845 start to done), passing on the final netlist | 3,837 (2,589) | 3,837 (2,589) | signoff-11 bench, gatesim, netlist tests | met |
| Write enable stuck at 1 reaching a write | detected | detected: store fail bit alone on 1.2, none on 1.1; grading 1,534 of 1,536, the two left redundant | escapes | escapes | runs/eco2_tests.rst, signoff-11 netlist tests | met |
| Scan chains within 1%, lockup rule on every hop | 1% | 304 to 307 flops (0.98%), 45 lockups, 36 spare flops in no chain | same | 304 to 307 | `scripts/check_scan.tcl` in signoff-11 | met |
| Spare cells | about 1 to 1.5% of logic cells | 510 (1.19%), 9 used, 501 free | 510, all free | none | `scripts/spare_list.py` in signoff-11 | met |
| Die area at RTL freeze | 33,790 to 33,800 um2 | 33,794 um2 | 33,794 um2 | 33,794 um2 | signoff-11 goals | met |
| Synthesized cells | 120,000 | 36,400 (1.2 synthesis, reference of the checks only) | 36,393 | 36,393 | signoff-11 size | met |
| Cells added, removed, resized, moved | 1.2: 0, 0, 0, 0; base: the spares, 0, 0, 0 | 0, 0, 0, 0 (32 nets routed again, base layers and M8, V8, M9 unchanged) | 480 counted (510 placed, the 30 TIEHI have no pin connected), 0, 0, 0 (1,469 nets routed again) | | signoff-11 frozen and goals | met |
| Coverage, lines and branches | 90% | 99.6% and 97.7% | 99.6% and 97.6% | 99.6% and 97.6% | signoff-11 coverage | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | signoff-11 mutants | met |
| Router DRC, kit DRC deck, LVS trace | 0 | 0, 0 (74 of 368 windows), pass | 0, 0, pass | 0, 0, pass | signoff-11 | met |
| Equivalence of the final netlist | proved | proved against the 1.2 RTL and its synthesis | proved against the 1.1 RTL and its synthesis | proved | signoff-11 equiv, rtl; `make eco2-check-equiv` | met |
| CI (`.ci/run` on a fresh clone) | 30 minutes | 19 min 5 s (commit 807a39d) | | 30 min 8 s | runs/ci.rst | met |

Every figure that rests on the macros' typical-only Liberty (macro paths, power, IR) is an
estimate.

Closed in 1.2: the spare cells and their list; the memory-test escape, shown by a store write
enable stuck at 1 in its write that sets exactly that store's fail bit on 1.2 and none on 1.1
(runs/eco2_tests.rst), and by the grading of the 1.2 final netlist, which detects 1,534 of the
1,536 pin faults that capture misses, fault 137 among them (runs/eco2_netlist_tests.rst); a
bench run with four batches in flight and `BATCH_CYCLES` checked on each (runs/batches.rst);
the hand mutants on the age counts, 12 of 14 caught and 2 argued; the lockup proof inside a
whole `make signoff`; the review rows M1 to M10 (doc/design_review.rst); the base's frozen
check, which now takes the 36 spare flops under its exceptions by name, as the check counts every
flop as a register and a clock-tree sink whatever drives its clock pin (runs/spares.rst).

Open:

- Routing the base's tie nets moved 1,302 other nets (1,469 counted as rerouted), so the base
  did not route only its new nets. Timing and the checks hold (runs/spares.rst).
- The mutant `ring_seen` (lr_regs, 1.0 logic) survives, in every release. runs/signoff.rst
  argues that no stimulus at the pins can show it. Of the 14 hand mutants on the batch latency
  counts, 2 survive with an argument (runs/batches.rst).
- The interface holds four batches in flight only for models of one block; with two or more
  blocks a batch takes both bitvector halves, so at most three are in flight
  (runs/batches.rst). The interface now says so. The fourth age count serves only one-block
  models, a finding for the next all-layer revision.
- With random macro contents, all 538 memory-test detections that rested on a fail bit reading
  unknown hold with a definite fail bit (seeds 1 and 2), and the memory test detects 1,158 of the
  1,184 pin faults that capture detects. Of all 2,720 pin faults, 26 are found by capture alone
  (`ce_in` and `ren_in` stuck at 1, two store `we_in` at 1) and two redundant ones by neither
  (runs/mbist_two_state.rst). The grading inside `make signoff` still runs with x contents.
- The 1.0 layout has 43 scan hops over the lockup distance without a lockup; signoff/pending
  lists them for the 1.0 checks (`scan-hops-1.0`). 1.1, the base and 1.2 have a lockup on each.
- The kit's DRC deck ran on 74 of the die's 368 windows in signoff-11, as the sign-off draws
  them. Three more draws (`--seed` 1 to 3, on the development build's equal layout) also
  passed, but the whole die has not been checked in one run (runs/signoff.rst).
- No chip design has read the hand-off views yet, and the supply netlist has not been compared
  with the GDS by LVS (doc/integration.rst, Views).

### Rebuilding releases 1.0 and 1.1

The 1.0 and 1.1 sources, patches and stages are locked, so `make gds` still rebuilds the 1.0
layout in `build/levee_rnk/` as signoff-6 signed it off (commit 968ec06), and `make eco1-gds`
the 1.1 layout in `build/eco1/` as signoff-9 signed it off (commit abbb39d). `make signoff-1.0`
and `make signoff-1.1` sign them off again; runs/signoff.rst records their runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; top `levee_rnk` |
| `tb/` | self-checking top-level testbench of release 1.0 (12 runs) |
| `model/` | Python reference model, model compiler and cycle estimate |
| `tests/` | generated test cases, the project's macro and cell models, fault patches, hand mutants, the scan shift and capture testbenches, the TAP vector generator, replay and grading |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, by clock and interface |
| `flow/` | the flow, one Tcl script per stage, in OpenROAD's commands, with the stages of ECO 1 (`eco1_*`), of the base (`spares_*`) and of ECO 2 (`eco2_*`) |
| `eco/` | the RTL, testbench and model patches of ECO 1 (1.1) and ECO 2 (1.2), their design files and make includes, and the make include of the base |
| `scripts/` | the project's own checks of the layout (floorplan, chains, cells, scan wire, clocks, bumps, routing, lockup paths) and of the hand-off views, the spare plan and list, the changed-layer report and the path report by class |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| `signoff/` | sign-off configurations of 1.0, 1.1, the base and 1.2, the locked limits, the generated includes and the pending list |
| `doc/` | plan, interface, constraints, test procedures, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Required tools

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Verilator 5, Yosys, OpenROAD and KLayout.

## Use

`make check` is the test command, and CI runs it through `.ci/run`. It runs the model's tests,
then the lock, design, bench, coverage and mutant checks of the 1.2 patched design beside the
layout chain: the 1.0 flow at full size through detailed routing with the floorplan checks, 1.1,
the base and 1.2 through the incremental route, the comparison of the patched registers and its
failing copy, the early run and the route check of the 1.2 layout, and the frozen and
equivalence checks of the base and of 1.2 (runs/ci.rst).

`make signoff` rebuilds everything from a clean checkout: 1.0 and 1.1 as the starts, then the
base with its own scripts, netlist tests and whole sign-off, then 1.2 with its own scripts
(layout checks, route check, lockup proof, equivalence, masks, spare list, reset runs, the
netlist tests with the memory-test grading of every pin fault that capture misses, and the
views) and its whole sign-off. `make signoff-1.0` and `make signoff-1.1` sign off the earlier
releases. `make eco2-gds` stops at the 1.2 GDS, `make eco2-bench` runs the 1.2 testbench,
`make eco2-netlist-tests` the netlist tests and views of 1.2, `make eco2-spare-list` writes its
spare list, and `make eco2-hand-mutants` the hand mutants (runs/batches.rst).

`build/` holds every result. It may be a link to a folder elsewhere, and nothing under it is
committed.
