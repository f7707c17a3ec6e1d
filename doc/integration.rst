Integration notes
=================

``sge`` is a hard block of the memory-expansion controller, which carries four
copies, one per DDR5 subchannel. This page gives what chip integration needs to
place, connect, power and time one copy. The ports and their behaviour are in
:doc:`interface`. The views are those of release 1.1, whose layout is the
release 1.0 layout with the ECO of :doc:`eco1`. Unless a row says otherwise,
every figure comes from run signoff-1 on the 1.0 layout and its hand-off
views, which ``make handoff-1.0`` now builds, read by the figures script
(``flow/integration_figures.tcl``, target ``integration-figures``). The section Release 1.1 gives what the ECO changed
at the boundary, which is nothing that the top sees but the read-error rule.
The section Release 1.2 gives the DDR5-8000 grade, a second part in the same
footprint at faster clocks, with its own views and figures. The section Release 1.4
gives the compact derivative, release 1.3's DDR5-6400 part in a smaller
footprint, with its outline, pins and figures.

Hand-off views
--------------

``make handoff`` writes every view of release 1.1 into ``build/handoff/``
from the ECO's final layout (``build/eco1/layout/2_finish.*``), then runs
``check-liberty`` and the figures script. ``make handoff-1.0`` writes those of
release 1.0 into ``build/handoff-1.0/`` from ``build/layout/10_finish.*``. A
rebuilt layout only needs the target again, which takes under a minute.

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
pick it at the corner being timed. Read alone on the signoff-1 layout, each
clock's worst setup and hold slack came within 0.4 ps of the project's
constraints in functional mode and within 2.6 ps in scan shift, at SS and FF,
with only the corner being timed loaded.

Release 1.1
-----------

The ECO adds two standard cells beside the memory-side read logic and moves
five pins, and changes nothing else. ``make compare-lef`` found the 1.1
abstract equal to the 1.0 one line for line, but for its first line, which
names the layout it came from: outline, pins, obstructions and supply pins
are unchanged, and so are the pin order and the clock tree (sign-off's frozen
check of the ECO). The stand-alone SDC of both modes are equal too. The
Liberty models differ by at most 0.01 ps in a few table entries and by
0.146 um2 in area. So a top built on the 1.0 views needs no change of
placement, routing or timing, and takes the 1.1 models only for their area.

Release 1.2: DDR5-8000 grade
----------------------------

Release 1.2 adds the DDR5-8000 grade (:doc:`specification`, Release 1.2:
DDR5-8000 grade), release 1.1's function at faster clocks. A controller on
DDR5-6400 memory takes release 1.1, and one on DDR5-8000 memory takes the
grade. Both parts are the cell ``sge``, so a top holds one or the other.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - part
     - memory
     - ``core_clk``
     - ``mc_clk``
     - views
   * - release 1.1
     - DDR5-6400
     - 909 ps
     - 1,250 ps
     - ``make handoff``, ``build/handoff/``
   * - release 1.2, DDR5-8000 grade
     - DDR5-8000
     - 800 ps
     - 1,000 ps
     - ``make grade-handoff``, ``build/ddr5_8000/handoff/``

The grade keeps release 1.1's outline, pins, pin order and power straps, so
the sections Placement, Pins and Routing over the block and the strap table
under Power hold for it as they stand. ``make grade-compare-lef`` found the
grade's abstract equal to release 1.1's line for line but for its first line,
which names the layout it came from (run grade-3). A top placed and routed for
release 1.1 takes the grade without change of placement or routing, but its
timing must be read again with the grade's models, because the grade's cells
and clock tree are its own. Each reset must be held for at least 16 cycles of
each clock, which is 16 ns at the grade's functional periods.

Views
~~~~~

``make grade-handoff`` writes the grade's views into
``build/ddr5_8000/handoff/`` from its final layout
(``build/ddr5_8000/layout/10_finish.*``) and its own constraints. The files
are those of release 1.1 (Hand-off views): GDS, LEF, the Liberty models at
SS, TT and FF, the netlist, the SPEF, and the SDC of functional mode and scan
shift, which carry the grade's periods, budgets and 704 ps bound.
``check-liberty`` holds each model to the grade's own timing as for release
1.1. Every figure of the 1,482 ports and conditions came within 2.0 ps at
each corner, and the largest differences were 0.85 ps at SS (late
clock-to-output of ``scan_out[5]``), 0.57 ps at TT and 0.58 ps at FF (run
grade-3).

