# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a
memory-expansion controller. It takes blocks of up to 256 32-bit indices on a
128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches
once over AXI4, in bank, row and column order, and returns the 8-byte elements
in index order on a 256-bit AXI4-Stream. It is one flat hard block, `sge`, in
ASAP7 with 14 SRAM macros, closed at 1.1 GHz at the SS corner. From release
1.2 it comes as two parts in one footprint: one for DDR5-6400 memory, and the
DDR5-8000 grade at 1.25 GHz (`core_clk` 800 ps, `mc_clk` 1,000 ps). Release
1.3 gives each part a corrected reset release, by one ECO on both layouts.
Release 1.4 adds the compact derivative, `sge_compact`: release 1.3's
DDR5-6400 part laid out afresh in a die of 35,113 um2, 83% of the others'.

![Final layout of release 1.0 (run signoff-1), which release 1.1 keeps but
for two cells: run buffers green, position and offset maps yellow, return FIFO
orange, permutation buffer pink, standard-cell rows navy](runs/route-6.png)

The specification is [doc/specification.rst](doc/specification.rst), the
behaviour at the ports [doc/interface.rst](doc/interface.rst), the release 1.1
ECO [doc/eco1.rst](doc/eco1.rst), the release 1.3 ECO
[doc/eco2.rst](doc/eco2.rst), the flow's set-up for the next blocks
[doc/flow.rst](doc/flow.rst), and the notes for the controller's top level
[doc/integration.rst](doc/integration.rst).

## Status: release 1.4, the compact derivative

The compact derivative is a second footprint of release 1.3's DDR5-6400 part
for controllers that need the four engines in less area
([doc/specification.rst](doc/specification.rst), Release 1.4). Its function,
synthesized netlist, clocks (909 and 1,250 ps), modes, ports, port budgets,
pin sides and pin order are those of `sge-eco2`; it is laid out afresh from
that netlist in a die of 228.96 x 153.36 um (35,113 um2, at most 35,200 um2
by the specification) in `build/compact`, and signed off as the level
`sge_compact`. The run buffer cluster and its 45 um merge channel are kept,
the shrink comes from the periphery, and the return FIFO's four macros stand
in a column along the east edge by the R pins, so that the south band holds
no more than 60% of its rows at placement
([doc/floorplan.rst](doc/floorplan.rst), Compact derivative). The pins keep
their edges, shares of the edge and order, with places scaled to the
outline ([doc/integration.rst](doc/integration.rst), Release 1.4).

![Final layout of the compact derivative (run compact-4): run buffers green,
position and offset maps yellow, return FIFO orange in its column along the
east edge, permutation buffer pink, standard-cell rows navy](runs/compact-4.png)

Release 1.4 is **signed off**. One `make signoff SIGNOFF_ARGS=--release`
from a fresh clone of commit `e1674ce` with an empty build folder (run
signoff-6, [runs/signoff-6.rst](runs/signoff-6.rst), 117 minutes on a
15-core machine, each step with 8 threads and two steps at a time) built all six layouts and gave, under the
release bars with the lock and the recorded figures compared, `SIGNOFF
PASS` at `sge` (29 passed), `sge-eco1`, `sge_ddr5_8000`, `sge-eco2`,
`sge_ddr5_8000-eco2` and `sge_compact` (30 passed each). Every project check
passed on the compact's final layout, and on both 1.3 parts. The make ended
with status 1 only because the four-state check still fails on the final
netlists of releases 1.1 and 1.2, as listed below. The five final DEFs of
releases 1.0 to 1.3 are byte for byte those of run signoff-5, and the
compact's is that of run compact-4. The compact's hand-off views were built
in that build: its timing models are within 0.98 ps of its own timing, and
its abstract has release 1.3's pins on the same edges in the same order.
Commits after `e1674ce` change documents and run records only.

The figures below come from run compact-4, on the layout that `make compact`
builds from commit `3d47d87` (final DEF SHA-256 `96ede82f...`), and were
read again, equal, in run signoff-6 at commit `e1674ce`, whose clean build
gave the same final DEF; release 1.3's come from runs eco2-1 and signoff-5.

