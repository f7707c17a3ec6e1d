# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a memory-expansion controller, one flat hard block (`sge`) in ASAP7 with 14 SRAM macros.
It takes blocks of up to 256 32-bit indices on a 128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches once over AXI4, in bank, row and column order, and returns the 8-byte elements in index order on a 256-bit AXI4-Stream.
It comes as a DDR5-6400 part closed at 1.1 GHz at the SS corner (`core_clk` 909 ps, `mc_clk` 1,250 ps), a DDR5-8000 part at 1.25 GHz (800 and 1,000 ps) in the same footprint, and the compact derivative, the DDR5-6400 part in a die of 35,113 um2 with 70 groups of spare cells (release 1.5).
The compact of release 1.6 (`sge_compact-eco4`) is the part for the next tape-out: a metal-only fix on ten of its spare cells delivers a line whose first beat has an error response as zero in full.

<img src="runs/eco4-1.png" width="455" alt="Final layout of the release 1.6 compact, whole die and east side, run eco4-1">

*Final layout of the release 1.6 compact (run eco4-1): the whole die with the ten used spare cells ringed in red, the 23 changed and new nets in yellow and the other spare groups in magenta, and at right a close view of the east side by the return FIFO.*

The design is given in the [specification](doc/specification.rst), the behaviour at the ports in the [interface](doc/interface.rst), the ECOs in [doc/eco1.rst](doc/eco1.rst), [doc/eco2.rst](doc/eco2.rst), [doc/eco3.rst](doc/eco3.rst) and [doc/eco4.rst](doc/eco4.rst), and the notes for the controller's top level in [doc/integration.rst](doc/integration.rst).
The history of each release, with its figures and runs, is in the [release notes](doc/release_notes.rst), and the run table and records are under [runs/](runs/runs.rst).

## Targets and results

The figures of the release 1.6 compact, the tape-out part, come from run eco4-1, on the layout that `make compact-eco4` builds from commit `c849182`, and were read again, equal, by run signoff-9 at commit `b91aff7`.
Those of the two 1.3 parts come from runs eco2-1 and eco2-2, on the layouts that `make eco2` and `make grade-eco2` build from commit `7868533`, and were read again, equal, by run signoff-5 at commit `cc33ee5`.

| target | goal | 1.3 DDR5-6400, `sge-eco2` | 1.3 DDR5-8000, `sge_ddr5_8000-eco2` | 1.6 compact, tape-out part, `sge_compact-eco4` | run, 1.3 parts | run, 1.6 compact |
|---|---|---|---|---|---|---|
| die, starting utilization | 1.5 : 1 at 52% (compact: at most 35,200 um2) | 42,537 um2, 52.0% | 42,537 um2, 52.0% | 35,113 um2, 63.7% with the spares | signoff-2 and signoff-3, outline kept in eco2-1 | eco4-1, sign-off goal and floorplan check |
| `core_clk` setup at SS, extracted | 909 ps (DDR5-8000: 800 ps) | +64.3 ps | +63.0 ps | +84.4 ps | eco2-1, sign-off | eco4-1, sign-off |
| hold at SS, TT and FF, both modes | met | +4.6 ps (FF) | +6.4 ps (FF) | +5.5 ps (FF) | eco2-1, sign-off | eco4-1, sign-off |
| throughput | 448 cycles a block | 437.8 | 403.5 | 437.8 | eco2-1, sign-off bench | eco4-1, sign-off bench |
| bench | all pass | 16 of 16 items, gate level 24 of 24 | 16 of 16 items, gate level 24 of 24 | 16 of 16 items (release 1.6 bench), gate level 24 of 24 | signoff-5, sign-off | eco4-1, sign-off |
| four-state reset, final netlist, every `mc_clk` phase | no run fails | 0 of 66 | 0 of 56 | 0 of 66 | xprop-1 and signoff-5, check-xprop | eco4-1, check-xprop |
| workload from an unknown start, gate level | every block checked | 16 of 16 | 16 of 16 | 16 of 16 | xprop-1, check-reset-block | eco4-1, check-reset-block |
| skew within each domain, `core_clk` / `mc_clk` | at most 80 ps | 56.9 / 19.4 ps (SS) | 59.6 / 13.1 ps (SS) | 54.3 / 13.6 ps (SS) | eco2-1, check-skew | eco4-1, check-skew |
| static IR drop | at most 3% per rail | 1.10% | 1.33% | 1.18% VDD, 0.95% VSS | eco2-1, sign-off | eco4-1, sign-off |
| idle standard-cell power | at most 15% of full load | 4.5% | 4.0% | 4.1%, spares' leakage included | eco2-1, check-idle-power | eco4-1, check-idle-power |
| flops behind clock gates, SLVT share | 90% or more, 35% or less | 99.3%, 2.2% | 99.3%, 3.5% | 99.3%, 3.4% | eco2-1, own checks | eco4-1, own checks |
| scan | 16 chains | 16, all shift | 16, all shift | 16, all shift; the `mc_clk` chain 1,789 flops with the fix's flop, 139 spare flops on none | eco2-1, check-scan | eco4-1, check-scan |
| RC correlation, stage margins | 90% within 5%, covered | 953 of 1,000, covered | 969 of 1,000, covered | 957 of 1,000, covered | eco2-1, own checks | eco4-1, own checks |
| DRC and LVS | clean | clean | clean | clean | eco2-1, sign-off | eco4-1, sign-off |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | signoff-5, sign-off | eco4-1, sign-off |
| timing models against the part's own timing | within 2 ps | 0.64 ps worst | 0.85 ps worst | 0.98 ps worst (SS) | signoff-5, `make eco2-handoff` | eco4-1, `make compact-eco4-handoff` |
| spare groups: every row point within 25 um of a group with a free cell of each kind | met | none | none | 70 groups, 10 cells of 2 used; farthest point 24.87 um | | eco4-1, spare check |
| metal-only fix: cells added, removed, moved, resized; nets rerouted; layers | 0; at most the planned 23; M2 to M5 | none | none | 0; 23; M2 to M5 and V1 to V4 by the GDS | | eco4-1, sign-off frozen and goals, `make compact-eco4-mask-layers` |

