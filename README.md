# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a
memory-expansion controller. It takes blocks of up to 256 32-bit indices on a
128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches
once over AXI4, in bank, row and column order, and returns the 8-byte elements
in index order on a 256-bit AXI4-Stream. It is one flat hard block, `sge`, in
ASAP7 with 14 SRAM macros, closed at 1.1 GHz at the SS corner.

![Final layout of release 1.0 (run signoff-1), which release 1.1 keeps but
for two cells: run buffers green, position and offset maps yellow, return FIFO
orange, permutation buffer pink, standard-cell rows navy](runs/route-6.png)

The specification is [doc/specification.rst](doc/specification.rst), the
behaviour at the ports [doc/interface.rst](doc/interface.rst), the release 1.1
ECO [doc/eco1.rst](doc/eco1.rst), the flow's set-up for the next blocks
[doc/flow.rst](doc/flow.rst), and the notes for the controller's top level
[doc/integration.rst](doc/integration.rst).

## Status: release 1.1, signed off

Release 1.1 delivers every element taken from a returned beat whose
`m_axi_rresp` is not OKAY as zero, where release 1.0 passed the beat's data
on ([doc/interface.rst](doc/interface.rst), Read errors). Ports, pins,
clocks, port budgets and throughput are unchanged. The change is a
functional ECO on the signed-off 1.0 layout: the RTL and testbench changes
are patches in `eco/`, and the ECO script found that five pins reading
`fill_pending` mend all 256 changed register inputs, so it added two cells
(an AND4 and an inverter), moved five pins, removed nothing and rerouted
seven nets ([runs/eco1-3.rst](runs/eco1-3.rst)).

Release 1.1 is **signed off**. One `make signoff NUM_CORES=8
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
`runs/signoff.csv`. The figures below are those of signoff-2. The commits
after `9cd6e7c` up to `6a65648` change documents, run records and the
recorded sign-off figures only. The later ones lay the groundwork for the
DDR5-8000 grade (below): they add the bench's `+mc_period_ns` option and
its reset-edge rule, and new targets, and change no RTL, constraint, layout
script or sign-off configuration of either release. At the default periods
the bench's design and bench items and figures on both configurations equal
signoff-2's, CI's coverage and mutant checks gave the same figures, and
`signoff run --only gatesim` on both configurations passed 24 of 24 items
each, equal to signoff-2's. The rest of the whole sign-off was not run again with
the changed bench.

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

What stays open or unchecked:

- A SPEF for each RC corner is not delivered. The kit's extraction rules have
  one corner, so one SPEF serves SS, TT and FF, as in sign-off's own timing.
- Six mutants survive in both releases (listed in `signoff/pending`). The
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

## Groundwork for a DDR5-8000 grade

A faster grade is planned at `core_clk` 800 ps and `mc_clk` 1,000 ps, with
the release 1.1 function and targets. Release 1.1 itself is unchanged. Run
grade-1 ([runs/grade-1.rst](runs/grade-1.rst)) read the 1.1 RTL and layout
at that pair from commit `aaeb672`:

- The testbench takes `mc_clk`'s period from `+mc_period_ns` (1.25 ns by
  default), as it takes `core_clk`'s from `+period_ns`. All 12 runs of the
  1.1 bench pass on the 1.1 RTL at 800/1,000 ps and at 833/1,111 ps, after
  one bench fault (a reset edge in the same instant as a clock edge) was
  mended. No RTL fault was found. At the default periods the sign-off bench
  items and figures equal signoff-2's.
- The workload takes 403.9 core cycles a block at 800/1,000 ps (323.1 ns,
  against 448 cycles), set by the merge passes, and 424.5 at 833/1,111 ps,
  set by the read beats.
- The signed-off layout misses setup at SS by 45.1 ps on 36 `core_clk`
  endpoints (TNS -550.6 ps) at the grade's clocks. `mc_clk` (+139.9 ps),
  the crossings, the ports and hold pass. By the paths, a threshold-voltage
  swap of at most 236 cells or useful skew closes every failing path, and
  none needs an RTL change. The merge select loop passes with 321.8 ps.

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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the same lock, design and bench checks on the release 1.1
configuration with the patches of `eco/` applied, the lane credit proof,
synthesis, the layout stages through placement with scan stitching (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), an equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the floorplan and
scan check, and the project's checks (four-state reset, scan shift through
every chain, SLVT share and gated-flop share). It ends with a line `N passed,
N failed`; from a fresh clone of `2a3971a` it gave 12 passed, 0 failed in
about 9 minutes on 8 cores, with 26 of 30 and 18 of 20 mutants caught.

`make signoff` builds the 1.0 layout to GDS and the 1.1 ECO on it, runs the
whole sign-off of both configurations (`signoff/sge.toml`,
`signoff/sge_eco1.toml`), and then the project's checks on the ECO's final
layout, with a line for each check: passed, FAILED, or not applicable with
its reason. From an empty build folder it took 61 minutes on 8 cores (run
signoff-2). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make signoff-1.0` signs off release 1.0 alone.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make bench`, `make bench-clocks` (every run of the bench at the periods
`CORE_PERIOD_NS` and `MC_PERIOD_NS`, outside sign-off, which always gives
the default), `make throughput` and `make grade-timing` with `make
grade-picture` (the DDR5-8000 grade's readings), `make pictures`, `make eco`
(the ECO's layout, in
`build/eco1/`), `make eco-paths` and `make eco-picture`, `make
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
| `constraints/` | SDC by mode (`func`, `shift`), and `ddr5_8000/` for the faster grade |
| `flow/` | technology set-up, the layout stages and the ECO stages |
| `checks/` | the project's own checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit descriptions, review table |
| `runs/` | run table and run records |