| target | goal | compact, `sge_compact` | release 1.3, `sge-eco2` | run |
|---|---|---|---|---|
| die area | at most 35,200 um2 | 35,113 um2, 228.96 x 153.36 um | 42,537 um2 | compact-4, sign-off goal |
| starting utilization | about 63%, from density | 63.1% | 52.0% | compact-4, floorplan check |
| every region at placement | at most 65% | channel 57.1%, west 60.0%, east 57.4%, band 59.2% | channel 53.3%, others 37 to 44% | compact-4, floorplan check |
| `core_clk` setup at SS, extracted | 909 ps | +84.4 ps | +64.3 ps | compact-4, sign-off |
| hold at SS, TT and FF, both modes | met | +5.5 ps (FF) | +4.6 ps (FF) | compact-4, sign-off |
| throughput | 448 cycles a block | 437.8 | 437.8 | compact-4, sign-off bench |
| bench, gate level | all pass | 16 of 16 items, gate level 24 of 24 | the same | compact-4, sign-off |
| four-state reset, final netlist, every `mc_clk` phase | no run fails | 0 of 66 | 0 of 66 | compact-4, check-xprop |
| workload from an unknown start, gate level | every block checked | 16 of 16 | 16 of 16 | compact-4, check-reset-block |
| skew within each domain | at most 80 ps | 54.3 / 16.3 ps (SS) | 56.9 / 19.4 ps | compact-4, check-skew |
| static IR drop | at most 3% | 1.18% VDD, 0.95% VSS | 1.10%, 0.95% | compact-4, sign-off |
| power at TT, workload | estimate | 86.6 mW | 86.7 mW | compact-4, sign-off |
| idle standard-cell power | at most 15% | 4.1% | 4.5% | compact-4, check-idle-power |
| flops behind clock gates, SLVT share | 90% or more, 35% or less | 99.3%, 3.4% | 99.3%, 2.2% | compact-4, own checks |
| scan | 16 chains | 16, all shift | 16 | compact-4, check-scan |
| RC correlation, stage margins | 90% within 5%, covered | 954 of 1,000, covered | 953, covered | compact-4, own checks |
| DRC and LVS | clean | clean | clean | compact-4, sign-off |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26, 18 | compact-4, sign-off |
| ports and pin order against release 1.3 | unchanged | 0 changes | | compact-4, sign-off frozen |
| timing models against the part's own timing | within 2 ps | 0.98 ps worst (SS) | 0.64 ps worst | compact-4, `make compact-handoff` |
| boundary hold at FF, AXI inputs | for the top | 8.1 ps | 11.7 ps | compact-4, integration figures |

What stays open in release 1.4:

- The AXI inputs' boundary hold at FF is 8.1 ps against release 1.3's
  11.7 ps, so a top that reads 4 to 6 ps less hold at those inputs than
  the block alone keeps about 2 ps there.
- Release 1.3's open items below hold for the compact: one SPEF for all
  corners, the four mutant survivors, DRC windows per draw, macros as black
  boxes, and the router's extraction behind the project's post-route checks.

## Release 1.3, the reset release

Release 1.3 mends a fault of the reset release in both parts. Up to release
1.2, each side of the clock crossing left its hold on a zero test of the
other side's pointers through synchronizers that have no reset, which in the
first cycles after a release can still hold a stale or random pointer. From
release 1.3 each side leaves its hold on the other side's pointers-cleared
status instead ([doc/specification.rst](doc/specification.rst), Release 1.3).
`m_axi_rready` rises one or two `mc_clk` cycles later after a reset; nothing
else changes at the ports, and the minimum reset length stays 16 cycles of
each clock. The change is one functional ECO ([doc/eco2.rst](doc/eco2.rst)),
made by the same script on release 1.1's final layout (level `sge-eco2`,
DDR5-6400) and on the grade's (level `sge_ddr5_8000-eco2`, DDR5-8000): three
flops and 11 other cells added to each, 16 and 19 cells removed, no start
cell moved.

