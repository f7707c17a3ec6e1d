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

## Status: release 1.1, @STATUS@

Release 1.1 delivers every element taken from a returned beat whose
`m_axi_rresp` is not OKAY as zero, where release 1.0 passed the beat's data
on ([doc/interface.rst](doc/interface.rst), Read errors). Ports, pins,
clocks, port budgets and throughput are unchanged. The change is a
functional ECO on the signed-off 1.0 layout: the RTL and testbench changes
are patches in `eco/`, and the ECO script found that five pins reading
`fill_pending` mend all 256 changed register inputs, so it added two cells
(an AND4 and an inverter), moved five pins, removed nothing and rerouted
seven nets ([runs/eco1-3.rst](runs/eco1-3.rst)).

@RUN@

Release 1.0 is commit `a72c6a5`, signed off by run signoff-1 (`SIGNOFF PASS
sge: 28 passed`, and 29 with `--release`). Its RTL, testbench, constraints and
layout scripts are unchanged on main: `make` rebuilds its final DEF byte for
byte (same SHA-256 as signoff-1's), `make signoff-1.0` signs it off alone and
`make handoff-1.0` writes its views. The 1.1 views differ from them only in
two cells: the abstract is equal but for its first line, and the Liberty
models by at most 0.01 ps.

| target | goal | release 1.1 | run |
|---|---|---|---|
@TABLE@

The cell count is above the planned 48,000 instances. `RUN_WIDTH` 4, the
lowest accepted width, keeps 448 cycles a block, and 8 gave 65,155 cells. The
specification's size section gives the cells of each unit. Nothing was added
or cut to reach a size. Power and the macro paths rest on the macros'
estimated powers and typical-only timing views, so they are estimates.

What stays open or unchecked:

@OPEN@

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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the same lock, design and bench checks on the release 1.1
configuration with the patches of `eco/` applied, the lane credit proof,
synthesis, the layout stages through placement with scan stitching (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), an equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the floorplan and
scan check, and the project's checks (four-state reset, scan shift through
every chain, SLVT share and gated-flop share). It ends with a line `N passed,
N failed`; @CI@

`make signoff` builds the 1.0 layout to GDS and the 1.1 ECO on it, runs the
whole sign-off of both configurations (`signoff/sge.toml`,
`signoff/sge_eco1.toml`), and then the project's checks on the ECO's final
layout, with a line for each check: passed, FAILED, or not applicable with
its reason. @SIGNOFFTIME@ `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make signoff-1.0` signs off release 1.0 alone.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make bench`, `make pictures`, `make eco` (the ECO's layout, in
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
| `tb/` | testbench and reference model |
| `tests/` | benches, proofs and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | technology set-up, the layout stages and the ECO stages |
| `checks/` | the project's own checks |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit descriptions, review table |
| `runs/` | run table and run records |
