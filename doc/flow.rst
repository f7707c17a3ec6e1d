Implementation flow
===================

The block is built by ``make`` from its RTL through synthesis and ten layout
stages to GDS. Everything that the stages know of the technology is built by
``flow/tech/kit.tcl`` from the installed ASAP7 platform and PDK into
``build/tech``, so no kit file is copied into the repository or edited. The
wire values that the stages use before routing, and the setup margin of each
stage, were measured on this block's own routed layouts. The next block takes
the set-up as it stands and measures its own wire values and margins once it
routes.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/kit.tcl``, which reads the files below and
stops on any that is missing or that no longer has the expected content. It
writes ``tech.sh``, whose variables reach every stage under the names of the
OpenROAD flow scripts, the uncompressed Liberty files, the wire values
(``rc.tcl``) and the don't-use report (``dont_use.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - item
     - files
     - variables
   * - Liberty, SS, TT and FF
     - NLDM views of the AO, OA, SIMPLE, INVBUF and SEQ groups in the LVT,
       SLVT and RVT flavours
     - ``SS_LIB_FILES``, ``TT_LIB_FILES``, ``FF_LIB_FILES``, ``LIB_FILES``
   * - macros
     - typical Liberty and LEF of ``fakeram7_64x256``, ``fakeram7_128x64``,
       ``fakeregfile_64x64`` and ``fakeregfile_128x64``, used at every corner
     - ``ADDITIONAL_LIBS``, ``ADDITIONAL_LEFS``
   * - LEF
     - ``asap7_tech_1x_201209.lef`` and the 1x cell LEF of each flavour
     - ``TECH_LEF``, ``SC_LEF``
   * - GDS and CDL
     - the cell GDS and CDL of each flavour
     - ``GDS_FILES``, ``CDL_FILES``
   * - tracks, DRC deck, layer map
     - the platform's ``make_tracks.tcl``, ``asap7.lydrc`` and ``asap7.lyt``
     - ``MAKE_TRACKS``, ``KLAYOUT_DRC_FILE``, ``KLAYOUT_TECH_FILE``
   * - extraction rules
     - the platform's ``rcx_patterns.rules``
     - ``RCX_RULES``
   * - wire values before routing
     - ``flow/tech/rc_fitted.tcl``, the platform's ``setRC.tcl`` and the
       extraction rules, merged as described below
     - ``SET_RC_TCL``

Setup is closed at SS and hold at SS and FF. The kit has one set of
extraction rules, so the same SPEF serves both corners.

Cell lists
----------

``flow/tech/dont_use.tcl`` gives each don't-use pattern, the stages that bar
it and the reason. A pattern that matches no cell of the kit stops the
set-up, and the last pattern that matches a cell decides.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 58

   * - pattern
     - barred in
     - cells
     - reason
   * - ``*xp*_ASAP7_75t_*``
     - all stages
     - 171
     - fractional-drive cells, barred by the platform to ease routing
       congestion
   * - ``*x1p*_ASAP7_75t_*``
     - all stages
     - 6
     - the x1p5 cells, barred with the fractional ones
   * - ``HB*_ASAP7_75t_*``
     - synthesis
     - 12
     - delay cells, which hold repair uses in layout, where one cell replaces
       a chain of ``BUFx2`` in front of a macro pin
   * - ``DFFHQx4_ASAP7_75t_*``
     - all stages
     - 3
     - no scan twin with a Q output (``SDFHx4`` drives QN only)
   * - ``DFFLQNx*``, ``DFFLQx4``
     - all stages
     - 12
     - falling-edge flops, and every register of the design takes the
       rising edge
   * - ``SDF*_ASAP7_75t_*``
     - synthesis
     - 24
     - scan flops are swapped in after the floorplan, and their mux must not
       serve as logic
   * - ``ICG*DC_ASAP7_75t_*``
     - all stages
     - 15
     - over twice the area of ``ICGx5`` for one more drive step, and the tree
       builder buffers behind a gate instead
   * - ``DHL*``, ``DLL*``
     - synthesis
     - 18
     - the design has no latch

The cells that the flow places by name or by role are below, with their use in
route-6.

