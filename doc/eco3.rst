Release 1.5 spares
==================

Release 1.5 adds groups of spare cells to the compact's routed layout, so
that a logic fix after tape-out can be made in the metal and via layers
alone. No cell of release 1.4 moves or goes away, and no wire of release 1.4
changes. Function, synthesized netlist, timing constraints, ports, pins,
outline and macro places are release 1.4's (Winneba-SGE specification,
Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - level
     - ``sge_compact-eco3``
   * - configuration
     - ``signoff/sge_compact_eco3.toml``, with the compact's locked limits
   * - start
     - release 1.4's final layout, ``build/compact/layout/10_finish``
   * - build folder
     - ``build/compact/eco3``
   * - scripts
     - ``flow/eco3_plan.py``, ``flow/eco3_patch.tcl``,
       ``flow/eco3_finish.tcl``, settings in ``flow/spares.json``
   * - make targets
     - ``compact-eco3``, ``compact-eco3-checks``, ``compact-eco3-handoff``

Group mix
---------

Each group holds the cells below, all in the LVT flavour. None is on the
don't-use list of the layout stages (``flow/tech/dont_use.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - cell
     - count
     - inputs
     - reason
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 4 each
     - the design's own register, which is 23,362 of the 61,529 cells of
       the 1.3 synthesized netlist; a fix that adds state can join a chain
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 1
     - the second most used function (10,020 inverters); the x2 drive
       serves a fix wire that runs some microns
   * - ``BUFx4f_ASAP7_75t_L``
     - 2
     - 1
     - drive for a fix that loads a long net or a high fanout
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - 2
     - with the NOR, any function in a few levels
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - 2
     - as the NAND (914 NOR2 in the netlist)
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - 4
     - one level of AND-OR, the form of the AO and OA cells that make most
       of the netlist's logic (6,862 OA332, 5,961 AO32, 1,570 AO221)
   * - ``OAI22x1_ASAP7_75t_L``
     - 2
     - 4
     - the OR-AND twin (778 OAI22 in the netlist)
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 2
     - a compare or parity term; the smallest XOR that the don't-use list
       allows, since ``*xp*`` bars ``XOR2xp5``

The 21 logic cells have 48 inputs. Most of the design's cells are RVT
(58,564 of the 61,529), so a spare in LVT is one step faster than the logic
that it would patch, which helps a fix on a path that met its period in
RVT. Its leakage is counted by the idle power check (Checks, below).

Ties
----

Every spare input is held low by a ``TIELOx1_ASAP7_75t_L`` of its own group,
never by a rail, so that a later fix frees an input by cutting the tie net
in metal. One tie cell serves at most 12 inputs, so a group has four. Whole
cells go to a tie, largest input counts first, each to the tie with the most
room:

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - tie net
     - cells
     - inputs
   * - ``tie0``
     - ``flop0``, ``oai0``, ``nor0``, ``xor0``
     - 12
   * - ``tie1``
     - ``flop1``, ``oai1``, ``nor1``, ``inv0``, ``inv3``
     - 12
   * - ``tie2``
     - ``aoi0``, ``nand0``, ``nand2``, ``nor2``, ``inv1``, ``buf0``
     - 12
   * - ``tie3``
     - ``aoi1``, ``nand1``, ``nand3``, ``nor3``, ``inv2``, ``buf1``
     - 12

A group is thus 25 cells, 194 sites, 2.829 um2. Each tie cell is placed
with its group, so each tie net stays within the group's three rows.
Outputs stay open. The flops' ``CLK``, ``D``, ``SI`` and ``SE`` are tied
like the other inputs, and the spare flops are on no scan chain, so the
design keeps its 16 chains.

Names
-----

Cells are ``spare_<column>_<row>_<cell>`` and tie nets
``spare_<column>_<row>_tie<n>``, where column and row number the groups'
points from west to east and from south to north and ``<cell>`` is one of
``flop0``, ``flop1``, ``inv0`` to ``inv3``, ``buf0``, ``buf1``, ``nand0`` to
``nand3``, ``nor0`` to ``nor3``, ``aoi0``, ``aoi1``, ``oai0``, ``oai1``,
``xor0`` and ``tielo0`` to ``tielo3``. The tie cells are ``tielo<n>`` rather
than ``tie<n>`` because a cell and a net of one name stop the sign-off
command's netlist reader. The one pattern ``spare*`` finds every cell and net
of the release, for the sign-off exceptions and the checks.

Placement rules
---------------

