Floorplan
=========

The block is a 1.5 to 1 rectangle in which the data flows west to east along
the north half and back east to west along the south half. The four run
buffers form a cluster at the top centre around the merge channel, the return
FIFO and the permutation buffer sit in a band along the south edge, and both
streams enter and leave on the west edge while the AXI read channels sit on the
east edge. The outline is fixed, and the layout scripts in ``flow/`` find the
macros in the synthesized netlist by name and place them from the outline and
their sizes. ``flow/settings.tcl`` holds the settings that the scripts and the
floorplan check share.

Outline
-------

The outline was fixed at RTL freeze, and ``flow/floorplan.tcl`` sets the die
and core from the figures below, so a new synthesis does not move them. They
come from the synthesis at RTL freeze (``RUN_WIDTH`` 4, 61,396 cells), which
is the netlist of runs place-5 to route-4. The core is 1.5 times as wide as it
is high and sized so that the synthesized cell area, with every flop counted
as its scan twin, plus the macro area fills 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - synthesized cell area
     - 10,933 um2
     - netlist
   * - the same with flops as scan flops (SDFHx*)
     - 12,637 um2
     - netlist, 23,385 flops
   * - macro area
     - 9,007 um2
     - LEF outlines, table below
   * - core area at 52%
     - 41,623 um2
     - (12,637 + 9,007) / 0.52
   * - core height
     - 166.59 um
     - 617 rows of 0.27 um, from (41,623 / 1.5)\ :sup:`1/2` = 166.58 um
   * - core width
     - 249.912 um
     - 4,628 sites of 0.054 um, from 1.5 times the height (249.89 um)
   * - core area
     - 41,633 um2
     - 249.912 x 166.59 um
   * - die
     - 252.072 x 168.750 um
     - core plus 1.08 um (four rows) on each side

Rows and sites are rounded up, so the netlist fills 52.0% of the core. Tap
cells, the scan stitching and repair come on top, and after placement the
cells and macros cover 53.3% of the core (route-4). The floorplan check still
reads the synthesized netlist, so a netlist that no longer fills the fixed
core to 52% fails it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 16 32

   * - macro
     - count
     - size (um)
     - area (um2)
     - use
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - 6,224.4
     - run buffers
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.60
     - 722.3
     - position and offset map
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.00
     - 936.3
     - return FIFO
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 1,123.6
     - permutation buffer

Macro placement
---------------

Every pin of these macros lies on the west edge of the master, on M4, so a
macro can only turn its pins west (R0, MX) or east (MY, R180), and each one is
turned toward the logic that drives it. The macros are found by master name
and by the name of their wrapper instance (``*run*``, ``*map*``, ``*return*``,
``*perm*``), taken in name order, and fixed. Each keeps a halo of 2 um free of
rows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - macros
     - place (core, um)
     - orientation
     - reason
   * - run buffers 0 and 1
     - x 69.21, north edge down
     - MY, R180
     - west pair, pins east into the channel
   * - run buffers 2 and 3
     - x 147.46, north edge down
     - R0, MX
     - east pair, pins west into the channel
   * - map 0 and 1
     - x 184.71, y 69.00 and 94.63
     - MY
     - stacked east of the cluster, pins east toward the dedup and read issue
       logic, which writes them, and the scatter's map walk below them
   * - return FIFO 0 to 3
     - y 0, x 172.47 to 227.55
     - R0
     - a row by the R pins, pins west toward the scatter
   * - permutation banks 0 to 3
     - y 0, x 20.00 to 81.08
     - MY
     - a row east of the packer, pins east toward the scatter's bank queues

The run buffer cluster is flush with the north edge and centred. Its upper
pair is 46.80 um tall and the lower pair stands 4 um (two halos) below it, so
the cluster is 97.6 um tall and 111.5 um wide. The lower pair is also flipped
in y. The read data pins (``rd_out``) sit at the low end of each master's edge,
so the flip brings the read data of all four macros into a band of about 30 um
at the middle of the channel, where the merger's queues sit, and the write
data and address pins to the ends. The ingress, address unit and run former
take the 69 um west of the cluster by the index stream pins, and the
``mc_clk`` logic lies along the east edge. The dedup, read issue and address
FIFO were planned for the region east of the cluster, but nothing holds them
there. In route-4 the median of their registers lies 58 to 79 um from the
west edge of the die, by the west pair, and the scatter fills the region east
of the cluster (median 204 um).

The south band under the cluster is 69.0 um tall. From east to west it holds a
14 um strip for the ``mc_clk`` logic by the R pins, the return FIFO row with
10 um between macros, the scatter, the permutation row with 12 um between
banks, and a 20 um strip for the packer by the gathered stream pins. Each gap
holds the registers at one pin edge and its hold buffers.