Clock arrival
~~~~~~~~~~~~~

The two clocks are asynchronous, as in release 1.1. Every path between them
inside the block, and from each reset input, is bounded at 704 ps, and in
scan shift both run at 10 ns. The grade's clock tree is its own, so the mean
arrival at the registers, from which every port budget counts, moves by about
10 ps on ``core_clk`` and about 2 ps on ``mc_clk``. The top must balance its
clock to the grade's mean insertion delay below, not to release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - clock
     - corner
     - mean, grade (ps)
     - mean, release 1.1 (ps)
     - difference (ps)
   * - ``core_clk``
     - SS
     - 333.0
     - 323.6
     - +9.4
   * - ``core_clk``
     - TT
     - 241.2
     - 231.3
     - +9.9
   * - ``core_clk``
     - FF
     - 189.8
     - 179.3
     - +10.5
   * - ``mc_clk``
     - SS
     - 202.1
     - 204.3
     - -2.2
   * - ``mc_clk``
     - TT
     - 144.8
     - 146.9
     - -2.1
   * - ``mc_clk``
     - FF
     - 113.3
     - 115.1
     - -1.8

The grade's figures come from run grade-3 and release 1.1's from the Clocks
section below.

Port slack
~~~~~~~~~~

The budgets outside the block are release 1.1's in picoseconds, so the
block's own share of each port path is shorter by the change of period. The
slacks below are the grade's, read as in Port budgets below on its final
layout with its hand-off constraints (run grade-3). The last column gives
release 1.1's setup slack at SS and hold slack at FF from that table.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 12 14

   * - ports
     - budget outside (ps)
     - setup slack SS (ps)
     - hold slack SS (ps)
     - hold slack TT (ps)
     - hold slack FF (ps)
     - release 1.1, setup SS and hold FF (ps)
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (in)
     - 365
     - 139.95
     - 40.04
     - 30.26
     - 21.24
     - 257.2, 18.4
   * - ``s_axis_tready`` (out)
     - 410
     - 151.96
     - 93.05
     - 59.02
     - 37.70
     - 198.4, 52.5
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (out)
     - 410
     - 124.37
     - 78.46
     - 48.71
     - 29.68
     - 192.0, 44.4
   * - ``m_axis_tready`` (in)
     - 365
     - 62.05
     - 36.80
     - 29.47
     - 27.45
     - 116.0, 24.5
   * - ``m_axi_arready``, ``m_axi_r*`` but ``rready`` (in)
     - 625
     - 104.98
     - 46.24
     - 27.53
     - 14.42
     - 354.5, 11.7
   * - ``m_axi_ar*``, ``m_axi_rready`` (out)
     - 625
     - 126.10
     - 69.65
     - 40.07
     - 21.52
     - 381.4, 18.4
   * - ``scan_in`` (in)
     - 365, 625 (shift 4,000)
     - 106.89
     - 22.66
     - 20.58
     - 17.37
     - 229.8, 22.7
   * - ``scan_out`` (out)
     - 410, 625 (shift 4,000)
     - 109.09
     - 79.39
     - 52.04
     - 35.73
     - 199.6, 39.3

Hold and derates
~~~~~~~~~~~~~~~~

The grade keeps release 1.1's hold uncertainty of 8 ps and minimum port
delays of 0, and hold is read at SS, TT and FF as above. Its worst boundary hold
slack at FF is 14.42 ps, again on the AXI inputs, and the flat-timing caution
of Port budgets applies, so the top should count on about 6 ps less there.
The models' setup and hold arcs hold the grade's derates: 5% on-chip
variation on cells and nets, and 10% on the macros, whose timing views are
typical only, so every figure through a macro is an estimate. The
clock-to-output arcs carry no derate, and the top derates the cell delays of
the ``sge`` instance by 5%, as for release 1.1. The resets have a setup arc to
each clock where the block bounds them by ``set_max_delay`` of 704 ps.