.. list-table::
   :header-rows: 1
   :widths: 18 36 26 20

   * - role
     - cells
     - set in
     - route-6
   * - tie
     - ``TIEHIx1_ASAP7_75t_L`` (H), ``TIELOx1_ASAP7_75t_L`` (L)
     - ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``
     - 524 and 332
   * - tap
     - ``TAPCELL_ASAP7_75t_L``, every 25 um
     - ``TAP_CELL_NAME``, ``tap_distance``
     - 6,315
   * - fill
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1``, ``DECAPx2``, ``DECAPx4``,
       ``DECAPx6``, ``DECAPx10``, each in the flavour of its neighbours
     - ``FILL_CELLS``, widened to all three flavours by the finish stage
     - 106,420
   * - hold buffer
     - ``HB1xp67`` to ``HB4xp67`` in RVT for repair; ``BUFx2_ASAP7_75t_R``
       sizes the room kept free at the macro pins
     - ``HOLD_BUF_CELL``, don't-use list
     - 6,674 delay cells, 1 buffer
   * - clock buffer
     - ``BUFx2`` to ``BUFx24`` in RVT, chosen by the tree builder;
       ``BUFx6f_ASAP7_75t_R`` at each macro clock pin whose net has other loads
     - clock tree stage
     - 1,266
   * - clock gate
     - ``ICGx1_ASAP7_75t_R`` in ``sge_clock_gate``, resized by repair within
       ``ICGx1`` to ``ICGx5`` of all flavours
     - RTL wrapper, don't-use list
     - 441
   * - port buffer
     - ``BUFx2_ASAP7_75t_R`` at a port that still meets logic after hold
       repair
     - clock tree stage
     - 1

Wire values before routing
--------------------------

Synthesis and every layout stage before extraction estimate wires from
``SET_RC_TCL``. Placement prices a net by the length of its Steiner tree with
the signal values of ``set_wire_rc``. Global routing prices each route
segment by the ``set_layer_rc`` values of its layer, and the place-and-route
tool also prices clock trunks by the layers they will be routed on.

The values of M2 to M7, of the vias V1 to V6 and of signal and clock wires are
fitted to an extracted layout of this block by ``flow/tech/fit_rc.tcl``, which
writes the generated file ``flow/tech/rc_fitted.tcl``:

.. code-block:: text

   make fit-rc FIT_LAYOUT=BUILD/layout/10_finish.odb FIT_RUN=route-4

The fit reads every routed net of the database and the SPEF of the same
layout. For each net it takes the routed length on each layer, along the
centre lines of the wire paths, the number of vias on each cut layer, the
total capacitance from the SPEF (wire and coupling, with no pin capacitance,
since the SPEF carries none) and the sum of its resistors. Four least-squares
fits follow.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - values
     - model, over which nets
     - fit on route-4
   * - capacitance of M2 to M7
     - net capacitance as the sum of layer length times layer capacitance,
       over the 74,649 signal nets
     - fitted total 1.015 of extracted; per net on the 13,034 nets of 10 um
       or more, -17.5% to +32.7% (tenth to ninetieth percentile)
   * - resistance of M2 to M7 and V1 to V6
     - net resistance as layer lengths and via counts times their
       resistances, over the same nets
     - within 0.1% on every net of 10 um or more
   * - signal wires
     - capacitance and resistance of each signal net against the length of
       its Steiner tree as placement draws it on the same layout (73,775
       nets)
     - capacitance total 1.007, resistance total 0.754
   * - clock wires
     - the same over the 1,635 clock nets
     - capacitance total 0.988, resistance total 0.828

Resistance fits exactly, because extraction takes a fixed resistance per layer
and per via. Capacitance depends on the neighbours of each wire, so one value
per layer leaves the spread above. A single resistance per unit of tree length
cannot hold both the via stacks of short nets and the upper-layer runs of long
ones, hence the low totals of the last two rows, which are carried by the long
nets that decide wire delay.

M1 carries no routed wire, because signals route on M2 and up, so it keeps the
platform's resistance and takes the capacitance of M3, whose pitch and width
it shares. M8 and M9 carry power only and take their resistance from the
extraction rules. V7 and V8 keep the platform's values.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - layer
     - ohm/um
     - platform ohm/um
     - fF/um
     - platform fF/um
     - source
   * - M1
     - 70.4
     - 70.4
     - 0.167
     - (placeholder)
     - platform, capacitance of M3
   * - M2
     - 29.7
     - 46.2
     - 0.211
     - 0.185
     - fit, route-4
   * - M3
     - 31.3
     - 36.3
     - 0.167
     - 0.154
     - fit, route-4
   * - M4
     - 18.0
     - 20.3
     - 0.190
     - 0.189
     - fit, route-4
   * - M5
     - 19.0
     - 19.3
     - 0.166
     - 0.172
     - fit, route-4
   * - M6
     - 11.9
     - 11.9
     - 0.172
     - 0.176
     - fit, route-4
   * - M7
     - 12.5
     - 12.5
     - 0.158
     - 0.147
     - fit, route-4
   * - M8, M9
     - 8.4, 8.9
     -
     - 0
     -
     - extraction rules, power only
   * - signal wires
     - 34.3
     - 32.3
     - 0.181
     - 0.173
     - fit, route-4, per um of Steiner tree
   * - clock wires
     - 36.0
     - 51.4
     - 0.148
     - 0.145
     - fit, route-4, per um of Steiner tree

