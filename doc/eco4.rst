Release 1.6 fix
===============

Release 1.6 changes how the compact delivers a poisoned line. A line whose
first beat has an error response is delivered as zero in full, where release
1.1's rule zeroes each beat by its own response only (Winneba-SGE
specification, Release 1.6). The change is made as a fix after tape-out
would be made: on release 1.5's routed layout, with release 1.5's spare
cells, in the metal and via layers alone. No cell is added, removed, moved or
resized, and the fill stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - level
     - ``sge_compact-eco4``
   * - configuration
     - ``signoff/sge_compact_eco4.toml``, with the compact's locked limits
   * - start
     - release 1.5's final layout, ``build/compact/eco3/2_finish``
   * - RTL and bench
     - release 1.3's, with ``eco/eco4_rtl.patch`` and ``eco/eco4_bench.patch``
       on top, in a copy under ``build/eco4/src``
   * - build folder
     - ``build/compact/eco4``
   * - scripts
     - ``flow/eco4_patch.tcl`` and ``flow/eco4_finish.tcl``, with the
       connection list ``flow/eco4_spares.txt``
   * - make targets
     - ``compact-eco4``, ``compact-eco4-checks``, ``compact-eco4-handoff``,
       ``compact-eco4-picture``

Function
--------

``sge_mc_read`` gains one register, ``first_error``. It loads at every take
of a beat: with the beat's error (a response other than OKAY) when the beat
is a line's first, and with 0 when it is the second. The memory side's
synchronous reset clears it. At the take of a second beat the data is zeroed
when ``first_error`` is set, as it already is for a fill or for the beat's
own error response. The register loads 0 on a second beat, rather than
holding, because that is the next state that the spare gates build, and the
sign-off equivalence compares the fixed netlist with the RTL register by
register (review finding M1).

Terms in release 1.5's netlist
------------------------------

The terms were read from release 1.5's final netlist
(``build/compact/eco3/2_finish.v``) by tracing the fanout of the read unit's
registers. The control terms lie near the second-beat register, at about
(205, 123) um, and the zero term lies by the data gates of the skid buffer
at about (206, 59) um, beside the return FIFO.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - term
     - net
     - source
   * - second-beat state, inverted
     - ``_023210_``
     - ``QN`` of ``u_mc_read.second``
   * - take of a first beat
     - ``_044817_``
     - AND2 of ``_023210_`` and the take, which feeds the second-beat
       register's next state
   * - take
     - ``_036879_``
     - NOR2 ``remap9673``, read the same way from the second-beat register's
       next state
   * - memory-side reset, inverted
     - ``net1630``
     - inverter ``rebuffer1630`` behind ``u_reset_ctrl.mc_rst``
   * - beat passes
     - ``_026821_``
     - AND4 ``_064570_``: no fill pending and an OKAY response from the
       source that the skid buffer's count selects
   * - skid buffer selected
     - ``net2341``
     - inverter ``rebuffer2341`` of the skid count's zero test

No net carries the response bits alone, because synthesis merged the
source multiplexer of the response into the zero term. The beat-passes net
serves instead. At a take no fill is pending, so at a take the net is low
exactly when the beat's response is an error.

The zero term reaches the 256 data gates through five pins. Four are loads
of ``_026821_``: three AND4 cells (``_064573_``, ``_064575_`` and
``_064579_``) that select the skid entries, and the inverter
``rebuffer10927``. The fifth is the capture register's select, the OR2
``_064578_``, whose inputs are ``net2341`` and ``net3580``, the inverted
term. ``net3580`` also feeds ``beat_error`` (the AO21 ``_082838_`` in front of
``u_return_fifo.error_store``), which must keep release 1.1's term, and its
start wire runs on M6 and M7. The new term therefore enters the OR2 through
its other input: ``net2341`` is replaced there by the skid select OR the new
term, which gives the same OR.

Logic on the spares
-------------------