Power and drop
~~~~~~~~~~~~~~

At TT on the grade's workload at 800 and 1,000 ps, the standard cells take
25.85 mW at full load and 1.02 mW with clocks running and no block in
flight, 3.9% (run grade-3). Sign-off's power check gave 100.0 mW for the
whole block on the grade's first layout (run grade-2). Its drop check on the
final layout, with the grade's macro powers, reads 1.33% on VDD and 1.14% on
VSS (run grade-3), against 1.10% and 0.95% for release 1.1, and that sets the
top's share of the 3% as under Power. Both figures rest on the macros'
estimated views and are estimates.

Release 1.3: reset release
--------------------------

Release 1.3 changes only how the block leaves reset (:doc:`specification`,
Release 1.3), and comes as two parts, each made from the part it replaces by
the ECO of :doc:`eco2`. A controller on DDR5-6400 memory takes ``sge-eco2``
in place of release 1.1, and one on DDR5-8000 memory takes
``sge_ddr5_8000-eco2`` in place of the grade. Releases 1.0, 1.1 and 1.2 pass
the sign-off command but are not signed off, because their final netlists
fail the project's four-state reset check (runs xprop-1 and xprop-2).
Release 1.0 gets no ECO of its own, so ``sge-eco2`` also takes its place.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 14 30

   * - part
     - replaces
     - ``core_clk``
     - ``mc_clk``
     - views
   * - ``sge-eco2``, DDR5-6400
     - releases 1.0 and 1.1
     - 909 ps
     - 1,250 ps
     - ``make eco2-handoff``, ``build/eco2/handoff/``
   * - ``sge_ddr5_8000-eco2``, DDR5-8000
     - release 1.2
     - 800 ps
     - 1,000 ps
     - ``make grade-eco2-handoff``, ``build/ddr5_8000/eco2/handoff/``

What the top sees at a reset:

* ``m_axi_rready`` rises one or two ``mc_clk`` cycles later after a release
  than in releases 1.1 and 1.2: at edge 8 after ``core_rst_n`` alone, 8 or 9
  after both, and 7, 8 or 9 after ``mc_rst_n`` alone (:doc:`interface`,
  Ready after a reset). ``s_axis_tready`` follows the memory side's ready as
  before, so it rises later by the same amount.
* The minimum length of each reset stays 16 cycles of each clock: 20 ns at
  909 and 1,250 ps, 16 ns at 800 and 1,000 ps, and 160 ns in scan shift. The
  reset release needs seven ``mc_clk`` cycles of it (8.75 ns and 7.0 ns).
* Nothing else changes at the ports: the outcome of each reset, the
  interface's rules and the port budgets are those of the part replaced.

Each part keeps the footprint, pins and power straps of the part it
replaces, and the ECO moved no start cell and no clock buffer, so a top
placed and routed for release 1.0, 1.1 or 1.2 takes the 1.3 part without
change. Its timing should be read again with the 1.3 models, which differ
from the replaced part's only at the three new flops and the gates around
them.

Release 1.4: compact derivative
-------------------------------

Release 1.4 adds ``sge_compact``, a second footprint of the DDR5-6400 part of
release 1.3 in a smaller die (:doc:`specification`, Release 1.4). Its
function, netlist, clocks, ports, port budgets and the edge and order of
every pin are ``sge-eco2``'s, so the top connects it as it connects
``sge-eco2``, in the same wiring order; the outline, the pins' places along
each edge, the power straps and the timing models are its own. ``make
compact-handoff`` writes its views into ``build/compact/handoff/``, as
``make handoff`` does for release 1.1 (Hand-off views), from
``build/compact/layout/10_finish.*``. The figures below come from run
compact-4 (commit ``3d47d87``) and its hand-off views, read by the figures
script.

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The outline is 228.96 by 153.36 um (35,113 um2, 83% of release 1.3's
42,537 um2), origin at the lower left corner. R0 and MX are allowed, as for
release 1.3, with the same edges. Both sides are whole multiples of the
0.048 um track pitch, so a copy in R0 keeps its pins on the top's grid with
its origin on a multiple of 0.048 um, and a copy in MX with its origin's y
0.024 um above such a multiple.