Release 1.3 is **signed off**, both parts. One `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of commit `cc33ee5` with an empty
build folder (run signoff-5, [runs/signoff-5.rst](runs/signoff-5.rst), 172
minutes on 8 cores) built all five layouts and gave, under the release bars
with the lock and the recorded figures compared, `SIGNOFF PASS` at `sge`
(29 passed), `sge-eco1`, `sge_ddr5_8000`, `sge-eco2` and
`sge_ddr5_8000-eco2` (30 passed each). Every project check passed on both
1.3 final layouts, the four-state reset check (0 of 66 and 0 of 56 runs
failing) and its gate-level counterexample among them. The make ended with
status 1 only because the four-state check still fails on the final netlists
of releases 1.1 and 1.2, as listed below. The hand-off views of both 1.3
parts were built from that build, and each abstract equals its start's but
for the first line. Commits after `cc33ee5` change documents and run records
only.

The bench of `cc33ee5` also holds the ready edge after a core reset's drain
to the corrected rule of the interface, in which each early RLAST's zero
beat can delay the memory side's ready by one `mc_clk` edge (run drain-1,
[runs/drain-1.rst](runs/drain-1.rst)). The design was right there and the
earlier text wrong. The first mutant draw of both 1.3 levels had left one
mutant alive (25 of 30 against 26), which the bench catches since run
eco2-2 by releasing the resets at a slow `mc_clk`, where the specification's
lower bound on the ready edge binds.

Releases 1.1 and 1.2 fail the rebuilt four-state reset check
([runs/xprop-1.rst](runs/xprop-1.rst)), so neither is signed off, though
each passes the sign-off command at its level. Their misses stand in
`signoff/pending` (`eco1-xprop-netlist`, `grade-xprop-netlist`).

![The DDR5-6400 part of release 1.3 (run eco2-1): its 14 new cells in green
and their nets in yellow, in the corner of the memory side](runs/eco2-1.png)

The figures below come from runs eco2-1 and eco2-2, on the layouts that
`make eco2` and `make grade-eco2` build from commit `7868533`, and were read
again, equal, in run signoff-5 at commit `cc33ee5`, whose clean build gave
the same five final DEFs byte for byte.

| target | goal | DDR5-6400, `sge-eco2` | release 1.1 | DDR5-8000, `sge_ddr5_8000-eco2` | grade | run |
|---|---|---|---|---|---|---|
| four-state reset, final netlist, every `mc_clk` phase | no run fails | 0 of 66 runs fail | 21 of 66 fail | 0 of 56 fail | 38 of 56 fail | xprop-1 and signoff-5, check-xprop |
| workload from an unknown start, gate level | every block checked | 16 of 16 | 0 of 16 | 16 of 16 | 0 of 16 | xprop-1, check-reset-block |
| bench, 12 runs with the new reset runs | all pass | 16 of 16 items, gate level 24 of 24 | | 16 of 16 items, gate level 24 of 24 | | signoff-5, sign-off |
| `core_clk` setup at SS, extracted | 909 / 800 ps | +64.3 ps | +64.3 ps | +63.0 ps | +61.9 ps | eco2-1, sign-off |
| hold at SS, TT and FF, both modes | met | +4.6 ps (FF) | +4.6 ps | +6.4 ps (FF) | +6.4 ps | eco2-1, sign-off |
| new crossing (status into the memory side) | 800 / 704 ps bound | +581.2 ps | | +453.7 ps | | eco2-1, `eco1_paths.tcl` |
| throughput | 448 cycles a block | 437.8 | 437.8 | 403.5 | 403.9 | eco2-1, sign-off bench |
| skew within each domain | at most 80 ps | 56.9 / 19.4 ps (SS) | 56.9 / 20.6 | 59.6 / 13.1 ps (SS) | 59.6 / 23.2 | eco2-1, check-skew |
| static IR drop | at most 3% | 1.10% | 1.10% | 1.33% | 1.33% | eco2-1, sign-off |
| idle standard-cell power | at most 15% | 4.5% | 4.5% | 4.0% | 3.9% | eco2-1, check-idle-power |
| flops behind clock gates, SLVT share | 90% or more, 35% or less | 99.3%, 2.2% | 99.3%, 2.2% | 99.3%, 3.5% | 99.3%, 3.5% | eco2-1, own checks |
| scan | 16 chains | 16, all shift | 16 | 16, all shift | 16 | eco2-1, check-scan |
| RC correlation, stage margins | 90% within 5%, covered | 953 of 1,000, covered | 950 | 969 of 1,000, covered | 971 | eco2-1, own checks |
| DRC and LVS | clean | clean | clean | clean | clean | eco2-1, sign-off |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26, 18 | 26 of 30, 18 of 20 | 26, 18 | signoff-5, sign-off |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | 0 other changes | | 0 other changes | | eco2-1, sign-off |
| ECO: cells added, removed, moved; nets rerouted | at most 60, 60, 0; 300 | 14, 16, 0; 75 | | 14, 19, 0; 79 | | eco2-1, sign-off |
| timing models against the part's own timing | within 2 ps | 0.64 ps worst | | 0.85 ps worst | | signoff-5, `make eco2-handoff` |
| abstract against its start's | equal | equal but for the first line | | equal but for the first line | | signoff-5, `make eco2-compare-lef` |

What stays open in release 1.3:

- Four mutants survive at both 1.3 levels, release 1.1's (listed as
  `mutant-0`, `-5`, `-12` and `-24`); the draws put four mutants into the
  changed reset logic, and all were caught.
- The benches of releases 1.0 to 1.2 count the memory side ready at the
  second `mc_clk` edge after a core reset's drain, one edge early for each
  early RLAST whose zero beat leaves a backlog in the return path. The
  design is right and the interface now gives the rule; the 1.3 bench
  follows it and checks four such drains (run drain-1,
  [runs/drain-1.rst](runs/drain-1.rst)). The older benches stay as signed
  off: all their Verilator runs pass, but release 1.1's random run at seed 3
  meets such a drain in the four-state simulator and fails.
- The open items of releases 1.1 and 1.2 below hold for both 1.3 parts.

## Release 1.2, the DDR5-8000 grade

Release 1.2 adds a second part of the block for controllers on DDR5-8000
memory, the DDR5-8000 grade, judged by sign-off as the level `sge_ddr5_8000`. It is
release 1.1's function, RTL, synthesized netlist and testbench at `core_clk`
800 ps and `mc_clk` 1,000 ps, in release 1.1's footprint: sign-off holds its
ports, pins, pin order and outline to the 1.1 final layout, and its abstract
equals release 1.1's but for its first line. Release 1.1 stays the DDR5-6400
part at 909 ps and 1,250 ps. The grade is laid out afresh from the 1.1
netlist by the release scripts in `build/ddr5_8000`, with its own
constraints (`constraints/ddr5_8000/`), stage margins and locked limits
([doc/specification.rst](doc/specification.rst), Release 1.2).

Release 1.2 is **not signed off**. The grade passes the sign-off command at
all three levels, but the project's four-state reset check fails on its final
netlist, and the project calls a part signed off only when one `make signoff`
gives SIGNOFF PASS and every project check passes. Release 1.1's final
netlist fails the same check when `mc_clk` starts 0.1 to 0.2 ns earlier or
later than the check's default phase (run grade-3), so release 1.1 is not
signed off either. Both misses stand in `signoff/pending` with their figures.
The fault lies in the design's reset release, and release 1.3 mends it.

Run signoff-3: One `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a fresh clone of commit `755fcde` with an empty
build folder (run signoff-3, [runs/signoff-3.rst](runs/signoff-3.rst)) built
release 1.0 (final DEF byte for byte that of signoff-1), the 1.1 ECO on it
(that of signoff-2) and the grade, and ended `SIGNOFF PASS sge: 27 passed`,
`SIGNOFF PASS sge-eco1: 28 passed` and `SIGNOFF PASS sge_ddr5_8000: 28
passed`, the rest not applicable. The lock checks were not applicable there,
because that clone sat away from the locked limits. `signoff run
signoff/sge_ddr5_8000.toml --release` on the same build, from a clone of
`b0a555b` (the recorded figures committed) beside the locked limits, ended
`SIGNOFF PASS sge_ddr5_8000: 30 passed`, its lock check comparing the locked
limits and its record check within 2% of `runs/signoff.csv`, and the same
run on the release configurations ended `SIGNOFF PASS sge-eco1: 30 passed`
and `SIGNOFF PASS sge: 29 passed`. The
project's checks passed on release 1.1's layout and on the grade's, but for
the four-state reset check on the grade's final netlist, a listed miss
(below), so `make signoff` ends with status 1. `make grade-handoff` built the
grade's views, each timing model within 0.85 ps of the grade's own timing.
The figures below are those of signoff-3 and of run grade-3, whose layout is
byte for byte the same. The commits after `755fcde` change documents, run
records and the recorded figures, add a port section to `make grade-timing`,
and make the grade's design description name its own functional SDC.