The fitted via resistances are 17.1, 17.0 and 17.1 ohm for V1 to V3, 11.7 ohm
for V4 and V5 and 8.1 ohm for V6, within 2% of the platform's.

Correlation
-----------

``make check-correlation`` times the 1,000 worst setup endpoints of a routed
layout on its extracted parasitics, then on an estimate from the given wire
values, and compares the data path delay of each (from the same startpoint to
the same endpoint). The specification asks for 900 of the 1,000 within 5% for
the placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - layout
     - wire values of its stages
     - placement, platform values
     - placement, fitted values
     - global routing, fitted values
   * - route-4
     - platform
     - 930 (median +0.9%)
     - 927 (+1.4%)
     - 984 (+1.5%)
   * - route-5
     - fitted
     - 935 (+0.4%)
     - 953 (+0.8%)
     - 987 (+0.9%)
   * - route-6
     - fitted, margins of route-5
     - 958 (-0.4%)
     - 950 (+0.0%)
     - 978 (+0.6%)

The global routing estimate of route-4 on the platform's values gave 988 of
1,000. Every figure meets the specification's 900. The fit moves the
placement figures little, and not always the same way, because the error of a
path follows the capacitance per um of its own nets, which one value per um
cannot follow. On route-4 the paths that placement overestimates by 10% and
more (clock gate enables of the packer, merger and run buffers, and counters
of the run former and scatter) have nets of 0.11 to 0.16 fF/um of tree, and those that it
underestimates by 6 to 9% (the element registers of the scatter banks) have
nets of 0.21 to 0.24 fF/um, where the wires are packed tighter.

The DDR5-8000 grade's stages use the same fitted values. On the grade's final
layout (run grade-3) the placement estimate puts 971 of the 1,000 paths within
5%, against 950 on release 1.1's layout (run signoff-2). The median is +0.7%,
and the tenth and ninetieth percentiles are -0.6% and +2.3%.

Stages
------

Each stage reads the database of the one before, ``tech.sh``,
``flow/settings.tcl`` and the functional constraints, and adds its setup
margin to the setup uncertainty of both clocks (Tcl variable
``setup_margin``, which the constraints read). A stage reruns when the content
of any of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 48 18

   * - stage
     - script
     - what it does, with its settings
     - setup margin
   * - synthesis
     - ``tools/synth.tcl``
     - RTL of ``design.json`` at SS, registers kept by name, scan flops and
       delay cells barred
     - 20 ps
   * - floorplan
     - ``flow/floorplan.tcl``
     - fixed outline of 252.072 by 168.750 um, macros by role with a 2 um
       halo and a 45 um merge channel, pins by edge, hold buffer room at the
       macro pins
     - 20 ps
   * - scan swap
     - ``flow/scan_swap.tcl``
     - flops to scan twins
     -
   * - power grid
     - ``flow/pdn.tcl``
     - M1 and M2 rails, M5 straps at 5.4 um, M8 straps 576 nm wide at 5 um,
       M9 at 10 um
     -
   * - global placement
     - ``flow/global_place.tcl``
     - timing-driven, density 0.62
     - placement's
   * - scan stitch
     - ``flow/scan_stitch.tcl``
     - 15 chains on ``core_clk`` and 1 on ``mc_clk``, by location
     -
   * - placement
     - ``flow/place.tcl``
     - port buffers, repair of slew, load and setup, legalization
     - 65 ps
   * - clock tree
     - ``flow/cts.tcl``
     - trees with a skew bound of 70 ps, macro clock pins on buffers of
       their own, repair of setup and of hold with 5 ps beyond the
       constraints
     - 25 ps
   * - route
     - ``flow/route.tcl``
     - global route on M2 to M7 (clocks M4 to M7) with a quarter of each
       layer held back, repair on global routes with 5 ps of hold margin,
       detailed route
     - 20 ps
   * - ECO
     - ``flow/eco.tcl``
     - repair on extracted wires where an end misses, then routing of the
       touched nets
     - none
   * - finish
     - ``flow/finish.tcl``
     - fill, design rules, extraction, final timing
     - none

The DDR5-8000 grade is built by the same scripts in a build folder of its own,
``build/ddr5_8000`` (``make grade-layout``), with make variables that point
them at the grade's inputs. ``NO_SYNTHESIS=1`` lays out release 1.1's
synthesized netlist and runs no synthesis. ``FUNC_SDC``, ``SHIFT_SDC`` and
``MARGINS_TCL`` name the grade's constraints and stage margins.
``GRADE_SETTINGS`` names ``flow/settings_ddr5_8000.tcl``, which is read after
``flow/settings.tcl`` and may override it, but sets nothing, since the
floorplan is release 1.1's. ``LIMITS_TOML`` names the grade's limits, from
which placement takes the macro powers of its drop estimate.

