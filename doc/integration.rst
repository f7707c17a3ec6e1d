Integration notes
=================

``sge`` is a hard block of the memory-expansion controller, which carries four
copies, one per DDR5 subchannel. This page gives what chip integration needs to
place, connect, power and time one copy. The ports and their behaviour are in
:doc:`interface`. Unless a row says otherwise, every figure comes from the
route-4 layout, read by ``make handoff`` and its figures script
(``flow/integration_figures.tcl``, target ``integration-figures``).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final
layout (``build/layout/10_finish.*``), then runs ``check-liberty`` and the
figures script. A rebuilt layout only needs ``make handoff`` again, which
took under a minute on 3 threads for route-4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``sge.gds``
     - the final layout, with the kit's drawn standard cells merged in. The
       four SRAM masters have no layout in the kit and stay as their LEF
       abstracts, to be replaced by the memories' own layout.
   * - ``sge.lef``
     - abstract: outline, signal pins, obstructions on M1 to M7, and the VDD
       and VSS pins on every M8 and M9 strap
   * - ``sge_ss.lib``, ``sge_tt.lib``, ``sge_ff.lib``
     - timing models of functional mode at SS (0.63 V, 100 C), TT and FF,
       each written in a session with only that corner loaded, from the
       functional constraints without their driving cell
   * - ``sge.v``
     - the final netlist, fill and tap cells included
   * - ``sge.spef``
     - parasitics of the final layout, for every corner (below)
   * - ``sge_func.sdc``, ``sge_shift.sdc``
     - the block's constraints by mode, written by the timer from the
       project's constraints on the final layout. They read no other file,
       and every port delay is a number against the clock pin of a named
       register.

The kit's extraction rules hold one RC corner, so ASAP7 offers no maximum or
minimum RC set. The one SPEF serves SS, TT and FF, and the models and slacks
of every corner rest on that single extraction. Sign-off extracts with the
same rules.

The constraints count every port delay from the block's mean register clock
arrival. The written files name, for each clock, the register whose arrival
is nearest that mean at all three corners, where the project's constraints
pick it at the corner being timed. Read alone on the route-4 layout, they gave
worst slacks within 0.9 ps of the project's constraints in functional mode and
within 3.7 ps in scan shift, at SS and FF.

Placement
---------

The outline is 252.072 by 168.750 um, with its origin at the lower left
corner. Both streams enter and leave on the west edge, toward the host
fabric, and the AXI read channels on the east edge, toward the DDR
controller. Two orientations keep them there: R0 and MX (flipped about the x
axis, LEF ``SYMMETRY X``). Under MX the clock, reset and scan pins move to the
north edge and the spans along the west and east edges mirror (y becomes
168.75 less y). R180 and MY would turn the streams east and are not allowed.

Every pin lies on a track of the platform's grid (0.048 um pitch on M4 and
M5, 0.012 um from the origin), so that the top's tracks reach the pins of a
copy in R0 whose origin lies on a multiple of 0.048 um. The height is not a
multiple of the pitch, so in MX the origin's y must lie 0.042 um above a
multiple of 0.048 um instead. Copies placed one above the other at the same x, in
either orientation, share one set of M9 straps, since MX leaves the straps'
x in place.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.084 um into the block. Pins
are at least 0.096 um (two tracks) apart.

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 8 22 20

   * - ports
     - pins
     - edge
     - layer
     - span in R0 (um from the south or west end)
     - span in MX
   * - ``s_axis_*`` (with ``s_axis_tready``)
     - 132
     - west
     - M4
     - 84.396 to 115.884
     - 52.866 to 84.354
   * - ``m_axis_*`` (with ``m_axis_tready``)
     - 261
     - west
     - M4
     - 2.028 to 55.596
     - 113.154 to 166.722
   * - ``m_axi_ar*``
     - 55
     - east
     - M4
     - 84.396 to 92.460
     - 76.290 to 84.354
   * - ``m_axi_r*``
     - 261
     - east
     - M4
     - 4.236 to 39.660
     - 129.090 to 164.514
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south (north in MX)
     - M5
     - 127.500, 151.212
     - same
   * - ``mc_clk``, ``mc_rst_n``
     - 2
     - south (north in MX)
     - M5
     - 214.284, 214.380
     - same
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south (north in MX)
     - M5
     - 1.644 to 240.588
     - same