The rows of release 1.4's final layout hold 22,463 um2, and the fill on
them (``FILLER*`` and ``DECAP*``) may give way to spares. Every other cell,
tap and macro stays, and a spare never goes into a macro's 2 um halo or a
hold-buffer blockage of the compact's floorplan (``3_pdn.def``, since
placement removes the blockages). A group must lie in a box of at most
12 um by three rows, centred on its point in x and within 1 um of it in y,
and every point of the rows must lie within 25 um (Manhattan) of the
farthest cell corner of some whole group. No region may gain more than one
point of density from the spares. The regions are those of the floorplan
check (channel, west, east and band, found from the run buffers), measured
on release 1.4's final layout:

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 18 18

   * - region
     - box (um)
     - rows (um2)
     - release 1.4
     - cap
   * - channel
     - 93.98 to 134.98, 54.70 to 152.28
     - 3,994
     - 61.37%
     - 62.37%
   * - west
     - 1.08 to 56.73, 52.70 to 152.28
     - 5,539
     - 61.92%
     - 62.92%
   * - east
     - 172.23 to 227.88, 52.70 to 152.28
     - 3,555
     - 61.28%
     - 62.28%
   * - band
     - 1.08 to 227.88, 1.08 to 52.70
     - 9,293
     - 61.30%
     - 62.30%

One point of the channel is 40 um2, which is 14 groups of 2.829 um2.

A staggered lattice was tried first, as the plan proposes: points on rows
19 um apart, 38 um apart along a row, alternate rows offset by 19 um, so
that a group whose farthest cell lies about 6 um from its point reaches
25 um. A point on a macro moved along its row away from the channel, one on
a pin strip away from its macro, and a point with no room within 6 um was
dropped. Built per region, or once over the core, at radii of 19 to 24 um,
every such lattice took the east region to within 0.1 point of its cap
(+0.90 to +0.98 points) before the rows were covered, because the points
that fall on the position maps and the return FIFO move into the east
region's few free rows. The rows west of the return FIFO could then not be
reached within the cap. Built over the core without the cap, the lattice
gave 75 groups, and the floorplan check then read the east region at 62.56%,
1.28 points over release 1.4's. A lattice also
cannot keep the channel's groups on its centre line, as the plan asks: the
channel's rows are 41 um wide, so a group on the centre line reaches the
rows' edges only if it lies within about 2 um of the edge point in y, which
would take some 21 groups, 1.5 points.

The groups are therefore placed by a greedy cover, which
``flow/spares.json`` selects (``"lattice": "none"``):

#. The farthest point of the rows from every whole group placed so far is
   found, sampling every site edge at every quarter row.
#. Round it, every place on a grid of 1.08 um by three rows within 24 um
   is tried. A group is packed into the free sites of the box there, widest
   cells first, each cell as near the box's centre as it fits. The flop and
   the XOR have metal 2 of their own, so they go only where none of it
   comes within 0.02 um of a start wire across the track or 0.06 um along
   it.
#. Of the places whose group reaches the farthest point within the reach
   less 3 um, and keeps every region it touches under its cap, the one
   that reaches the most other open points is taken.

This repeats until every sampled point lies within 24.93 um of a whole
group. The 0.07 um margin covers the half site and eighth of a row that a
point may lie beyond the samples. No group crosses into the channel from
outside, and the channel's groups are its own.

ECO stages
----------

``make compact-eco3`` runs three steps on release 1.4's final database, in
passes:

#. ``flow/eco3_plan.py`` reads release 1.4's final DEF, the hold-buffer
   blockages of its floorplan DEF and ``flow/spares.json``, and writes
   ``spares.tcl``: each spare cell with its master, site and orientation, and
   each tie net with its loads. It prints the derivation into ``plan.log``.
#. ``flow/eco3_patch.tcl`` takes out the fill under each spare cell, places
   the cells, joins their supply pins and creates the tie nets. This is
   ``1_patch``, the first ECO netlist and DEF.
#. ``flow/eco3_finish.tcl`` routes the tie nets with every signal net of
   the start held (``dont_touch`` and its wires ``FIXED``, so that the
   router neither moves nor reroutes them), puts fill back into the gaps
   beside the groups with the prefix ``ECO3_FILLER_``, and stops if any
   start net's wire changed, any tie net has no wire, or any routing
   marker is left. This is ``2_finish``.

With every start wire held, the router cannot reach a spare pin that the
start's metal 2 shuts in, and leaves a marker where a tie net has no room.
Each such spare cell's sites are then written to ``avoid.txt`` and the
groups are planned again, up to 12 passes. The router reports the pins
without access before it routes anything, so a pass with such pins takes
about 40 seconds.