![Final layout of the DDR5-8000 grade (run grade-3), each SLVT cell marked
in yellow over the macros](runs/grade-3.png)

| target | goal | DDR5-8000 grade | run | release 1.1 (signoff-2) |
|---|---|---|---|---|
| `core_clk` at SS, extracted | 800 ps (1.1: 909 ps) | +61.9 ps setup slack | signoff-3, sign-off | +64.3 ps |
| `mc_clk` at SS, extracted | 1,000 ps (1.1: 1,250 ps) | +104.3 ps setup slack | signoff-3, check-margins | +354.4 ps |
| hold at SS, TT and FF, `func` and `shift` | met | +6.4 ps worst (FF, both modes) | signoff-3, sign-off | +4.6 ps |
| port budgets | 365 / 410 ps streams, 625 ps AXI | met, worst +66.1 ps (`m_axis_tready`) | grade-3, `make grade-timing` | met |
| crossings and reset inputs | 704 ps (1.1: 800 ps) | +236.5 and +597.5 ps | grade-3, `make grade-timing` | met |
| throughput, 160-line blocks, 40 cycles of read latency | 448 cycles a block | 403.9 (323.1 ns), bound by the merge passes | signoff-3, sign-off bench | 437.8, bound by the reads |
| skew within each domain, every sink, SS/TT/FF | at most 80 ps | 59.6 ps `core_clk` (SS), 23.2 ps `mc_clk` (FF) | signoff-3, check-skew | 56.9 / 20.6 ps |
| static IR drop, macro powers scaled by clock rate | at most 3% per rail | 1.33% VDD, 1.14% VSS | signoff-3, sign-off | 1.10% / 0.95% |
| idle standard-cell power, own workload | at most 15% of full load | 3.9% | signoff-3, check-idle-power | 4.5% |
| flops behind clock gates | at least 90% | 99.3% | signoff-3, check-gating | 99.3% |
| SLVT share of cells | at most 35% | 3.5%, whose 1,007 added cells leak 81.7 uW more at SS | signoff-3, check-slvt; grade-3, `make grade-leakage` | 2.2% |
| scan | 16 chains | 16 chains, all shift | signoff-3, check-scan | the same |
| pre-route against extracted delay, 1,000 worst paths | 90% within 5% | 971 of 1,000 | signoff-3, check-correlation | 950 |
| stage margins at 800 ps | every stage covered | covered; placement loses 46.9 ps against 65 | signoff-3, check-margins | covered |
| four-state reset, final netlist at 800/1,000 ps | no control output unknown | 3 unknown (listed; a fault of the reset release, see run xprop-1) | signoff-3, check-xprop | RTL: 0 |
| DRC and LVS | clean | clean (DRC on 89 of 442 windows a draw, three draws) | signoff-3, sign-off | clean |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | signoff-3, sign-off | 26 of 30, 18 of 20 |
| frozen ports, pins, pin order, outline against 1.1 | unchanged | 0 changes | signoff-3, sign-off | |
| cells | at most 96,000 | 61,258 logic cells (75,872 placed, fill and taps apart) | signoff-3, sign-off | 61,349 |
| outline | release 1.1's, 52% at the start | 42,537 um2, 52.0% at the start | signoff-3, sign-off; CI floorplan check | the same |
| timing models against the grade's own timing | within 2 ps | 0.85 ps worst (SS) | grade-3, `make grade-handoff` | 0.64 ps |