Clocks
------

``core_clk`` (909 ps) and ``mc_clk`` (1,250 ps) are asynchronous to each
other, and every path between them inside the block is bounded at 800 ps. The
top must not time them together. In scan shift both run at 10 ns with
``scan_en`` high.

The table gives the clock arrival at the block's registers, taken midway
between early and late, from the clock port. Every port budget counts from
the mean, so the top balances its own registers at a port of the block against
that mean: its clock must reach the block's clock pin earlier than its own
registers by the mean insertion delay of the corner.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 20 22

   * - clock
     - corner
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``core_clk``
     - SS
     - 21,595
     - 322.5
     - 337.3
     - 376.1
   * - ``core_clk``
     - TT
     - 21,595
     - 227.5
     - 241.9
     - 261.7
   * - ``core_clk``
     - FF
     - 21,595
     - 173.1
     - 188.6
     - 203.2
   * - ``mc_clk``
     - SS
     - 1,790
     - 215.7
     - 219.1
     - 223.8
   * - ``mc_clk``
     - TT
     - 1,790
     - 148.2
     - 156.9
     - 161.6
   * - ``mc_clk``
     - FF
     - 1,790
     - 109.0
     - 122.6
     - 127.2

Port budgets
------------

Every stream and AXI output is driven from a register, ``s_axis_tready``
included, and every input is registered at the port. ``m_axis_tready`` reaches
only the packer's output and skid registers and a few control flops. The
budgets are those of :doc:`constraints`, outside the block and counted from the
mean clock arrival at the block's registers. Each minimum delay is 0. The
slack columns are the block's own, on the final layout with the hand-off
constraints: setup with the full budget taken outside, hold with the minimum of
0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12 12 11 11

   * - ports
     - clock
     - budget outside (ps)
     - setup slack SS (ps)
     - hold slack SS (ps)
     - hold slack TT (ps)
     - hold slack FF (ps)
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (in)
     - core
     - 365
     - 191.9
     - 47.1
     - 30.0
     - 22.2
   * - ``s_axis_tready`` (out)
     - core
     - 410
     - 179.6
     - 166.1
     - 106.3
     - 69.7
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (out)
     - core
     - 410
     - 156.2
     - 121.8
     - 79.6
     - 54.8
   * - ``m_axis_tready`` (in)
     - core
     - 365
     - 90.0
     - 64.5
     - 42.2
     - 32.7
   * - ``m_axi_arready``, ``m_axi_r*`` but ``rready`` (in)
     - mc
     - 625
     - 226.0
     - 29.9
     - 15.6
     - 9.9
   * - ``m_axi_ar*``, ``m_axi_rready`` (out)
     - mc
     - 625
     - 221.5
     - 145.3
     - 87.4
     - 52.5
   * - ``scan_in`` (in)
     - core, mc
     - 365, 625 (shift 4,000)
     - 222.1
     - 62.0
     - 35.7
     - 17.5
   * - ``scan_out`` (out)
     - core, mc
     - 410, 625 (shift 4,000)
     - 186.6
     - 91.0
     - 55.3
     - 35.5

The worst boundary hold slack at FF is 9.9 ps, on the AXI read data inputs.
Flat timing of a block inside its top can read 4 to 6 ps less hold than the
block alone on ASAP7, so the top should count on no more than about 4 ps at
those inputs.

``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst`` and ``m_axi_araddr[5:0]``
are constant and have no arc.

Timing models
-------------

