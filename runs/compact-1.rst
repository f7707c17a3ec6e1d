compact-1: the compact's first floorplan, placed, routed and checked
=====================================================================

The first layout of the compact derivative (release 1.4): release 1.3's
synthesized netlist (``build/eco2/synth/sge.v``) in a die of 228.96 x
153.36 um (4,200 sites by 560 rows, 35,113 um2), with the return FIFO in a
column along the east edge (floorplan document, Compact derivative). It ran
at commit ``160bff0``:

.. code-block:: text

   make compact-place compact-floorplan-check NUM_CORES=8     (24 s from the floorplan)
   make compact NUM_CORES=8                                   (3 min 44 s, to GDS)
   make compact-checks NUM_CORES=8                            (4 min 25 s)
   signoff run signoff/sge_compact.toml -j 8 --record         (stopped after coverage, see below)

Placement and global route
--------------------------

Every region stayed below the 65% limit at the first placement, each within
three points of its budget:

.. code-block:: text

   PASS utilization: netlist with scan flops and macros 63.1% of the core, target 63.1%
   INFO placed cells 13209 um2, with the macros 64.8% of the core
   PASS channel density: 57.1% of the channel rows, limit 65%
   PASS west density: 3321 um2 of cells on 5542 um2 of free rows, 59.9%, limit 65%
   PASS east density: 2037 um2 of cells on 3561 um2 of free rows, 57.2%, limit 65%
   PASS band density: 5510 um2 of cells on 9307 um2 of free rows, 59.2%, limit 65%
   52 passed, 0 failed

The density map showed no hot region outside the channel's centre, and the
congestion map of the placement's global route had its only red spots at the
channel's centre (the merger's queues, as in release 1.0) and as single
gcells among the scatter's line registers in the band east of the
permutation row. That route ended with no overflow. The worst setup ends at
placement were the merger's stage-3 registers (+31.8 ps with the placement
stage's margin of 65 ps); release 1.0's placement had its worst ends in the
address unit (+34.3 ps). The
static IR drop at placement, with the locked macro powers, was 1.45% on VDD,
against 0.83% in release 1.0. ``make compact-units`` put the units where the
floorplan's budget has them (the table in the floorplan document).

Routing and checks
------------------

The route stage's global route used the reserve on 205 gcells (release 1.0:
96), detailed routing left no violation, the ECO stage found no end missing
setup or hold and no slew or load fault, and fill left none. Every project
check of ``make compact-checks`` passed on the final layout: four-state
reset (0 failed runs), the gate-level workload from an unknown start (16
blocks), scan (16 chains), SLVT 2.8%, gating 99.3%, skew 49.0 ps
(``core_clk``, SS), idle power 4.4%, correlation 923 of 1,000 within 5%,
and margins covered. The Liberty check failed at every corner:

.. code-block:: text

   check-liberty: 2 figures of the model at SS differ from the block's by more than 2.0 ps, such as
     m_axi_rdata[230] rise setup at 40/20: block -87.8, model -90.2 ps; m_axi_rdata[230] fall setup ...

Cause: ``m_axi_rdata[230]`` had a 107 um wire between its pin and its only
load. The R pins lie behind the return FIFO column, at y 4 to 37 um, while
each slice's capture registers sit by their macro's write pins up to 100 um
further north. Synthesis had already given this port a buffer
(``rebuffer6266``), so the placement's port buffering left it alone, and
global placement took it beside its register at y 117 um. The timing model
takes a port's wire as a lumped load, which at a 40 ps input slew costs
2.4 ps against the block's own timing. Every other R input's wire was at most
28 um.

The sign-off run with ``--record`` was stopped after its coverage group,
when the layout was to change: lock, placement, grid, size, structure,
design, frozen (2 of 2: ports and pin order as release 1.3's), crossings,
corners, slack (42 of 42), lvs, bench (16 of 16), routing, macros and
coverage had passed.

The floorplan check's failing case
----------------------------------

To see the region check fail, the compact was also placed with the return
FIFO kept in a row along the south edge (``make compact-region-case``, in
``build/compact-south``). In the compact's die the band did not go over the
limit: at a placement density of 0.62 it came out at 57.9% and the east
region at 59.0%, the placer having moved the band's excess east, and at
0.80 the channel failed first (67.9%, band 60.4%, west 52.7%, east 51.9%).
At 0.92 in a core of 4,000 sites by 533 rows the band failed at 70.2% and
the channel at 78.3%, which is the case that CI now runs
(``tests/cases/settings_compact_south.tcl``).

Decided
-------

The floorplan holds: the die, the regions and the return FIFO column stay.
The port buffers are to be kept by their pins (run compact-2).