The first clean build needed three passes (run eco3-1): 16 spare pins shut
in after the first, 4 after the second, and none with no marker after the
third, with 15 cell sites avoided. ``flow/eco3_avoid.txt`` holds those 15
sites, so that a build from the same start plans the third pass's groups at
once and routes them in one pass.

The result on release 1.4's final layout:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 24 22

   * - region
     - groups
     - spare cells (um2)
     - density
     - cap
   * - channel
     - 13
     - 36.8
     - 61.37% to 62.28%
     - 62.37%
   * - west
     - 14
     - 39.6
     - 61.92% to 62.63%
     - 62.92%
   * - east
     - 11
     - 31.1
     - 61.28% to 62.16%
     - 62.28%
   * - band
     - 32
     - 90.5
     - 61.30% to 62.27%
     - 62.30%

Groups are counted by their points and densities by the floorplan check on
the ECO's final layout. In all, 70 groups, 1,750 cells and 198.0 um2, with
280 tie nets; the widest group is 10.26 um, and the farthest point of the
rows lies 24.87 um from a whole group (the spare check). That is more than
the plan's estimate of 45 to 60 groups, because the rows between the
permutation banks, beside the return FIFO and along the channel's edges
each need groups of their own, and because a group settles where it finds
room rather than on an ideal point.

Goals
-----

The goals on the frozen figures are set from the plan above before the
first sign-off run: ``cells_added`` equal to the group count times 25,
``cells_removed`` 0, ``cells_moved`` 0 and no net of release 1.4 rerouted.
The tie nets are new nets and are counted with the cells added. The
sign-off command counts a net that the start lacks as rerouted, and
``except`` does not take it out of that figure, so ``nets_rerouted`` reads
280, the tie nets, four a group (run eco3-1). The goal is therefore written
on ``nets_rerouted - 4 * cells_added / 25``, the nets rerouted beyond the
tie nets, with a bound of 0. The finish stage's own comparison of every
start net's wire backs it: none changed. The fill that the ECO
takes out and puts back is not counted by these figures (release 1.3's ECO
did the same).

First reading by the sign-off command
-------------------------------------

The first ECO netlist and DEF (``1_patch``, before the tie nets were
routed) were read by the logic and timing groups of the command, with
``signoff run signoff/sge_compact_eco3.toml -D stage=1_patch --only
logic,timing``, before anything else was built on them (run eco3-1).

- The first such reading stopped every logic item with an error of the
  command's netlist reader: the tie cells were then named
  ``spare_<column>_<row>_tie<n>``, like their nets. They are now ``tielo<n>``.
- With that mended, every logic and timing item passed but parasitics, which
  failed on the 300 unrouted tie nets, as expected before routing.
- A spare flop with its clock tied low is not read as an unclocked register
  or an unconstrained endpoint: ``constrained`` (``check_setup``) and
  ``clocks`` passed, since the tied clock pin carries a constant and no
  clock.
- ``frozen`` counts each spare flop as a change of the clock tree and of the
  logic (150 each on that plan), which ``except = ["spare*"]`` allows, and
  nothing else.
- ``equiv`` and ``rtl`` passed with the spare flops in the netlist: they are
  registers that no output reads. The project's own equivalence check
  (``make compact-eco3-equivalence``) drops them with the fill and taps.
- ``structure`` found no constant output or unread input among the spares:
  their open outputs drive no net, and the tie nets are the ties' own. No
  ``[[allow]]`` entry was needed, so the configuration lists none.

Later metal-only fixes
----------------------

A fix that uses the spares changes only the routing layers M1 to M7 and the
vias V1 to V6 between them. The cells, taps and fill stay where they are,
because the sign-off command's ``base_layers`` item counts fill. Its
configuration keeps ``base_layers`` in ``[frozen]``.

- A spare gate is used by cutting its tie net at the input that the fix
  needs and routing the fix's net to that pin. Its output is then routed to
  its loads.
- A spare flop joins a clock leaf by cutting ``CLK`` off its tie net and
  routing it to the nearest leaf net of its domain's tree
  (``clknet_leaf_*``), whose arrival must lie inside that domain's spread,
  as for release 1.3's new flops.
- It joins a scan chain by cutting ``SI`` and ``SE`` off the tie net,
  joining ``SE`` to the ``scan_en`` tree and inserting the flop at the link
  of a chain of its own clock that it lengthens least. No chain may end on a
  synchronizer's first stage, and the design keeps 16 chains.
- A tie cell left with no load stays, and its net is removed.
