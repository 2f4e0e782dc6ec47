# Levee-RNK

Levee-RNK is the boosted-tree scoring slice of a search ranking accelerator. It scores a
batch of 16 documents against a gradient-boosted ensemble of trees with up to 32 leaves,
using QuickScorer's feature-major bitvector traversal: two node records a cycle, 128 trees a
block, 8-bit feature bins, 16-bit leaf values and 32-bit scores. It is one flat ASAP7 block
with 16 scan chains, memory BIST and an IEEE 1149.1 TAP, in three parts: 16 documents a batch
with 24 SRAM macros at 1.41 GHz and at 1.5 GHz, and 8 documents a batch with 16 SRAM macros at
1.41 GHz. The interface is specified in the Levee-RNK interface and the plan in the Levee-RNK
implementation plan (both in `doc/`).

## Parts in service

Release 1.5 holds the three parts, each implemented again from synthesis on the 1.5 sources.
All three are signed off in one run of `make signoff` on a fresh clone of commit ab30c9e
(signoff-20, 21 and 22, with every own script and netlist test passing), and each passed a
release run (`--release`) on a fresh clone's build: the 1.41 GHz part and the derivative on CI's
clone of 040f4a2 (signoff-18 and 19), the grade on the clone of ab30c9e (signoff-23); the three
layouts have the same final DEF digests in every build (run records Release 1.5 and Sign-off
runs).
The two 24-macro parts take the same place in the chip, with the outline, pins, pin order and
bump-facing supply layers (M8, V8, M9) of release 1.2; the derivative has a place of its own.

| Part | Top, configuration | Replaces | Sign-off | State |
|---|---|---|---|---|
| 24 macros, 1.41 GHz (709.2 ps) | `levee_rnk`, `signoff/levee_rnk_1410.toml` | 1.2 | signoff-20, release run signoff-18 | **SIGNOFF PASS levee_rnk_1410** |
| 24 macros, 1.5 GHz (666.6 ps) | `levee_rnk`, `signoff/levee_rnk_1500.toml` (locked) | 1.3 | signoff-21, release run signoff-23 | **SIGNOFF PASS levee_rnk_1500** |
| 8 documents, 16 macros, 1.41 GHz | `levee_rnk_d8`, `signoff/levee_rnk_d8.toml` | 1.4 | signoff-22, release run signoff-19 | **SIGNOFF PASS levee_rnk_d8** |

`ID` and `IDCODE` keep the values of 1.2 and 1.3 (0x4C52_0310, 0x34C5_2001) and of 1.4
(0x4C52_0308, 0x34C5_8001): the part marking tells 1.5 apart. Each part has its own chain list
and vector files (integration notes, Release 1.3 and Release 1.4).

![Routed Levee-RNK, release 1.5 at 1.41 GHz](runs/levee_rnk_1410_route.png)

The routed 1.41 GHz part of release 1.5, drawn by `make p1410-picture` from the layout that
signoff-20 signed off, with the supply nets hidden. `runs/levee_rnk_grade_route.png` (grade-4,
signoff-21) and `runs/levee_rnk_d8_route.png` (d8-3, signoff-22) show the grade and the
derivative of the same release.

## Release 1.5

Release 1.5 mends two faults seen at the ports and one gap in the constraints, in every part
(run record Release 1.5):

- After `rr_rst_n`, with `clk` slower than about a quarter of the `rr_clk` period, the first
  ring access could be refused with an error, and an access cut by a ring reset could leave a
  late reply or a stale word behind (a cut read's word 1 reached `SCRATCH`). The core's record of
  the ring reset now returns to the ring stop through three flops, as deep as the acknowledge,
  and the stop starts no request until it reads the record clear. The stop also hands the
  request fields to the core only with the request toggle.
- A batch whose last score beat moved on the memory test's start edge set `STATUS.lost`. The
  count of batches in flight now takes the completion of that edge into account.
- `scan_en` was timed in no mode. `constraints/scan_enable.sdc` leaves it free in test mode,
  and every part signs off shift and capture with it. Every part's
  shift-mode repairs read it, and the routed one mends slew and capacitance as well as hold,
  since the functional mode holds `scan_en` constant: on the grade it buffered the scan-enable
  net that had failed the slew limit (37 pins at 0.358 ns against 0.32 ns in signoff-15).

The RTL changes are patches after those of 1.2 (`eco/r15/`), because the 1.0 sources and the
1.1 and 1.2 patches are locked. Three runs of the project's testbench (`ring_reset_idle`,
`ring_reset_cut`, `lost_start_edge`) fail on the 1.2 sources (30 of 30 resets at `clk` 10 ns,
59 of 60 cut accesses at 10 ns, `STATUS` 0x2 on edge 4) and pass on 1.5, at 16 and at 8
documents. Each part runs its released flow from synthesis: the 1.41 GHz part takes the
grade's rules with the released settings (`make p1410-*`, `build/p1410/`).