Merge channel
-------------

The channel between the two pairs is 45 um wide. It holds the registers at the
2,084 run buffer pins, their hold buffers, the merger and its queues (about
4,000 flops). At the 30 um of the first plan that content filled the channel
to 72% while the rest of the core averaged 29%. At 45 um the same content
fills about 48%, and the placed design of route-4 reaches 53.5% in the channel
rows. The floorplan check holds the channel below 65% at placement, which
leaves about seven points for the clock tree and repair before the 72% that
would not route. If global routing overflows in the channel, the merge network moves out
of it.

Hold buffer room
----------------

The fakeram inputs need about 50 ps of hold at every corner, which takes up to
five buffers an input once the clock tree is in. In front of the input pins of
every macro the floorplan lays a partial placement blockage at 50% density,
deep enough that its free half holds five hold buffers (``HOLD_BUF_CELL``) for
each input:

.. math::

   \text{depth} = \frac{5 \, n_\text{inputs} \, A_\text{buffer}}{0.5 \, h_\text{inputs}}

For a run buffer (265 inputs over 27.1 um, a 0.073 um2 buffer) that is 7.1 um.
The blockages steer global placement and repair. The legalizer refuses the tap
cells under them, so they are removed before detailed placement and the room
stays as placed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - edge
     - span (share of the edge, from its south or west end)
   * - ``s_axis_*``
     - west
     - 0.50 to 1.00
   * - ``m_axis_*``
     - west
     - 0 to 0.50
   * - ``m_axi_ar*``
     - east
     - 0.50 to 1.00
   * - ``m_axi_r*``
     - east
     - 0 to 0.50
   * - ``core_clk``, ``core_rst_n``
     - south
     - 0.40 to 0.60
   * - ``mc_clk``, ``mc_rst_n``
     - south
     - 0.85 to 1.00
   * - ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - south
     - whole edge, each scan pin below the end of its chain

Pins on the west and east edges are on M4, those on the south edge on M5. The
placer puts each pin within its span for the shortest wires.

Power grid
----------

Signal wires use M2 to M7 (M1 stays inside the cells) and the clock tree M4 to
M7. M8 and M9 carry
power only, as a mesh whose M9 straps are the block's supply pins. M6 and M7
carry no straps, so the mesh reaches the M5 straps through stacked vias.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 42

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - along rows
     - 0.018
     - 0.54 (rows)
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the rows and over every macro, joined to the macro's M4
       supply pins
   * - M8
     - horizontal
     - 0.576
     - 5
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10
     - mesh and supply pins

The vias between M5 and M8 have a cut pitch of 0.078 um, because the sign-off
deck wants 45 nm between V6 cuts where the LEF allows 34. The M8 to M9 vias
have a cut pitch of 0.114 um. The M6 pads of the M5 to M8 via stacks are as
tall as an M8 strap is wide, and the deck allows M6 no more than 640 nm
across (M6.W.2), so the M8 straps are 576 nm wide and twice as dense as the M9
ones. Sign-off's ir check on the routed layout, with the workload's
activity, reads a drop of 1.10% on VDD and 0.95% on VSS. At placement, with
1.6 um M8 straps at a 10 um pitch, with the macro powers of the
limits (4 mW a run buffer, 2 mW a map or permutation macro, 1.5 mW a return
FIFO macro), default activity (81 mW in all) and the M9 straps as sources, the
static drop is 0.83% on VDD and 0.93% on VSS. A mesh at a 20 um pitch dropped
4.5%, mostly at the macros.

Scan chains
-----------

After the floorplan every flop but those of the reset synchronizers, which
have an asynchronous reset and no scan twin, becomes the scan flop of the same
drive (``DFFHQNx*`` to ``SDFHx*``). The scan flops have only QN, like the
flops they replace, so each chain inverts from flop to flop. A flop with a Q
output would get an inverter ahead of D; the don't-use list keeps them out.
Every scan enable pin is wired to ``scan_en``, which repair buffers into a
tree.

After the first global placement the flops are stitched into 16 chains by
location. The clock of each flop is traced back through clock gates, buffers
and inverters to its port, and each chain stays within one clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops a chain
     - order
   * - 0 to 14
     - ``core_clk``
     - 1,439 or 1,440
     - vertical strips of equal count, west to east
   * - 15
     - ``mc_clk``
     - 1,786
     - all ``mc_clk`` flops

A chain climbs the west half of its strip in bands of 2.16 um, alternating in
direction, and comes back down the east half, so both ends lie near the south
edge, where its ``scan_in`` and ``scan_out`` pins are placed. A flop whose D
comes straight from a flop of the other clock (the first stage of a
synchronizer) never ends a chain. The ``scan_out`` ports, tied low in the RTL,
are taken from the last flop of each chain.