The two clusters are 64 um apart, so the fix uses the group nearest each:
``spare_55_46`` at (202, 116.6) um for the new register and its next state,
and ``spare_54_31`` at (201, 66.7) um for the zero term. Two wires join them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - cell
     - kind
     - pins
     - function
   * - ``spare_55_46_nand0``
     - NAND2
     - ``_044817_``, ``eco4_pass_n``
     - ``eco4_load_n``, low at the take of a first beat with an error
   * - ``spare_55_46_oai1``
     - OAI22
     - ``_036879_``, ``eco4_first_error_n``; ``eco4_load_n`` twice
     - ``eco4_hold``, the register's next state before reset
   * - ``spare_55_46_nand2``
     - NAND2
     - ``eco4_hold``, ``net1630``
     - ``eco4_next_n``
   * - ``spare_55_46_inv0``
     - INV
     - ``eco4_next_n``
     - ``eco4_next``, to ``D``
   * - ``spare_55_46_flop1``
     - SDFHx1
     - ``CLK`` on ``clknet_leaf_13__025059_``, ``SE`` on ``net335``, ``SI``
       on ``_021853_``
     - ``QN`` is ``eco4_first_error_n``
   * - ``spare_55_46_nor1``
     - NOR2
     - ``_023210_``, ``eco4_first_error_n``
     - ``eco4_second_error``, a second beat of a poisoned line
   * - ``spare_54_31_inv2``
     - INV
     - ``_026821_``
     - ``eco4_pass_n``
   * - ``spare_54_31_nor3``
     - NOR2
     - ``eco4_pass_n``, ``eco4_second_error``
     - ``eco4_pass``, the new beat-passes term
   * - ``spare_54_31_nor1``
     - NOR2
     - ``net2341``, ``eco4_second_error``
     - ``eco4_capture_zero_n``
   * - ``spare_54_31_inv0``
     - INV
     - ``eco4_capture_zero_n``
     - ``eco4_capture_zero``, to ``_064578_`` pin A

The four loads of ``_026821_`` named above move to ``eco4_pass``. In all,
the fix takes three NOR2, three inverters, two NAND2, one OAI22 and one
``SDFHx1``. ``flow/eco4_spares.txt`` lists every pin, and the spare check
reads it.

``SDFHx1`` has only an inverted output (review finding M2). The flop stores
the true bit, so that its next state is the RTL register's, and its ``QN``
goes straight to the NOR2 and the OAI22, which take the bit inverted. No
inverter follows ``QN``. The OAI22 with both B inputs on ``eco4_load_n``
gives the take multiplexer in one cell: its output is high when a first beat
with an error is taken, or when no beat is taken and the bit is set.

Each group keeps at least one free cell of every kind. ``spare_55_46``
keeps one flop, one OAI22, two NAND2, three NOR2, three inverters and all of
its AOI22, buffers and XOR. ``spare_54_31`` keeps two inverters, two NOR2
and every other cell. A hold repair on the fix would take a buffer of either
group.

Clock and scan
--------------

The flop's clock joins ``clknet_leaf_13__025059_``, a leaf of the read
unit's gated clock (``unit_clk`` of ``sge_mc_read``). The bit is written only
at a take, when that gate is open. The leaf's buffer is at (210.7, 117.2) um,
and its 16 sinks include the second-beat and fill registers, so the flop
shares their clock arrival.

The flop joins the ``mc_clk`` chain, the chain from ``scan_in[15]``, which
grows from 1,788 to 1,789 flops. Its ``SE`` goes on ``net335``, the
``scan_en`` net with a load nearest the flop. The link that it lengthens
least is ``u_mc_read.g_skid[1].entry[222]`` to
``u_mc_read.g_skid[2].entry[247]`` (1.5 um), but the second of those is
clocked behind its skid entry gate, later than leaf 13. The first reading of
the patched netlist by the sign-off command (run eco4-1) timed that link at
-3.0 ps of hold at FF in both modes, where the clock's early and late
spread puts the entry flop's edge 23 ps after the spare flop's. The fix therefore takes the link
that it lengthens least between two flops of leaf 13,
``u_mc_read.skid_write_index[0]`` to ``u_mc_read.skid_write_index[1]``
(10.2 um longer). The chain's ends do not change, and no chain ends on a
synchronizer's first stage.