Pins
~~~~

Every signal pin keeps its edge, layer, shape (0.024 um wide, 0.084 um
deep) and order; its place along the edge is release 1.3's scaled by the
ratio of the edges (0.9088 on the west and east edges, 0.9083 on the south
edge) and set on the nearest track, with at least two tracks (0.096 um) between
pins, as in release 1.3. ``make compact-compare-pins`` compares the abstract
with release 1.3's: the same pins on the same edges in the same order.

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
     - 78.876 to 108.396
     - 44.964 to 74.484
   * - ``m_axis_*`` (with ``m_axis_tready``)
     - 261
     - west
     - M4
     - 1.836 to 41.292
     - 112.068 to 151.524
   * - ``m_axi_ar*``
     - 55
     - east
     - M4
     - 76.716 to 83.964
     - 69.396 to 76.644
   * - ``m_axi_r*``
     - 261
     - east
     - M4
     - 4.380 to 37.884
     - 115.476 to 148.980
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south (north in MX)
     - M5
     - 102.012, 137.340
     - same
   * - ``mc_clk``, ``mc_rst_n``
     - 2
     - south (north in MX)
     - M5
     - 194.652, 194.748
     - same
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south (north in MX)
     - M5
     - 1.500 to 219.084
     - same

The R pins lie behind the return FIFO column, which stands one halo inside
the east edge from y 0 to 124 um; their wires reach the logic over the
macros on M5 to M7, inside the block's obstruction.

Clock arrival and port slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the registers (ps), taken as in Clocks above:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 20 20 22

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
   * - ``core_clk``
     - SS
     - 21,596
     - 312.3
     - 326.4
     - 348.6
   * - ``core_clk``
     - TT
     - 21,596
     - 218.1
     - 232.7
     - 242.6
   * - ``core_clk``
     - FF
     - 21,596
     - 163.0
     - 181.2
     - 193.3
   * - ``mc_clk``
     - SS
     - 1,792
     - 204.9
     - 214.3
     - 218.1
   * - ``mc_clk``
     - TT
     - 1,792
     - 139.9
     - 153.7
     - 157.8
   * - ``mc_clk``
     - FF
     - 1,792
     - 101.7
     - 120.4
     - 124.7

The block's own port slack with the budgets outside taken in full, as in
Port budgets above (ps):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - index stream (in)
     - 230.7
     - 46.6
     - 28.3
     - 17.3
   * - ``s_axis_tready`` (out)
     - 219.5
     - 122.6
     - 75.4
     - 46.7
   * - gathered stream (out)
     - 195.4
     - 91.3
     - 56.5
     - 36.1
   * - ``m_axis_tready`` (in)
     - 124.5
     - 31.5
     - 26.8
     - 23.2
   * - AXI inputs
     - 287.5
     - 24.4
     - 19.4
     - 8.1
   * - AXI outputs
     - 299.3
     - 148.1
     - 86.8
     - 50.3
   * - scan inputs
     - 205.8
     - 40.2
     - 24.3
     - 14.8
   * - scan outputs
     - 192.1
     - 83.7
     - 56.5
     - 37.3

The worst boundary hold slack at FF is 8.1 ps, on the AXI inputs, against
11.7 ps in release 1.3: the R inputs now reach their buffers by the pins and
run up to 100 um behind them. With the 4 to 6 ps that flat timing inside a
top can read less (Port budgets above), the top should count on no more
than about 2 ps there. The timing models were held to the part's own timing
by ``check-liberty``: every figure of 1,482 ports and conditions within
2.0 ps at SS, TT and FF, the largest difference 0.98 ps (SS, late
clock-to-output of ``m_axis_tvalid`` at 40 ps and 20 fF).

Power
~~~~~

