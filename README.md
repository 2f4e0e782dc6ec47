# Levee-RNK

Levee-RNK is the boosted-tree scoring slice of a search ranking accelerator. It scores a
batch of 16 documents against a gradient-boosted ensemble of trees with up to 32 leaves,
using QuickScorer's feature-major bitvector traversal: two node records a cycle, 128 trees a
block, 8-bit feature bins, 16-bit leaf values and 32-bit scores. It is one flat ASAP7 block
at 1.41 GHz with 24 SRAM macros, 16 scan chains, memory BIST and an IEEE 1149.1 TAP. The
interface is specified in doc/interface.rst and the plan in doc/plan.rst.

![Routed Levee-RNK](runs/levee_rnk_route.png)

The routed layout of release 1.0, drawn from the build of its signing run signoff-6 (commit
968ec06), with the supply nets hidden.

## Release 1.0

Release 1.0 is commit 968ec06, tagged `v1.0`. `make signoff` on a fresh clone of that commit
with an empty build folder (run signoff-6) rebuilt the layout from the RTL, passed every own
script and gave **SIGNOFF PASS**: 29 checks passed in every mode at every corner, and lock,
frozen, antenna, rebuilt and levels had nothing to judge. `make views` built the hand-off views
from that layout and `make check-views` passed. On the same build, `signoff run --release`,
which holds the release bars and allows nothing open, also gave **SIGNOFF PASS** (29 checks).
The design is signed off at the level. runs/signoff.rst records the run, and every figure below comes from signoff-6 unless
its row names another run:

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Batch against a 1,000-tree model | under 17,000 cycles | 15,777 cycles | signoff-6 bench, on RTL and both netlists | met |
| Setup, all four modes, SS/TT/FF | 0 ps | +12.5 ps worst (func and mbist at SS; shift and capture +111 ps) | signoff-6 slack | met |
| Hold, all four modes, SS/TT/FF | 0 ps | +12.8 ps worst (shift and capture at FF; func and mbist +14.1 ps) | signoff-6 slack | met |
| SLVT share of cells | 25% | 0.0% (22.1% LVT) | `scripts/check_cells.tcl` in signoff-6 | met |
| Static IR drop at the workload's power | 2.4% (3% at 1.25x) | 1.91% on the worse rail (13.4 mV) at 138 mW | signoff-6 ir | met (estimate: typical-only macro views) |
| Scan wiring of routed wirelength | 8% | 5.38% | `scripts/check_scan_wire.tcl` in signoff-6 | met |
| MBIST of all 24 macros through the TAP | 40,000 core cycles | 3,837 cycles, passing on the final netlist | signoff-6 bench and gatesim | met |
| Scan chains within 1% | 1% | 295 to 296 flops (0.34%), 10 lockups | `scripts/check_scan.tcl`, scan shift in signoff-6 | met |
| Die area at RTL freeze | 33,790 to 33,800 um2 | 33,794 um2 | signoff-6 goals | met |
| Synthesized cells | 120,000 (1.5 x 80,000) | 35,699 | signoff-6 size | met |
| Coverage, lines and branches | 90% | 99.4% and 97.3% | signoff-6 coverage | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff-6 mutants | met |
| Router DRC, kit DRC deck, LVS trace | 0 | 0, 0 (74 of 368 windows), pass | signoff-6 | met |
| Equivalence of the final netlist with the RTL | proved | proved; the sign-off's equiv and rtl pass | signoff-6 | met |
| Scan capture against the RTL | pass | 47,250 bits, no mismatch | scan capture in signoff-6 | met |
| Macro pin faults (mask, address, enable) | | 2,717 of 2,720 by scan capture (1,192) or the memory test (1,525 more) | runs/scan_capture.rst, runs/mbist_grade.rst | |
| CI (`.ci/run` on a fresh clone) | 30 minutes | 25 min 57 s | runs/ci.rst | met |

Every figure that rests on the macros' typical-only Liberty (macro paths, power, IR) is an
estimate.

Closed: the RTL at full size with its testbench, coverage and mutant bars; the constraints of
all four modes; floorplan, grid, scan chains, clock trees, routing, ECO stages and GDS; the own
scripts (layout checks, four-state reset runs, scan shift and capture simulations, memory-test
fault grading, vector replay, equivalence); the hand-off views with their check, the test
procedures (doc/test.rst) and the integration notes (doc/integration.rst). signoff/pending is
empty.

Open:

- The mutant `ring_seen` (lr_regs) survives. runs/signoff.rst argues that no stimulus at the
  pins can show it, and no test covers it.
- Three macro pin faults are detected by neither scan capture nor the memory test: two bank
  write enables and one store write enable stuck at 1, which change nothing a read shows
  (runs/mbist_grade.rst).
- The kit's DRC deck ran on 74 of the die's 368 windows, as the sign-off draws them.
- No chip design has read the hand-off views yet, and the supply netlist has not been compared
  with the GDS by LVS (doc/integration.rst, Views).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `levee_rnk` |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | Python reference model, model compiler and cycle estimate |
| `tests/` | generated test cases, the project's macro and cell models, fault patches, the scan shift and capture testbenches, the TAP vector generator and replay |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, by clock and interface |
| `flow/` | the flow, one Tcl script per stage, in OpenROAD's commands |
| `scripts/` | the project's own checks of the layout (floorplan, chains, cells, scan wire, clocks, bumps, routing) and of the hand-off views, and the path report by class |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, constraints, test procedures, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Required tools

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Verilator 5, Yosys, OpenROAD and KLayout.

## Use

`make check` is the test command, and CI runs it through `.ci/run`. It runs the model's
tests, the sign-off's lock, design, bench, coverage and mutant checks, the flow at full size
through detailed routing and the ECO stages with the own checks of the floorplan and the
routed design, the equivalence proof of the flow's last netlist, the scan capture simulation
with its fault grading, the TAP vector replay and its failing copy, the hand-off views with
their check, and the early sign-off run on the placed design.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the own scripts (layout
checks, four-state reset runs, scan shift and capture simulations, vector replay, views) and
the whole sign-off. `make gds` stops at the GDS, `make bench` runs the testbench alone, `make
views` writes the hand-off views (doc/integration.rst) and `make test-vectors` the TAP vector
file (doc/test.rst). `make mbist-grade` grades the memory test on the macro pin faults that
scan capture misses (a sample, or all with `MBIST_GRADE_FAULTS=all`).

`build/` holds every result. It may be a link to a folder elsewhere, and nothing under it is
committed.
