# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a
memory-expansion controller. It takes blocks of up to 256 32-bit indices on a
128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches
once over AXI4, in bank, row and column order, and returns the 8-byte elements
in index order on a 256-bit AXI4-Stream. It is one flat hard block, `sge`, in
ASAP7 with 14 SRAM macros, for 1.1 GHz at the SS corner.

![Routed layout on M6 and M7, run route-4](runs/route-4.png)

The specification is [doc/specification.rst](doc/specification.rst), and the
behaviour at the ports is [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**. The whole sign-off run on the routed layout
that `make` builds from commit `26fc241` ends `SIGNOFF OPEN`: 27 checks pass in
both modes (`func`, `shift`) at SS, TT and FF, and the mutant bar is open (23 of
30 caught against 26; the survivors change no port behaviour that the
interface fixes). The project's own checks pass on the final layout but one:
the placement stage's setup margin (40 ps) falls 11 ps short of the loss that
`core_clk` shows from placement to the extracted layout. Both misses stand in
`signoff/pending` with their figures.

The RTL is frozen from commit `26fc241` on: an RTL change now needs a reason
from a report, a review or a failing test.

| target | goal | measured | run |
|---|---|---|---|
| core_clk at SS, extracted | 909 ps | +58.7 ps setup slack | route-4, sign-off |
| mc_clk at SS, extracted | 1,250 ps | +208.4 ps setup slack | route-4, flow's extraction |
| hold at SS and FF | met | +6.0 ps worst (FF) | route-4, sign-off |
| throughput, 160-line blocks, 40 cycles of read latency | 448 cycles a block | 437.8 | route-4, sign-off bench |
| skew within each domain, every sink, SS/TT/FF | at most 80 ps | 66.6 ps core_clk, 18.2 ps mc_clk | route-4, check-skew |
| static IR drop | at most 3% per rail | 1.10% VDD, 0.95% VSS | route-4, sign-off |
| idle standard-cell power | at most 15% of full load | 4.2% (0.87 against 20.97 mW at TT) | route-4, check-idle-power |
| flops behind clock gates | at least 90% | 99.3% | route-4, check-gating |
| SLVT share of cells | at most 35% | 1.4% | route-4, check-slvt |
| scan | 16 chains, one clock domain each | 16 chains of 1,439 to 1,786 flops, all shift | route-4, check-scan |
| pre-route against extracted delay, 1,000 worst paths | 90% within 5% | 932 of 1,000 | route-4, check-correlation |
| stage margins against WNS loss | every stage covered | placement short by 11.0 ps on core_clk | route-4, check-margins |
| DRC and LVS | clean | clean (DRC on 89 of 442 windows) | route-4, sign-off |
| instances | about 48,000 | 61,396 cells at synthesis, 14 macros | route-4 |
| outline | 1.5 : 1 at 52% | die 252.07 x 168.75 um (42,537 um2), core 249.91 x 166.59 um (41,633 um2), 52.0% at the start | route-4 |

The outline is fixed at RTL freeze: a die of 252.072 by 168.750 um, with the
synthesized cell area counted with scan flops (12,637 um2) plus the macros
(9,007 um2) filling 52.0% of the core.

The cell count is well above the planned 48,000 instances. `RUN_WIDTH` 4 is
the width nearest that figure that keeps 448 cycles a block: 8 gave 65,155
cells. The scatter's line registers and queues and the sorter's queues and
macro-pin registers take most of the cells. Nothing was added or cut to reach
a size. Power figures rest on the macros' estimated powers and on typical-only
timing views of the macros, so they and the macro paths are estimates.

The run table and records are under [runs/](runs/runs.rst), and the
recorded sign-off figures in `runs/signoff.csv`.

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
share and gated-flop share). It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make bench`, `make pictures`, `make handoff` (Liberty at SS, TT and FF, LEF,
netlist, SPEF, SDC and GDS in `build/handoff/`, each model held to the block's
own timing by `make check-liberty`, and the figures of
[doc/integration.rst](doc/integration.rst) by `make integration-figures`), and `make signoff`, which builds the layout to
GDS, runs the whole sign-off (about 25 minutes and 12 GB on 8 cores) and then
the project's checks on the final layout. Results go to `build/`, which each stage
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
