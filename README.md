# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a
memory-expansion controller. It takes blocks of up to 256 32-bit indices on a
128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches
once over AXI4, in bank, row and column order, and returns the 8-byte elements
in index order on a 256-bit AXI4-Stream. It is one flat hard block, `sge`, in
ASAP7 with 14 SRAM macros, closed at 1.1 GHz at the SS corner.

![Final layout of run signoff-1: run buffers green, position and offset maps
yellow, return FIFO orange, permutation buffer pink, standard-cell rows
navy](runs/route-6.png)

The specification is [doc/specification.rst](doc/specification.rst), the
behaviour at the ports [doc/interface.rst](doc/interface.rst), the flow's
set-up for the next blocks [doc/flow.rst](doc/flow.rst), and the notes for the
controller's top level [doc/integration.rst](doc/integration.rst).

## Status: release 1.0, signed off

The block is **signed off**. One `make signoff` from a fresh clone of commit
`a72c6a5` with an empty build folder (run signoff-1, recorded in
`runs/signoff.csv`) built synthesis to GDS, ran the whole sign-off in both
modes (`func`, `shift`) at SS, TT and FF and ended `SIGNOFF PASS sge: 28
passed`, the rest not applicable; every project check that followed passed.
`signoff/pending` holds only the project's own rows for the six mutants
that survive both draws (the bar is met: 26 of 30 and 18 of 20), each with
its place and the reason no stated behaviour can see it.

Release 1.0 is the main branch as it stands. Commits after `a72c6a5` change
documents, run records, pictures, the recorded sign-off figures and the
project's own pending rows only, so a `make signoff` and a `make handoff`
from a clean checkout of the release give the figures below.
`signoff run signoff/sge.toml --release` on the same layout ended `SIGNOFF
PASS sge: 29 passed`, its record check within 2% of `runs/signoff.csv`, and
`make handoff` built every view from that checkout, with the timing models
within 0.64 ps of the block's own timing at SS, TT and FF.

| target | goal | measured | run |
|---|---|---|---|
| core_clk at SS, extracted | 909 ps | +64.3 ps setup slack | signoff-1, sign-off |
| mc_clk at SS, extracted | 1,250 ps | +354.4 ps setup slack | signoff-1, check-margins |
| hold at SS and FF | met | +4.6 ps worst (FF) | signoff-1, sign-off |
| throughput, 160-line blocks, 40 cycles of read latency | 448 cycles a block | 437.8 | signoff-1, sign-off bench |
| skew within each domain, every sink, SS/TT/FF | at most 80 ps | 56.9 ps core_clk, 20.6 ps mc_clk | signoff-1, check-skew |
| static IR drop | at most 3% per rail | 1.10% VDD, 0.95% VSS (macro powers are estimates) | signoff-1, sign-off |
| idle standard-cell power | at most 15% of full load | 4.5% (0.95 against 20.97 mW at TT) | signoff-1, check-idle-power |
| flops behind clock gates | at least 90% | 99.3% | signoff-1, check-gating |
| SLVT share of cells | at most 35% | 2.2% | signoff-1, check-slvt |
| scan | 16 chains | 16 chains of 1,439 to 1,786 flops, all shift | signoff-1, check-scan |
| pre-route against extracted delay, 1,000 worst paths | 90% within 5% | 950 of 1,000 | signoff-1, check-correlation |
| stage margins against WNS loss | every stage covered | covered; placement loses 41.9 ps against 65 | signoff-1, check-margins |
| DRC and LVS | clean | clean (DRC on 89 of 442 windows; see the run record for two more draws) | signoff-1, sign-off |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | signoff-1, sign-off |
| instances | about 48,000 | 61,327 cells at synthesis, 14 macros | signoff-1 |
| outline | 1.5 : 1 at 52% | die 252.072 x 168.750 um (42,537 um2), core 41,633 um2, 52.0% at the start | signoff-1 |

The cell count is above the planned 48,000 instances. `RUN_WIDTH` 4, the
lowest accepted width, keeps 448 cycles a block, and 8 gave 65,155 cells. The
specification's size section gives the cells of each unit. Nothing was added
or cut to reach a size. Power and the macro paths rest on the macros'
estimated powers and typical-only timing views, so they are estimates.

What stays open or unchecked:

- A SPEF for each RC corner is not delivered. The kit's extraction rules have
  one corner, so one SPEF serves SS, TT and FF, as in sign-off's own timing.
- Six mutants survive (listed in `signoff/pending`). The bench sees clock
  gate enables only where a macro clock pin follows them, because the bench
  may not reach inside the design, so the enables of unit gates that clock
  only flops are unchecked.
- The DRC deck judges 89 of the die's 442 windows a draw. Three draws were
  clean, but the report does not say which windows they covered.
- The macros are black boxes with no layout, seen by DRC and LVS only as
  their LEF pins.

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

It runs the sign-off command's lock, design and bench checks, synthesis, the
layout stages through placement with scan stitching (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), an equivalence proof of the placed netlist against the
RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and
the project's checks (four-state reset, scan shift through every chain, SLVT
share and gated-flop share). It ends with a line `N passed, N failed`; from a
fresh clone of `a72c6a5` it gave 10 passed, 0 failed in 14 minutes on 4 cores.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make bench`, `make pictures`, `make handoff` (Liberty at SS, TT and FF, LEF,
netlist, SPEF, SDC and GDS in `build/handoff/`, each model held to the block's
own timing by `make check-liberty`, and the figures of
[doc/integration.rst](doc/integration.rst) by `make integration-figures`), and `make signoff`, which builds the layout to
GDS, runs the whole sign-off and then the project's checks on the final
layout (34 minutes and 12 GB on 8 cores from an empty build folder, run
signoff-1; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Results go to `build/`, which each stage
rebuilds only when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `models/` | simulation models of the four kit macros |
| `tb/` | testbench and reference model |
| `tests/` | benches and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | technology set-up and the layout stages |
| `checks/` | the project's own checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit descriptions, review table |
| `runs/` | run table and run records |