Each model gives setup and hold at every input and the clock-to-output of
every output against the clock port, with the clock tree inside the arcs.
Setup and hold arcs already hold the derates of the block's constraints and
no clock uncertainty. The clock-to-output arcs carry no derate, so the top
derates the cell delays of the ``sge`` instance by 5% as it derates its own
cells, and adds no check derate to it. The top's clock uncertainty applies as
usual. The resets have a setup arc to each clock, where
the block bounds them by ``set_max_delay`` of 800 ps, so the top constrains
them by its own reset scheme. ``scan_en`` has no arc in functional mode, and no
model of scan shift is delivered.

``make check-liberty`` holds each corner's model to the block's own timing.
For every clocked port it compares, for rising and falling data, the model's
setup and hold or late and early clock-to-output with the routed block's with
its SPEF at that corner, at two points of the tables (ideal input transition
and 5 fF, 40 ps and 20 fF), under the convention above. Both sides come from
one timer and one extraction, so what remains is the interpolation of the
model's tables, and a difference of more than 2 ps fails. That is a quarter of
the hold uncertainty and a fifth of the smallest boundary hold slack (9.9 ps
at FF). On the route-4 layout the largest difference at any corner was 0.90 ps.
A copy of the FF model with the rising hold arc of ``m_axi_rdata[7]`` lowered
by 10 ps failed the check at that port.

Power
-----

The block has one supply pair. VDD and VSS are a mesh of M8 straps
(horizontal, 0.576 um wide, 5 um pitch for each net) and M9 straps (vertical,
1.6 um wide, 10 um pitch for each net), and every strap is a pin in the
abstract. The top feeds the M9 straps from its bumps, with its own M9 straps
laid on the block's or with bump pads on them. In R0, relative to the block's
origin:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - net
     - layer
     - straps
     - extent
   * - VDD
     - M9
     - 25, x from 7.28 to 8.88 um, then every 10 um
     - y 1.071 to 167.679 um
   * - VSS
     - M9
     - 25, x from 2.28 to 3.88 um, then every 10 um
     - y 1.071 to 167.679 um
   * - VDD
     - M8
     - 33, centred on y 5.58 um, then every 5 um
     - x 1.512 to 250.032 um
   * - VSS
     - M8
     - 33, centred on y 3.08 um, then every 5 um
     - x 1.320 to 249.840 um

The static drop limit of 3% per rail is shared between the levels, because
their drops add. Sign-off's drop check on the route-4 layout, with every M9
strap as a source and the workload's activity, read 1.10% on VDD and 0.95% on
VSS, so the top's grid and bumps may drop at most 1.90% on VDD and 2.05% on
VSS up to the block's M9 straps. The drop rests on the specification's
estimated macro powers and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - power at TT on the workload, one copy
     - value
     - run
   * - standard cells, full load
     - 20.97 mW
     - route-4, ``check-idle-power``
   * - standard cells, clocks running and no block in flight
     - 0.87 mW
     - route-4, ``check-idle-power``
   * - whole block, full load
     - 86.7 mW (estimate)
     - route-4, sign-off power check
   * - of that, the 14 macros
     - 73.6 mW (estimate)
     - route-4, sign-off power check

The macro powers come from the macros' estimated views, so every figure that
contains them is an estimate. The macros' idle power was not measured. The
controller's four copies take four times these figures.

Routing over the block
----------------------

The top must not route on M1 to M7 over the block, where the abstract
obstructs every layer, nor put any shape of another net on the block's M8 and
M9 straps. Between the straps (1.92 um apart on M8, 3.4 um on M9) the top may
cross the block. The block's parasitics hold no wire above its own M7 but the
straps, so a top wire there couples to the block's wiring beyond its views,
and only nets with margin should cross.

Resets
------

``core_rst_n`` and ``mc_rst_n`` are active low and may be asserted at any
time, independently of each other and of either clock, from any source. Each
must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of
``mc_clk`` (20 ns with both clocks at their functional periods, 160 ns in scan
shift mode), with both clocks running. Release is synchronized inside the
block, and the first beat of each stream may be presented in the first cycle
after a reset ends. :doc:`interface` (Resets) gives what each reset does.