Layers
------

The flow routes signals on M2 to M7 and clocks on M4 to M7, and M1 carries no
routed wire, so a new pin is reached by a V1 via from M2. The patch stage
writes the layers of the start wire of every net that changes
(``reports/eco4_start_layers.txt``). They are M2 to M5, with the V1 vias at
the pins, for all 13 nets. The fix is therefore routed with signals on M2 to
M5 and clocks on M4 and M5, and M6 to M9 with V5 to V9 are frozen.

The sign-off command counts a V1 via under M1, so the 21 new pin connections
show as M1 changes although no M1 shape changes. M1 is therefore not frozen
by the command. The finish stage stops instead if any routed net has a
wire or patch on M1, and the hand-off compares the M1 mask with release
1.5's (Integration notes, Release 1.6).

The first attempt moved the capture register's select to a new net on the
pin that ``net3580`` drives. That net's start wire runs from (205.3, 123.3)
to (206.0, 59.6) um on M6 and M7, and routed again on M2 to M5 it changed
M6, M7, V5 and V6. The fix was mapped again onto the OR2's other input
(Terms in release 1.5's netlist, above).

Nets routed again
-----------------

Only nets whose pins change are routed. Every other wire is held, and the
finish stage stops if the length or the shape count of any held wire
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kind
     - nets
   * - signals that gain or lose a pin
     - ``_026821_``, ``_023210_``, ``_044817_``, ``_036879_``, ``net1630``,
       ``net2341``
   * - clock leaf, scan link, scan enable
     - ``clknet_leaf_13__025059_``, ``_021853_``, ``net335``
   * - tie nets that lose the used inputs
     - ``spare_54_31_tie1``, ``spare_54_31_tie3``, ``spare_55_46_tie1``,
       ``spare_55_46_tie2``
   * - new nets
     - ``eco4_pass_n``, ``eco4_pass``, ``eco4_second_error``,
       ``eco4_capture_zero_n``, ``eco4_capture_zero``, ``eco4_load_n``,
       ``eco4_hold``, ``eco4_next_n``, ``eco4_next``,
       ``eco4_first_error_n``

That is 23 nets, 13 of release 1.5 and 10 new. The goals in the
configuration follow: cells added, removed, moved and resized 0 each, and at
most 23 nets rerouted.

ECO stages
----------

``make compact-eco4`` runs two stages on release 1.5's final database:

#. ``flow/eco4_patch.tcl`` connects every pin of ``flow/eco4_spares.txt``,
   which cuts the used inputs from their tie nets, and takes out the start
   wire of every net that gains or loses a pin. It writes the list of nets
   to route (``eco4_nets.txt``) and stops if a listed cell or pin is not
   there, if a net is left with fewer than two pins, or if the cell count
   differs from the start's.
#. ``flow/eco4_finish.tcl`` holds every other net (do-not-touch, wires
   fixed) and routes the listed nets on the open layers, globally and then
   in detail. It stops if a held wire changed, if a listed net has no wire,
   if a routed net has a wire on M1 or if the router or the final check
   leaves a marker. Nothing is placed, so the fill is untouched and the rows
   stay full.

The GDS is written from the final DEF as for the earlier releases.

Sign-off
--------

The sign-off command pairs ``spare_55_46_flop1`` with the RTL's
``first_error`` as a renamed register, with no setting, and its ``equiv``
and ``rtl`` checks prove every register's next state. The project's own
equivalence with the patched RTL (``make compact-eco4-equivalence``) needs
the pair named, since the synthesis hints that guide it name the register
by its RTL name: ``flow/eco4_registers.txt`` gives the flop.

The two spare cells in series add 83 ps to the zero term's worst path into
the return FIFO's write data, which keeps +313.7 ps at SS. The new flop's
data input has +632.6 ps of setup at SS and +41.5 ps of hold at FF. The
figures, and the comparison with release 1.5, are those of run eco4-1.
