# Winneba-SGE

Winneba-SGE is the sorting gather engine of one DDR5 subchannel of a
memory-expansion controller. It takes blocks of up to 256 32-bit indices on a
128-bit AXI4-Stream, reads every distinct 64-byte line that a block touches
once over AXI4, in bank, row and column order, and returns the 8-byte elements
in index order on a 256-bit AXI4-Stream. It is one flat hard block, `sge`, in
ASAP7 with 14 SRAM macros, for 1.1 GHz at the SS corner.

![Placed layout, run place-5](runs/place-5.png)

The specification is [doc/specification.rst](doc/specification.rst), and the
behaviour at the ports is [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**. The RTL is complete at full size, passes all
twelve runs of its testbench, and is laid out through placement with scan
chains. Clock trees, routing, GDS and a whole sign-off run are open.

| target | goal | measured | run, commit |
|---|---|---|---|
| core_clk at SS | 909 ps | +66.7 ps slack at placement, 40 ps margin included | place-5, `ca077db` |
| mc_clk at SS | 1,250 ps | +74.1 ps slack at placement, 40 ps margin included | place-5, `ca077db` |
| throughput, 160-line blocks, 40 cycles of read latency | 448 cycles a block | 437.8 | bench `+test=workload`, `9741d8a` |
| instances | about 48,000 | 61,396 cells at synthesis, 14 macros | place-5, `ca077db` |
| outline | 1.5 : 1 at 52% | 252.07 x 168.75 um die, 47.9% at the floorplan, 54% placed | place-5, `ca077db` |
| flops behind clock gates | at least 90% | 99.3% | place-5 synthesis, `ca077db` |
| SLVT share of cells | at most 35% | 3.3% | place-5, `ca077db` |
| scan | 16 chains, one clock domain each | 16 chains of 1,439 to 1,786 flops, all shift | place-5, `ca077db` |
| global route overflow | none | 0 | place-5, `ca077db` |
| skew within each domain | at most 80 ps | not built yet | |
| setup and hold with extracted parasitics, both modes | met at SS and FF | not routed yet | |
| static IR drop | at most 3% per rail | 1.0% VDD, 0.95% VSS, estimate at placement | place-4 |
| idle standard-cell power | at most 15% of full load | not measured yet | |
| DRC and LVS | clean | not routed yet | |

The cell count is well above the planned 48,000 instances. `RUN_WIDTH` 4 is
the width nearest that figure that keeps 448 cycles a block: 8 gave 65,155
cells. The scatter's line registers and queues and the sorter's queues and
macro-pin registers take most of the cells. Nothing was added or cut to reach
a size.

Open items are listed with their figures in `signoff/pending` and in the run
records under [runs/](runs/runs.rst).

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
`make bench`, `make signoff`. Results go to `build/`, which each stage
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