Run grade-1 ([runs/grade-1.rst](runs/grade-1.rst)) first read release 1.1's
RTL and layout at the grade's clocks: every bench run passed, the workload
took 403.9 cycles a block, set by the merge passes, and release 1.1's layout
missed setup at SS by 45.1 ps on 36 ends. The grade's first layout (run
grade-2, [runs/grade-2.rst](runs/grade-2.rst)) failed only sign-off's frozen
pins, because the pin placer follows the netlist, and the 1.1 netlist is not
the one whose pins release 1.0 placed. From grade-3 on the floorplan takes every
signal pin from release 1.0's placed layout, whose pins release 1.1 kept.
No failing path was left at the grade's first placement, in any of the
classes that run grade-1 found on release 1.1's layout at 800 ps: the
placement repair swapped threshold voltages and sized cells against the
800 ps clock, and no useful skew, RTL change or ECO fix was needed, so no
sink's clock was moved by hand ([runs/grade-3.rst](runs/grade-3.rst)).

What stays open for the grade:

- The project's four-state reset check fails on the grade's final netlist at
  800 ps and 1,000 ps (three control outputs unknown from 37.4 ns), and on
  release 1.1's netlist at those clocks and at 909 and 1,250 ps with `mc_clk`
  started 0.1 to 0.2 ns earlier or later. Each side leaves its crossing hold
  on a zero test of a pointer synchronizer that has no reset and cannot yet
  have sampled the other side's cleared pointers. That is a fault of the
  design's reset release, not of four-state simulation: in silicon the
  synchronizer holds a stale or random pointer at that moment. The RTL passes
  because an `if` on an unknown takes the else branch there. Both misses are
  listed (`grade-xprop-netlist` and `eco1-xprop-netlist` in
  `signoff/pending`).