The synthesized netlist holds 61,349 cells in release 1.1 (run signoff-2), above the planned 48,000 instances at `RUN_WIDTH` 4, the lowest accepted width.
The macros' powers are estimates and their timing views typical-only, so power, drop and the macro paths are estimates.

## Releases

A part is signed off when one `make signoff` gives `SIGNOFF PASS` at its level and every project check passes on its final layout.
The commit is the one that the run built from a fresh clone with an empty build folder.

| release | part | sign-off level | status | commit | run |
|---|---|---|---|---|---|
| 1.0 | DDR5-6400, 909 / 1,250 ps | `sge` | not signed off, passes the sign-off command but fails the four-state reset check | `a72c6a5` | signoff-1, xprop-2 |
| 1.1 | read errors delivered as zero, ECO on 1.0 | `sge-eco1` | not signed off, passes the sign-off command but fails the four-state reset check | `9cd6e7c` | signoff-2 |
| 1.2 | DDR5-8000 grade, 800 / 1,000 ps | `sge_ddr5_8000` | not signed off, as 1.1 | `755fcde` | signoff-3 |
| 1.3 | reset release ECO on 1.1, DDR5-6400 | `sge-eco2` | signed off | `cc33ee5` | signoff-5 |
| 1.3 | reset release ECO on 1.2, DDR5-8000 | `sge_ddr5_8000-eco2` | signed off | `cc33ee5` | signoff-5 |
| 1.4 | compact derivative of the 1.3 DDR5-6400 part | `sge_compact` | signed off | `e1674ce` | signoff-6 |
| 1.5 | compact with spares | `sge_compact-eco3` | signed off | `fa8195c` | signoff-8 |
| 1.6 | first-beat error delivers the line as zero, metal-only fix on 1.5 | `sge_compact-eco4` | signed off | `b91aff7` | signoff-9 |

Run signoff-9, one `make signoff` from a clean checkout of `b91aff7` under the release bars with its default threads, gave `SIGNOFF PASS` at all eight levels, built the seven older final DEFs byte for byte as run signoff-8 and release 1.6's as run eco4-1, and passed every project check on the layouts of both 1.3 parts, the compact, its spares and its fix, with the views of the fix built. It ended with status 1 only for the listed four-state misses of releases 1.0 to 1.2. It took 3 h 36 min (25 min of layout, 191 of sign-off), at most 41.3 GB in use.

## Open items