The grid is release 1.3's in layers, widths and pitches, cut to the
outline: VDD on 22 M9 straps from x 7.28 um and VSS on 23 from x 2.28 um,
every 10 um, y 1.071 to 152.289 um; 30 M8 straps of each net, VDD centred on
y 5.58 um and VSS on y 3.08 um, every 5 um. The standard cells take
20.83 mW at TT on the workload and 0.86 mW with the clocks running and no
block in flight (run compact-4, ``check-idle-power``), and the whole block
86.6 mW (estimate, with 73.6 mW of the macros; sign-off power check).

Sign-off's drop check, with every M9 strap as a source, the locked macro
powers and the workload's activity, read 1.18% on VDD and 0.95% on VSS (run
compact-4), against 1.10% and 0.95% for release 1.3; the worst point on VDD
is the top return FIFO macro in the east column. The top's grid and bumps may
therefore drop at most 1.82% on VDD and 2.05% on VSS up to the block's M9
straps. The power per area is about a fifth higher than release 1.3's.

Release 1.5: spare cells
------------------------

Release 1.5, ``sge_compact-eco3``, is the compact of release 1.4 with 70
groups of spare cells in its free rows (:doc:`specification`, Release 1.5,
and :doc:`eco3`). The spares are tied off and drive nothing, so the top
connects it exactly as it connects ``sge_compact``, and it replaces that part
with no change at the top. ``make compact-eco3-handoff`` writes its views into
``build/compact/eco3/handoff/`` from ``build/compact/eco3/2_finish.*``. The
figures below come from run eco3-1 and its views.

- The abstract equals release 1.4's but for its first line, which names the
  layout (``make compact-eco3-compare-lef``): outline, pins, layers and
  obstructions are unchanged.
- The timing models agree with the part's own timing within 2.0 ps at SS,
  TT and FF on all 1,482 port figures (``check-liberty``).
- Clock arrival and port slack differ from release 1.4's by at most 0.8 ps;
  the worst boundary hold at FF stays on the AXI inputs, 8.0 ps.
- Static IR drop is 1.18% on VDD and 0.95% on VSS, as for release 1.4, and
  power on the workload is 86.6 mW; the spares add 1.8 uW of leakage.
- A later metal-only fix changes only metal and via layers below M8. Its
  views are delivered again, since its timing changes, but its outline, pins
  and power straps stay. Release 1.6 is the first such fix.

Release 1.6: first-beat error
-----------------------------

Release 1.6, ``sge_compact-eco4``, is release 1.5's compact with a metal-only
fix on two of its spare groups (:doc:`specification`, Release 1.6, and
:doc:`eco4`). A line whose first beat has an error response is delivered as
zero in full. The DDR5-6400 and DDR5-8000 parts of release 1.3 keep release
1.1's rule, so a controller that gives its error on the first beat only needs
this part. The top connects it exactly as it connects ``sge_compact-eco3``.
``make compact-eco4-handoff`` writes its views into
``build/compact/eco4/handoff/`` from ``build/compact/eco4/2_finish.*``. The
figures below come from run eco4-1 and its views.

- The abstract equals release 1.5's but for its first line, which names the
  layout (``make compact-eco4-compare-lef``).
- The timing models agree with the part's own timing within 2.0 ps at SS,
  TT and FF on all 1,482 port figures (``check-liberty``).
- Port slack changes by at most 0.05 ps from release 1.5's. The worst
  boundary hold at FF stays on the AXI inputs, 8.1 ps (release 1.5: 8.0 ps).
- The ``mc_clk`` register arrivals keep their mean and latest values within
  0.1 ps; the earliest at SS moves from 204.9 to 207.7 ps, because the leaf
  that the new flop joins was routed again.
- Power on the workload at TT is 20.83 mW for the standard cells, as in
  release 1.5.