- The grade's timing rests on the macros' typical-only views, and its power
  and drop on their estimated powers, as release 1.1's do. Every item that
  release 1.1 leaves open below holds for the grade too.

## Release 1.1

Release 1.1 delivers every element taken from a returned beat whose
`m_axi_rresp` is not OKAY as zero, where release 1.0 passed the beat's data
on ([doc/interface.rst](doc/interface.rst), Read errors). Ports, pins,
clocks, port budgets and throughput are unchanged. The change is a
functional ECO on the signed-off 1.0 layout: the RTL and testbench changes
are patches in `eco/`, and the ECO script found that five pins reading
`fill_pending` mend all 256 changed register inputs, so it added two cells
(an AND4 and an inverter), moved five pins, removed nothing and rerouted
seven nets ([runs/eco1-3.rst](runs/eco1-3.rst)).

Release 1.1 passed the sign-off command in run signoff-2, but it is **not
signed off**: its final netlist fails the project's four-state reset check at
other `mc_clk` phases (above). One `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a fresh clone of commit `9cd6e7c` with an empty
build folder (run signoff-2, [runs/signoff-2.rst](runs/signoff-2.rst))
rebuilt the 1.0 layout, byte for byte that of signoff-1, built the ECO on it,
and ended `SIGNOFF PASS sge: 28 passed` and `SIGNOFF PASS sge-eco1: 29
passed`, the rest not applicable. Every project check on the ECO's final
layout then passed, except the clock-path slew check, which is not applicable
because no mode sets a clock-path slew limit. `make handoff` built the 1.1
views from that build, with the timing models within 0.64 ps of the block's
own timing. `signoff run signoff/sge_eco1.toml --release` on the same build
ended `SIGNOFF PASS sge-eco1: 30 passed`, its record check within 2% of
`runs/signoff.csv`. The figures below are those of signoff-2. Run signoff-3 signed release 1.1
off again on the same layout, with the same recorded figures.

Release 1.0 is commit `a72c6a5`, signed off by run signoff-1 (`SIGNOFF PASS
sge: 28 passed`, and 29 with `--release`). Its RTL, testbench, constraints and
layout scripts are unchanged on main: `make` rebuilds its final DEF byte for
byte (same SHA-256 as signoff-1's), `make signoff-1.0` signs it off alone and
`make handoff-1.0` writes its views. The 1.1 views differ from them only in
two cells: the abstract is equal but for its first line, and the Liberty
models by at most 0.01 ps.

| target | goal | release 1.1 | run |
|---|---|---|---|
| core_clk at SS, extracted | 909 ps | +64.3 ps setup slack | signoff-2, sign-off |
| mc_clk at SS, extracted | 1,250 ps | +354.4 ps setup slack | signoff-2, check-margins |
| hold at SS and FF | met | +4.6 ps worst (FF) | signoff-2, sign-off |
| paths through the ECO's cells | met | +380.2 ps setup at SS, +81.3 ps hold at FF | eco1-3, `make eco-paths` |
| throughput, 160-line blocks, 40 cycles of read latency | 448 cycles a block | 437.8 | signoff-2, sign-off bench |
| read errors (interface, Read errors) | every element of an error beat zero | every element compared, bench and gate simulation pass | signoff-2, sign-off |
| skew within each domain, every sink, SS/TT/FF | at most 80 ps | 56.9 ps core_clk, 20.6 ps mc_clk | signoff-2, check-skew |
| static IR drop | at most 3% per rail | 1.10% VDD, 0.95% VSS (macro powers are estimates) | signoff-2, sign-off |
| idle standard-cell power | at most 15% of full load | 4.5% | signoff-2, check-idle-power |
| flops behind clock gates | at least 90% | 99.3% | signoff-2, check-gating |
| SLVT share of cells | at most 35% | 2.2% | signoff-2, check-slvt |
| scan | 16 chains | 16 chains of 1,439 to 1,786 flops, all shift | signoff-2, check-scan |
| pre-route against extracted delay, 1,000 worst paths | 90% within 5% | 950 of 1,000 | signoff-2, check-correlation |
| stage margins against WNS loss | every stage covered | covered; placement loses 41.9 ps against 65 | signoff-2, check-margins |
| DRC and LVS | clean | clean (DRC on 89 of 442 windows a draw, three draws) | signoff-2, sign-off |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | signoff-2, sign-off |
| ECO: frozen ports, pins, pin order, outline, clock tree, placement | unchanged | 0 changes each | signoff-2, sign-off |
| ECO: cells added, removed, moved; nets rerouted | at most 900, 900, 0; 3,000 | 2, 0, 0; 7 (0 resized) | signoff-2, sign-off |
| instances | about 48,000 | 61,349 cells at synthesis (61,327 in 1.0), 14 macros | signoff-2 |
| outline | 1.5 : 1 at 52% | die 252.072 x 168.750 um (42,537 um2), core 41,633 um2, 52.0% at the start | signoff-2 |

The cell count is above the planned 48,000 instances. `RUN_WIDTH` 4, the
lowest accepted width, keeps 448 cycles a block, and 8 gave 65,155 cells. The
specification's size section gives the cells of each unit. Nothing was added
or cut to reach a size. Power and the macro paths rest on the macros'
estimated powers and typical-only timing views, so they are estimates.

What stays open or unchecked in release 1.1, and in the grade:

- A SPEF for each RC corner is not delivered. The kit's extraction rules have
  one corner, so one SPEF serves SS, TT and FF, as in sign-off's own timing.
- Six mutants survive in every release and in the grade, whose RTL is release
  1.1's (listed in `signoff/pending`). The
  lane credit mutant is equivalent, as `make prove-lane-credit` shows by
  induction, with the unit's clock gates taken as plain clocks. That proof
  also shows that the lane credit logic (four 3-bit registers and their
  compares) never acts. It stays, because the 1.0 RTL is frozen. The bench
  sees clock gate enables only where a macro clock pin follows them, because
  the bench may not reach inside the design, so the enables of unit gates
  that clock only flops are unchecked.
- The DRC deck judges 89 of the die's 442 windows a draw. Three draws of
  each layout (the default, `--seed 2` and `--seed 3`) were clean, but the
  report does not say which windows they covered.
- The macros are black boxes with no layout, seen by DRC and LVS only as
  their LEF pins.
- The project's checks on the routed layout (skew, idle power, correlation,
  margins) time the router's own extraction. On the 1.1 layout it holds
  about 10% more capacitance than the extraction that sign-off makes, and reads `core_clk` setup at SS 6.9 ps
  worse (+57.4 against +64.3 ps), so those checks' slack figures are on the
  pessimistic side of sign-off's (run grade-1, calibration).
- The ECO's goals were set for a copy of the changed registers' whole cones.
  The first whole-cone rounds missed the goal on rerouted nets (3,019 against
  3,000, run eco1-2) before the ECO looked for the smallest edit.

The run table and records are under [runs/](runs/runs.rst).

## What the project needs

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst). Everything that names them lives in
  `tools/`.
- OpenROAD (pictures), KLayout with its Python module (GDS), Verilator, and
  the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It first builds and checks, step by step: the lane credit proof, synthesis,
the layout stages through placement with scan stitching (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), an equivalence proof of the placed netlist
against the RTL, the floorplan and scan check, and the project's checks
(four-state reset, scan shift through every chain, SLVT share and
gated-flop share); for the DDR5-8000 grade its layout through placement,
the equivalence proof of its placed netlist against the 1.1 RTL and its
floorplan and scan checks; for release 1.3 the equivalence proof of the
synthesized 1.3 netlist against its RTL and the four-state reset check of
that netlist at offsets where release 1.1's and the grade's netlists fail
(`make eco2-xprop`); and for the compact its floorplan and placement, the
equivalence proof of its placed netlist, its floorplan check with every
region held to 65%, the floorplan check's failing case (`make
compact-region-case`) and the pin comparison's cases (`make
compare-pins-cases`). Then the sign-off command runs two steps at a time
on what was built: `signoff run --early` on the placed DEFs of release 1.0,
the grade and the compact and on the synthesized 1.3 netlist at both
parts' levels, and the 1.3 bench at both parts' clocks. It ends with a line
`N passed, N failed in N s`. The benches of releases 1.0 to 1.2 and release
1.1's early check left CI for `make signoff` at release 1.4: their inputs
are the locked bench and patches and the RTL frozen at release 1.0, which no
commit changes. From a fresh clone of `ab062b8`, `.ci/run` held to 8 cores
(`taskset -c 0-7`) gave 28 passed, 0 failed in 764 s, 12 minutes 46
seconds with its package step, with no other run beside it (on all 15
cores at `2b710b3`: 816 s).

`make signoff` builds the 1.0 layout to GDS, the 1.1 ECO on it, the
DDR5-8000 grade, the 1.3 ECO on both parts and the compact, runs the whole
sign-off of the six configurations (`signoff/sge.toml`,
`signoff/sge_eco1.toml`, `signoff/sge_ddr5_8000.toml`,
`signoff/sge_eco2.toml`, `signoff/sge_ddr5_8000_eco2.toml`,
`signoff/sge_compact.toml`), and then the project's checks on the final
layouts of release 1.1, the grade, both 1.3 parts and the compact, two steps
at a time (`SIGNOFF_JOBS`), each with its log in `build/checks/`, and ends
with a summary of every step. Each configuration counts as passed only on a
`SIGNOFF PASS` line; an open, partial or missing verdict, or a failed
check, ends the make with status 1. `SIGNOFF_ARGS=--release` applies the
release bars and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an
empty build folder it took 117 minutes with the release bars (run
signoff-6). `make
signoff-1.0` signs off release 1.0 alone.

The compact's targets: `make compact-place` and `make compact` (the release
layout stages on the 1.3 netlist in `build/compact/`, with
`flow/settings_compact.tcl` and the compact's limits), `make
compact-equivalence`, `make compact-early`, `make compact-floorplan-check`,
`make compact-check-scan`, `make compact-checks` (every project check, the
gate-level counterexample and the Liberty check on its final layout), `make
compact-handoff` with `make compact-compare-pins` (its views, and its pins
against release 1.3's abstract), `make compact-units` (each unit's cell area
by region), `make compact-pictures` and `make compact-region-case`.

Release 1.3's targets: `make eco2` and `make grade-eco2` (the ECO on each
part, in `build/eco2/` and `build/ddr5_8000/eco2/`), `make eco2-bench`, `make
grade-eco2-bench`, `make eco2-equivalence`, `make eco2-xprop`, `make
eco2-checks` and `make grade-eco2-checks` (every project check and the
gate-level counterexample, `check-reset-block`, on each final layout), `make
eco2-handoff` and `make grade-eco2-handoff` with `make eco2-compare-lef` and
`make grade-eco2-compare-lef`, and `make eco2-pictures`.

The grade's targets: `make grade-place` and `make grade-layout` (the release
layout stages on the 1.1 netlist in `build/ddr5_8000/`, with the grade's
constraints, stage margins, settings and limits, and the pins of release 1.1),
`make grade-bench`, `make grade-equivalence`, `make grade-early`, `make
grade-floorplan-check`, `make grade-check-scan`, `make grade-checks` (the
project's checks on its final layout at its clocks), `make grade-handoff`
with `make grade-compare-lef` (its views, and its abstract against release
1.1's), `make grade-leakage`, `make grade-pictures`, and `make grade-timing`
with `make grade-picture` (failing paths by class on any layout, placed
layouts with `GRADE_SPEF=placement`).

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make bench`, `make bench-clocks` (every run of the bench at the periods
`CORE_PERIOD_NS` and `MC_PERIOD_NS`, outside sign-off, which always gives
the default), `make throughput`, `make pictures`, `make eco` (the ECO's
layout, in `build/eco1/`), `make eco-paths` and `make eco-picture`, `make
prove-lane-credit`, and `make handoff` (Liberty at SS, TT and FF, LEF,
netlist, SPEF, SDC and GDS of release 1.1 in `build/handoff/`, each model held
to the block's own timing by `make check-liberty`, and the figures of
[doc/integration.rst](doc/integration.rst) by `make integration-figures`);
`make handoff-1.0` writes the 1.0 views and `make compare-lef` compares the
two abstracts. Results go to `build/`, which each stage rebuilds only when the
content of its inputs changes. The thread count is part of that content, so
layout targets are called with the build's `NUM_CORES` (8 by default).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | synthesizable RTL of release 1.0, one module per file |
| `eco/` | the release 1.1 changes of the RTL and testbench, as patches |
| `models/` | simulation models of the four kit macros |
| `tb/` | testbench and reference model; `+period_ns` and `+mc_period_ns` set the clock periods |
| `tests/` | benches, proofs and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and `ddr5_8000/` for the DDR5-8000 grade |
| `flow/` | technology set-up, the layout stages, the ECO stages, the DDR5-8000 grade's settings, margins and readings, and the compact's settings |
| `checks/` | the project's own checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations of every level (releases 1.0 to 1.4), locked limits and the pending list |
| `doc/` | specification, interface, unit descriptions, review table |
| `runs/` | run table and run records |