- The final netlists of releases 1.0, 1.1 and 1.2 fail the four-state reset check (`xprop-netlist-1.0`, `eco1-xprop-netlist` and `grade-xprop-netlist` in [signoff/pending](signoff/pending), runs xprop-1 and xprop-2), a fault of the reset release that release 1.3 mends. Release 1.0 gets no ECO of its own, and `sge-eco2` replaces it. `make signoff` therefore ends with status 1.
- Six mutants survive, listed in [signoff/pending](signoff/pending) with their causes: `mutant-0`, `-5`, `-12` and `-24` of the main draw and `mutant-92` and `-94` of the control draw (numbered 0, 6, 13, 25, 92 and 94 in release 1.6's draw, the same lines).
- The benches of releases 1.0 to 1.2 count the memory side ready one `mc_clk` edge early after some drains of a core reset (run drain-1). The 1.3 bench follows the interface's rule.
- The compact keeps 8.0 ps of boundary hold at FF on its AXI inputs against release 1.3's 11.7 ps (runs compact-4 and eco3-1).
- Release 1.5's goal on reroutes bounds the nets rerouted beyond its 280 new tie nets at 0, since the sign-off command counts each new net as rerouted (run eco3-1). Release 1.6's goal counts its 10 new nets in the 23 (run eco4-1).
- Release 1.6 leaves M1 open in its frozen layers, because the sign-off command counts each new V1 via under M1; no M1 shape changes in the GDS (run eco4-1), and the finish stage stops on any M1 wire.
- Two mutants made by hand on release 1.6's new lines survive and are equivalent at the ports: the `!second` term of `first_error`'s next state, which the register by register equivalence needs, and its reset. The sign-off draw put no mutant on those lines.
- CI takes 23 minutes against its aim of 20, with coverage and mutants of the patched benches running beside the builds and every core busy in the sign-off steps that follow (1403 s from a fresh clone of `22bb74a`).
- Unchecked: one SPEF serves SS, TT and FF because the kit's extraction rules have one corner, DRC judges 89 of 442 windows a draw without saying which, and the macros are black boxes with no layout.
- The project's post-route checks time the router's own extraction, which on the 1.1 layout reads `core_clk` setup 6.9 ps worse than sign-off (run grade-1), so their slacks are pessimistic.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools, their versions and the step that each runs are given in [tools/README.rst](tools/README.rst). Everything that names them lives in `tools/`.
- Open tools: OpenROAD (pictures), KLayout with its Python module (GDS), Verilator, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci NUM_CORES=8

It runs the lane credit proof, builds release 1.0, the DDR5-8000 grade and the compact through placement with scan stitching and the 1.3 netlist through synthesis, and checks them: equivalence with the RTL, the floorplan and scan checks, the four-state reset, SLVT and gating checks, and the cases of the compact's floorplan and pin checks.
The placement fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
From its start, beside the builds, the sign-off command runs the patched benches of release 1.3, at both parts' clocks, and of release 1.6 with coverage and mutants under the command's bars (`--only lock,design,bench,coverage,mutants`, 3 threads each, `CI_BENCH_THREADS`).
The compact's releases 1.4 and 1.5 have release 1.3's design description and clocks, so that bench is theirs too.
CI leaves out the benches of releases 1.0 to 1.2, whose RTL and patches are frozen, and their coverage and mutants; `make signoff` runs them.
After the builds, the sign-off command runs `signoff run --early` on the placed layouts and the synthesized 1.3 netlist, all steps at once (`CI_JOBS`).
Before them it builds the compact to its final database with release 1.5's spares and release 1.6's fix, and synthesizes release 1.6's RTL. Beside the early checks, one step per release runs the spare check with its failing cases, the equivalence of the fixed netlist with the patched RTL and the early check of the patched layout.
It ends with a line `N passed, N failed in N s`. From a fresh clone of `22bb74a` on the otherwise idle machine (15 cores), `.ci/run` gave 33 passed, 0 failed in 1403 s (23 min 28 s with its package step), so CI misses its 20-minute aim. The three benches took 756 to 830 s beside the builds, which took 887 s, and the sign-off steps after them 515 s at a load of 25 to 31.

`make signoff` builds every level from a clean checkout to GDS, runs the sign-off command on the eight configurations (`signoff/sge.toml`, `signoff/sge_eco1.toml`, `signoff/sge_ddr5_8000.toml`, `signoff/sge_eco2.toml`, `signoff/sge_ddr5_8000_eco2.toml`, `signoff/sge_compact.toml`, `signoff/sge_compact_eco3.toml`, `signoff/sge_compact_eco4.toml`) and then the four-state check on release 1.0's netlist and the project's checks on the final layouts, two steps at a time (`SIGNOFF_JOBS`), each sign-off run with 6 threads (`SIGNOFF_THREADS`) and each step with its log in `build/checks/`.
A configuration passes only on a `SIGNOFF PASS` line, and anything else ends the make with status 1.
`SIGNOFF_ARGS=--release` applies the release bars and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. With 8 threads a run, two runs side by side reached the machine's 47 GB and one was killed (run signoff-7); with the default of 6, the eight levels took 25 minutes of layout and 191 minutes of sign-off from an empty build folder, at most 41.3 GB in use (run signoff-9).

`make synth`, `make place`, `make equivalence`, `make early`, `make bench` and `make pictures` run single steps of release 1.0, and `make handoff` writes the hand-off views of release 1.1 (Liberty, LEF, netlist, SPEF, SDC and GDS) into `build/handoff/`.
`make help` lists the targets of each release, and the release notes describe them.
Results go to `build/`, where each stage reruns only when the content of its inputs changes. The thread count is part of that content, so layout targets are called with the build's `NUM_CORES` (8 by default).

## Repository

| folder | content |
|---|---|
| `rtl/` | synthesizable RTL of release 1.0, one module per file |
| `eco/` | the changes of the RTL and testbench of releases 1.1 (`rtl.patch`, `bench.patch`), 1.3 (`eco2_*`) and 1.6 (`eco4_*`), as patches applied to a copy, with the bench runs of 1.3 and 1.6 |
| `models/`, `tb/` | simulation models of the four kit macros, testbench and reference model (`+period_ns` and `+mc_period_ns` set the clock periods) |
| `tests/`, `checks/` | benches, proofs and inputs of the project's own checks, and the checks |
| `constraints/` | SDC by mode (`func`, `shift`), and `ddr5_8000/` for the DDR5-8000 grade |
| `flow/` | technology set-up, layout and ECO stages, and the settings of the grade and the compact |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations of every level, locked limits and the pending list |
| `doc/`, `runs/` | specification, interface, unit descriptions, review table, release notes; run table and records |