``PIN_REFERENCE_DEF`` names release 1.0's placed DEF, whose pins release 1.1
kept. The floorplan takes the layer, shape, place and status of every signal
pin from it, and the scan stitch leaves a fixed pin where it is. The pin
placer places each pin by the cells that it drives, so it follows the
netlist, and on the 1.1 netlist it put 673 of the 748 pins elsewhere, which
failed sign-off's frozen check of the grade's first layout (run grade-2).
The release builds leave ``NO_SYNTHESIS``, ``GRADE_SETTINGS``,
``LIMITS_TOML`` and ``PIN_REFERENCE_DEF`` empty, and their databases come out
as before.

Stage margins
-------------

A stage's margin must cover the loss of worst setup slack from that stage to
the extracted layout, which ``make check-margins`` measures for each clock.
It times each stage's database on that stage's own estimate without its
margin (synthesis and floorplan with no wires, placement with ideal clocks,
the clock tree stage on placement estimates and the route stage on global
routes) against the final layout on its SPEF.

Each margin is the worst loss of route-5 over both clocks, at least 0, plus an
allowance of 20 ps, rounded up to 5 ps. The allowance is the largest rise of
one stage's loss from route-4 to route-5 with both timed on the fitted values
(clock tree stage on ``core_clk``, from -18.2 ps to +1.8 ps), because a margin
must hold for the next layout and not only for the one it was measured on.
Synthesis and floorplan read far worse than the routed layout, because their
high-fanout nets are not yet buffered, so they get the allowance alone.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 15 15

   * - stage
     - loss on route-4
     - loss on route-5
     - loss on route-6
     - margin
     - margin of route-4
   * - synthesis
     - -31.3 ps
     - -183.2 ps
     - -257.5 ps
     - 20 ps
     - 65 ps
   * - floorplan
     - -50.3 ps
     - -202.2 ps
     - -277.5 ps
     - 20 ps
     - 90 ps
   * - placement
     - 51.0 ps
     - 43.2 ps
     - 41.9 ps
     - 65 ps
     - 40 ps
   * - clock tree
     - -7.2 ps
     - 1.8 ps
     - -1.4 ps
     - 25 ps
     - 20 ps
   * - global route
     - -3.4 ps
     - -3.4 ps
     - 0.7 ps
     - 20 ps
     - 10 ps

Each loss is the worst of the two clocks, timed on the wire values that the
layout's own stages used. Placement loses most on ``core_clk``, because it
times with ideal clocks: on route-6 the worst path (``u_scatter.map_read_ptr``
to ``u_scatter.loaded_read[2]``) is captured 61 ps earlier than it is
launched once the tree is in. Hold repair keeps 5 ps beyond the 8 ps hold
uncertainty from the clock tree stage on, because it sees both corners in one
session while sign-off times one at a time.

The DDR5-8000 grade has margins of its own (``flow/tech/margins_ddr5_8000.tcl``),
set before its first layout in the same way from release 1.1's losses (run
signoff-2): the worst loss over both clocks, at least 0, plus the allowance of
20 ps, rounded up to 5 ps. The losses are taken in picoseconds and not scaled
with the period, because they come from the clock tree and the wires, which do
not shrink with the clock. Synthesis and the floorplan take the allowance
alone, as in release 1.1, so no loss of release 1.1 is used for them. The
grade's own losses were measured on its final layout at 800 ps (run grade-3),
against a final setup slack of +60.5 ps on ``core_clk`` and +104.3 ps on
``mc_clk`` on the router's extraction, and every margin covers them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - stage
     - margin of release 1.1
     - loss of release 1.1
     - margin of the grade
     - loss at 800 ps, ``core_clk``
     - loss at 800 ps, ``mc_clk``
   * - synthesis
     - 20 ps
     -
     - 20 ps
     - -522.2 ps
     - -175.4 ps
   * - floorplan
     - 20 ps
     -
     - 20 ps
     - -577.0 ps
     - -194.1 ps
   * - placement
     - 65 ps
     - 41.9 ps (``core_clk``)
     - 65 ps
     - 42.7 ps
     - 46.9 ps
   * - clock tree
     - 25 ps
     - -1.4 ps (``mc_clk``)
     - 20 ps
     - -10.4 ps
     - 2.1 ps
   * - global route
     - 20 ps
     - 0.7 ps (``mc_clk``)
     - 25 ps
     - -15.2 ps
     - -1.6 ps

Release 1.1's margins of the clock tree and the global route were set from
route-5, and the grade's from release 1.1's own layout, which is why the two
trade places. Placement still loses most, now on both clocks, and keeps
about 18 ps of its margin.
