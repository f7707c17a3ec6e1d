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
is off: the aspect ratio, the 52% sizing from the netlist (within 0.5 points),
the pin edge of every macro, the channel width, the cluster's place, the halos,
the channel density, the pin spans above, the routing layers against the
limits, the M8 and M9 mesh, and the 16 chains, each traced from ``scan_in`` to
``scan_out`` within one clock, with every scan flop on a chain.