The mask layers that differ from release 1.5's GDS, read layer by layer from
the two files by XOR of each layer (``make compact-eco4-mask-layers``), are
those below. Every other layer, M1, V0 and the front-end layers among them,
is the same. The list is a report for the mask order; the sign-off command's
frozen check judges the change.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - layer
     - GDS layer
     - area in release 1.5 (um2)
     - area that differs (um2)
   * - M2
     - 20/0
     - 5,024.747
     - 0.430
   * - V1
     - 21/0
     - 959.223
     - 0.023
   * - V2
     - 25/0
     - 133.348
     - 0.049
   * - M3
     - 30/0
     - 3,058.730
     - 2.184
   * - V3
     - 35/0
     - 72.248
     - 0.035
   * - M4
     - 40/0
     - 3,575.973
     - 1.729
   * - V4
     - 45/0
     - 53.884
     - 0.019
   * - M5
     - 50/0
     - 3,894.677
     - 5.599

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
     - 86.796 to 119.244
     - 49.506 to 81.954
   * - ``m_axis_*`` (with ``m_axis_tready``)
     - 261
     - west
     - M4
     - 2.028 to 45.420
     - 123.330 to 166.722
   * - ``m_axi_ar*``
     - 55
     - east
     - M4
     - 84.396 to 92.364
     - 76.386 to 84.354
   * - ``m_axi_r*``
     - 261
     - east
     - M4
     - 4.812 to 40.428
     - 128.322 to 163.938
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south (north in MX)
     - M5
     - 112.332, 151.212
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
     - 1.644 to 241.212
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
     - 309.5
     - 323.6
     - 347.8
   * - ``core_clk``
     - TT
     - 21,595
     - 213.4
     - 231.3
     - 246.3
   * - ``core_clk``
     - FF
     - 21,595
     - 160.6
     - 179.3
     - 193.7
   * - ``mc_clk``
     - SS
     - 1,790
     - 193.5
     - 204.3
     - 207.8
   * - ``mc_clk``
     - TT
     - 1,790
     - 132.7
     - 146.9
     - 150.1
   * - ``mc_clk``
     - FF
     - 1,790
     - 98.3
     - 115.1
     - 118.9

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
     - 257.2
     - 37.3
     - 22.6
     - 18.4
   * - ``s_axis_tready`` (out)
     - core
     - 410
     - 198.4
     - 139.7
     - 85.3
     - 52.5
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (out)
     - core
     - 410
     - 192.0
     - 107.4
     - 67.2
     - 44.4
   * - ``m_axis_tready`` (in)
     - core
     - 365
     - 116.0
     - 51.0
     - 32.6
     - 24.5
   * - ``m_axi_arready``, ``m_axi_r*`` but ``rready`` (in)
     - mc
     - 625
     - 354.5
     - 25.7
     - 20.1
     - 11.7
   * - ``m_axi_ar*``, ``m_axi_rready`` (out)
     - mc
     - 625
     - 381.4
     - 64.6
     - 36.2
     - 18.4
   * - ``scan_in`` (in)
     - core, mc
     - 365, 625 (shift 4,000)
     - 229.8
     - 67.0
     - 38.8
     - 22.7
   * - ``scan_out`` (out)
     - core, mc
     - 410, 625 (shift 4,000)
     - 199.6
     - 106.7
     - 64.0
     - 39.3

The worst boundary hold slack at FF is 11.7 ps, on the AXI inputs
(``m_axi_arready`` and the read channel). Flat timing of a block inside its top
can read 4 to 6 ps less hold than the block alone on ASAP7, so the top should
count on no more than about 6 ps at those inputs.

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
the hold uncertainty and about a sixth of the smallest boundary hold slack
(11.7 ps at FF). On the signoff-1 layout the largest difference at any corner
was 0.64 ps (SS, late clock-to-output of ``m_axi_araddr[11]``). A copy of the
route-4 FF model with the rising hold arc of ``m_axi_rdata[7]`` lowered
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
their drops add. Sign-off's drop check in signoff-1, with every M9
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
     - signoff-1, ``check-idle-power``
   * - standard cells, clocks running and no block in flight
     - 0.95 mW
     - signoff-1, ``check-idle-power``
   * - whole block, full load
     - 86.7 mW (estimate)
     - signoff-1, sign-off power check
   * - of that, the 14 macros
     - 73.6 mW (estimate)
     - signoff-1, sign-off power check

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
shift mode), with both clocks running. Both must be asserted at power-up,
because a reset alone leaves the other domain in the state that earlier
resets and traffic left there. Release is synchronized inside the block, and the first beat of each stream may be presented in the first cycle
after a reset ends. :doc:`interface` (Resets) gives what each reset does.