| Target | Limit | 1.41 GHz (signoff-20) | 1.5 GHz (signoff-21) | derivative (signoff-22) | State |
|---|---|---|---|---|---|
| Setup, all four modes, SS/TT/FF | 0 ps | +3.6 ps (lockup latch D in chain 4) | +2.5 ps (`mdl_valid` to `u_ingest.node0[47]`, func and mbist at SS) | +36.7 ps | met |
| Hold, all four modes | 0 ps | +7.5 ps (`scan_in[6]` to its first flop, capture at FF) | +14.4 ps (every mode at FF) | +3.4 ps (`scan_in[14]` to its first flop, shift and capture at SS) | met |
| Slew, capacitance | 0.32 ns at SS | electrical check passed | electrical check passed (25 of 25) | electrical check passed | met |
| `scan_en` to its loads, setup SS and hold FF (own report in the same run; the sign-off's shift and capture modes time it too) | 0 ps | +3,944.0 and +91.2 ps | +3,922.5 and +109.5 ps | +4,218.5 and +18.7 ps | met |
| Crossings listed and built as listed | every crossing | pass (19 items) | pass (19 items) | pass (19 items) | met |
| Batch against a 1,000-tree model | under 17,000 cycles | 15,777 | 15,777 | 15,773 | met |
| MBIST of every macro through the TAP (bench) | 40,000 core cycles | 4,584 | 4,078 | 4,584 | met |
| Static IR drop at the workload's power | 2.4% | 1.90% VSS (13.3 mV), 1.75% VDD | 2.03% VSS (14.2 mV), 1.87% VDD | 2.22% VSS (15.6 mV), 1.24% VDD | met (estimate: typical-only macro views) |
| Power on the workload, TT | | 138.6 mW | 147.4 mW | 86.7 mW | |
| Die area | outline of 1.2, 1.4 | 33,794 um2 | 33,794 um2 | 23,033 um2 | met |
| Drop-in against the 1.41 GHz part: ports, pins, pin order, outline, M8, V8, M9 | 0 changes | | 7 of 7 (signoff-21's frozen check, `make grade-check-frozen`) | | met |
| Coverage, lines and branches | 90% | 99.6%, 97.7% | 99.6%, 97.7% | 99.6%, 97.7% | met |
| Mutants, all and control | 85%, 70% | 100%, 95% | 100%, 95% | 100%, 95% | met (one survivor, below) |
| Router DRC, kit DRC deck, LVS trace | 0 | 0, 0, pass | 0, 0 (74 of 368 windows), pass | 0, 0 (52 of 256 windows), pass | met |
| Spares (the 1.2 plan, share of the plan's logic cells) | about 1 to 1.5% | 598 (1.46%) | 621 (1.53%) | 363 (1.45%) | 1.5 GHz a little over |
| Scan chains within 1%, lockup rule on every hop | 1% | 307 to 308, 0 long hops without a lockup | 307 to 308, 0 | 204 to 205, 0 | met |
| Synthesized cells | 120,000 (33,000 at 8) | 37,259 | 37,436 | 23,572 | met |

Every figure that rests on the macros' typical-only Liberty (macro paths, power, IR) is an
estimate.

Closed in 1.5: the three faults, each with its test; the three new layouts with every own
script, netlist test and hand-off view; the sign-off of the three parts in one `make signoff`
on a fresh clone, and a release run of each; `scan_en` timed in every part's sign-off, at SS and
FF, and its net within the slew limit in every part;
the spare plan's cut-row fault (`--row-segments` for every part, so the 24-macro parts have 598
and 621 spares, 1.46% and 1.53% of the plan's logic cells); the route check times one corner a
session, as the sign-off does.

Open:

- No release digests of 1.5 were taken (`release/digests.mk` compares those of 1.0 to 1.4).
- The sign-off's mutant check reports one survivor in control logic in every part: the held
  value of `u_regs.ring_seen` inverted, so that the record toggles while the ring toggles
  disagree and still clears once they agree. It passes every run of both benches, the new ring
  runs included (rerun with the mutant on, run record Release 1.5). By reasoning, not by a test,
  it can only move the cycle in which a parked ring request goes to the core, and the interface
  gives the ring no reply latency.
- The memory test misses a store's write enable stuck at 1 on three stores of the 1.41 GHz part,
  two of the grade and one of the derivative; scan capture detects each, and the grading's
  controls hold the misses. Where each store's write-enable net branches to its comparator was
  not traced.
- The grade's spares are 1.53% of its logic cells, a little over the plan's 1 to 1.5%, and its
  SLVT share rose to 13.2% (limit 25%) with the repair after the scan-enable buffers.
- As before: the kit's DRC deck runs on a sample of windows in each sign-off, no chip design has
  read the hand-off views, the supply netlist is not compared with the GDS by LVS, the derivative
  starts at 62.7% utilization with its units left to the placer, and the 1.0 layout's
  `scan-hops-1.0` row stays in `signoff/pending` for the 1.0 checks.

## Earlier releases

Release 1.0 (signoff-6, commit 968ec06) and 1.1 (signoff-9, commit abbb39d) were the first
layout and its ECO; 1.2 (signoff-11, commit c32f664) added 510 spare cells and a metal-only fix
of the memory test; 1.3 (signoff-12, commit 0d472e3) was the 1.2 function at 1.5 GHz and 1.4
(signoff-13, commit bbbaafc) the eight-document derivative. Their ECO stages (`flow/eco1_*`,
`flow/spares_*`, `flow/eco2_*`), the make files of 1.1, the base and the 1.2 layout
(`eco/eco1/eco1.mk`, `eco/spares/spares.mk`, `eco/eco2/layout.mk`) and the comparison of their
release digests (`release/digests.mk`) stay in the tree outside the build and CI. They run at
commit ff04375, which rebuilds every one of those layouts as released (`make signoff` there
compares the digests of 1.0 to 1.4). The run records hold their figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; top `levee_rnk` |
| `tb/` | self-checking top-level testbench of release 1.0 (12 runs) |
| `model/` | Python reference model, model compiler and cycle estimate |
| `tests/` | generated test cases, the project's macro and cell models, fault patches, hand mutants, the scan shift and capture testbenches, the TAP vector generator, replay and grading |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `mbist` and the scan-enable transition, by clock and interface |
| `flow/` | the flow, one Tcl script per stage, in OpenROAD's commands, with the scan-order stage of the parts (`grade_*`) and the ECO stages of 1.1 and 1.2 (`eco1_*`, `spares_*`, `eco2_*`, the lockup and spare stages of which the parts still run) |
| `eco/` | the RTL, testbench and model patches of 1.1 (`eco1`), 1.2 (`eco2`) and 1.5 (`r15`), the patched sources' make file (`eco/eco2/eco2.mk`) and the 1.41 GHz part's (`eco/r15/r15.mk`) |
| `grade/` | the rules of the 24-macro parts: flow, own checks and netlist tests, with the 1.5 GHz grade's settings and design file |
| `d8/` | the eight-document derivative: its RTL and bench patches, design file and make includes for the sources, function checks, flow, own checks, netlist tests and views |
| `release/` | the comparison of the digests of releases 1.0 to 1.4 (run at commit ff04375) |
| `scripts/` | the project's own checks of the layout (floorplan, chains, cells, scan wire, clocks, bumps, routing, lockup paths) and of the hand-off views, the spare plan and list, the changed-layer report and the path report |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with its own README |
| `signoff/` | sign-off configurations of the three parts and of the earlier releases, the locked limits, the release digests and the pending list |
| `doc/` | plan, interface, constraints, test procedures, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Required tools

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  the README of `tools/`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Verilator 5, Yosys, OpenROAD and KLayout.

## Use

`make check` is the test command, and CI runs it through `.ci/run`. It runs the model's tests,
then, side by side: the lock, design, bench (with the 1.5 runs), coverage and mutant checks of
the 1.41 GHz configuration; the 1.41 GHz part and the 1.5 GHz grade at full size to GDS, each
with its early run, route check and equivalence check; and the derivative, with its patch proved
at 16 documents, its model and function checks at 8, and its flow to GDS with the same checks.
The grade's drop-in check against the 1.41 GHz part follows (run record CI run time).

`make signoff` rebuilds everything from a clean checkout: the 1.41 GHz part, the grade and the
derivative, each with every own script (floorplan, cells, scan and its failing copy, scan wire,
clocks, bumps, route check, `scan_en` paths, lockup proof, equivalence, spare list), its netlist
tests (scan shift and capture, TAP vectors at ratio 1 and at the part's highest ratio, memory-test
grading, hand-off views) and its whole sign-off. `make p1410-signoff`, `make grade-signoff` and
`make d8-signoff` do one part; `make p1410-gds`, `grade-gds` and `d8-gds` stop at the GDS, and
`make eco2-bench` runs the bench of the patched sources with its extra runs.

`build/` holds every result. It may be a link to a folder elsewhere, and nothing under it is
committed.