Floorplan check
---------------

``checks/floorplan.tcl`` reads the placed database and fails if any of these
is off: the aspect ratio, the sizing from the netlist against the settings'
utilization (within 0.5 points), the pin edge of every macro, the channel
width, the cluster's place, the halos, the channel density, the density of
each region outside the channel, the pin spans above, the routing layers
against the limits that ``LIMITS_TOML`` names (release 1.0's by default), the
M8 and M9 mesh, and the 16 chains, each traced from ``scan_in`` to
``scan_out`` within one clock, with every scan flop on a chain.

The regions come from ``flow/regions.tcl``, which finds them from the run
buffer cluster as placed: the channel between the pairs, the region west of
the cluster and the one east of it (each from the band's top to the core's),
and the south band under the cluster, whose top lies one halo below the
cluster. A region's density is the area of its cells (tap cells left out)
over its rows free of macros and halos, and the check holds each to
``region_density_limit`` (65%). Release 1.0's placed layout reads 42.2% west,
37.0% east and 44.4% in the band. ``make compact-region-case`` places the
compact in a core of about 90% of its own with the return FIFO kept in a row
along the south edge and the placer let to fill a bin to 92%
(``tests/cases/settings_compact_south.tcl``), and the check fails on the band
at 70.2% (and on the channel at 78.3%), which the target requires. In the
compact's own die the same south row did not take the band over the limit:
at the compact's placement density of 0.62 the placer moved the band's
excess into the east region (band 57.9%, east 59.0%), and at 0.80 the
channel went over first (67.9%, band 60.4%). The region budgets of the plan
assume that each unit stays in its release 1.0 region, which the placer
does not hold to; the east column is kept because it takes the return FIFO
logic and the memory side to the R pins.

Compact derivative (release 1.4)
--------------------------------

The compact lays out release 1.3's synthesized netlist afresh in a smaller
die for controllers that need the four engines in less area. Its settings
are ``flow/settings_compact.tcl``, read after ``flow/settings.tcl``; the
layout scripts, the kit's set-up, the don't-use list, the RC tables and the
stage margins are release 1.0's. The shrink is taken from the periphery: the
run buffer cluster, its orientations, the 45 um channel and the channel's
65% limit stay, so the one-cycle merge loop and the three-cycle run-buffer
read keep their placed lengths.

Outline
~~~~~~~

The die is sized from density. The cells outside the channel take about
11,000 um2 placed (release 1.0's placed layout: 10,903 um2 west, east and in
the band), so at about 60% they need about 18,300 um2 of free rows outside
the channel. With the channel and the macros with their halos that comes to
a core of about 34,300 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - quantity
     - value
     - source
   * - core height
     - 151.2 um
     - 560 rows of 0.27 um, from (34,300 / 1.5)\ :sup:`1/2` = 151.2 um
   * - core width
     - 226.8 um
     - 4,200 sites of 0.054 um, 1.5 times the height
   * - core area
     - 34,292 um2
     - 226.8 x 151.2 um
   * - die
     - 228.96 x 153.36 um, 35,113 um2
     - core plus 1.08 um (four rows) on each side; the goal is at most
       35,200 um2
   * - starting utilization
     - 63.1%
     - release 1.3's netlist with flops as their scan twins, and the macros,
       over the core (floorplan check)
   * - cluster and channel
     - 111.5 x 97.6 um, channel 45 um
     - as in release 1.0
   * - west and east of the cluster
     - 57.65 um each
     - (226.8 - 111.5) / 2
   * - south band under the cluster
     - 53.6 um
     - 151.2 - 97.6

Both the rows and the sites are whole numbers, so the floorplan script takes
the core as it is, and the settings carry 63.1% for the floorplan check.

Regions and budgets
~~~~~~~~~~~~~~~~~~~

Kept in release 1.0's places, the south band would hold the permutation row,
the return FIFO row, the scatter, the packer, the return FIFO logic and the
memory side, near 72% of its free rows at placement. The return FIFO
therefore leaves the band: its four macros stand in a column along the east
edge by the R pins, from the south edge up, one halo inside the core, with
their pins west (R0) and two halos between macros, since no logic sits
between them. The column is 124 um tall. Its pins face the return FIFO logic
and the memory side, which come out of the band with it, and the R and AR
pins behind it reach the logic over the macros on M5 to M7. The permutation
row, the packer's 20 um strip and the 12 um gaps stay as in release 1.0.

The budgets take release 1.0's placed cell area of each unit
(``make unit-areas``, which attributes each cell to a unit by its name or,
for a flat name, by the named cells on its nets) and move the units that
leave the band. Of the 1,836 um2 of return FIFO logic (934), memory side
(632) and address FIFO (270), the 42% beside the column below the band's top
stays in the band and 1,065 um2 go to the east region. The band then holds
4,932 um2, and the scatter, which had 1,915 um2 east of the cluster, must
give the band about 650 um2 and the west about 360 um2 to keep every region
near 60%.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 14 13 13

   * - region
     - free rows (um2)
     - content
     - budget (um2)
     - budget density
     - compact-1 at placement
   * - channel
     - 4,001
     - run buffer registers, the merger and its queues
     - 2,132
     - 53.3%
     - 2,284, 57.1%
   * - west
     - 5,542
     - ingress, address unit, run former, the merger's west part, a part of
       the scatter's bank queues
     - 3,182
     - 57.4%
     - 3,321, 59.9%
   * - east
     - 3,561
     - maps, return FIFO logic and memory side above the band, address FIFO
       by the AR pins, read issue and block control
     - 2,137
     - 60.0%
     - 2,037, 57.2%
   * - band
     - 9,307
     - permutation row, packer, scatter with its bank queues and line
       registers, the lower part of the return FIFO logic and memory side
     - 5,584
     - 60.0%
     - 5,510, 59.2%

In run compact-1 the placer put the units where the budget has them. The
return FIFO logic lies by the column (532 um2 east, 421 um2 in the band,
median at x 200, y 68 um of the core), the memory side likewise (398 and
275 um2), and the address FIFO, read issue and block control by the AR pins
in the east region's north (medians at y 127 to 139 um). The scatter has
3,634 um2 in the band, 826 um2 west and 158 um2 east.

Room in the band
~~~~~~~~~~~~~~~~

Net of halos the band leaves 16.0 um of rows above the permutation row
(53.6 - 2 - 33.6 - 2), and east of the row, where release 1.0 had the return
FIFO row, its whole height of 51.6 um. In run compact-1 the scatter's queues
of each bank (``u_scatter.g_bank[k]``, 1,058 cells and 379 um2 each) and its
line registers (``u_scatter.g_line[k]``, 514 cells and 187 um2 each) lie as
below, the middle 80% of each group's cells in core coordinates; the
permutation banks stand at x 20 to 89 um, y 0 to 33.6 um.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - group
     - middle 80% (x, y in um)
     - where
   * - bank 0 queues
     - 5 to 30, 58 to 81
     - above the band, in the west region's south
   * - bank 1 queues
     - 3 to 26, 24 to 54
     - the packer's strip and the rows above bank 0
   * - bank 2 queues
     - 32 to 48, 32 to 69
     - above banks 1 and 2, into the west region
   * - bank 3 queues
     - 54 to 86, 10 to 46
     - the gaps at banks 2 and 3 and the rows above them
   * - line registers 0 to 5
     - 114 to 190, 3 to 45
     - east of the permutation row, where the return FIFO row stood

Bank 3's queues, over which release 1.0's early placements had their worst
global-route spot, spread over about 1,150 um2 of rows, so they fill about a
third of them; the six line registers take 1,122 um2 of about 3,200 um2 east
of the row.

Kept from release 1.0
~~~~~~~~~~~~~~~~~~~~~

The halos, the hold-buffer blockages at the depths that the formula above
gives (west of the return FIFO column now, before its pins), the tap
distance, the power grid's layers, widths and pitches, the routing layers
(M2 to M7 for signals, M8 and M9 for power) and the 16 scan chains (15 on
``core_clk``, 1 on ``mc_clk``) are kept. The grid is not thinned, though the
power per area rises by about a fifth.

Pins
~~~~

Every pin keeps its edge, its share of the edge and so the order of release
1.3 (which is release 1.0's). The floorplan takes release 1.0's placed pins
(``PIN_REFERENCE_DEF``) and scales each one's place along its edge by the
ratio of the edges (0.9088 on the west and east edges, 0.9083 on the south),
on the nearest track of its layer; the script stops if two pins land on one
track. The scan pins come fixed from the reference, as for the grade. The
places are listed in the integration notes. Sign-off's frozen check holds the
ports and the edge and order of every pin to release 1.3's final layout, and
``make compact-compare-pins`` compares the two abstracts.

Placement and routing settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer's bin target (``place_density``) is set from the measured
densities: outside the channel the free rows hold cells at 59% on average
(10,868 um2 on 18,410 um2 in run compact-1), and a target of 0.62 is three
points above that average, so that logic can gather at its pins, and three
below the 65% region limit. The global router holds back a quarter of every
signal layer (``grt_layer_adjustment``), as release 1.0 does for its channel
at 53%. The compact's regions are at 57 to 60% at placement; its first
global route used that reserve on 205 gcells, and detailed routing closed
with no violations (run compact-1), so the reserve stays.
