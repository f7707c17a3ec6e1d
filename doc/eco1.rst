Release 1.1 ECO
===============

Release 1.1 changes one rule of the interface: every element taken from a
returned beat whose ``m_axi_rresp`` is not OKAY is delivered as zero (Winneba-SGE
interface, Read errors). Ports, pins, clocks, port budgets and throughput stay
as in release 1.0. The change is made as a functional ECO on the 1.0 layout,
so that the 1.0 database stays the start of every 1.1 build and the
edit is small enough to be checked against it.

Where the zeroing sits
----------------------

Two places can zero the data of a failed read. Their figures below were read
on the 1.0 final layout (run signoff-1) with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - memory side, ahead of the return buffer
     - core side, behind the return buffer
   * - registers whose data change
     - the 256 write-data registers of the return buffer's macros, in
       ``mc_clk``
     - the 256 ``ret_data`` registers, in ``core_clk``
   * - response at that point
     - at hand: the skid buffer of ``u_mc_read`` already selects the beat's
       response with its data, and the fill of a short line already zeroes
       the data there
     - not at hand: the buffer keeps one error bit for a beat, which also
       flags an early or a missing RLAST, whose data must pass. A second bit
       for each of the 64 entries and its three read stages would be needed
   * - new registers
     - none
     - 67, which change the clock tree and the list of crossings
   * - worst setup slack into those registers (SS)
     - 566.4 ps of a 1,250 ps period
     - 255.2 ps of a 909 ps period
   * - worst hold slack into them (FF)
     - 28.8 ps
     - 24.7 ps
   * - place
     - next to the return buffer's macros, at the bottom right of the die,
       where the old cones free their room
     - between the macros and the scatter unit, the densest part of the core

The zeroing sits on the memory side. The condition that zeroes a fill is
widened to a fill or an error response, so only the select of the data into
the return buffer changes (``eco/rtl.patch``). The registers, the clock tree
and the crossings stay as they are, and the paths that change keep more than
half a period of setup slack.

Method
------

``make eco`` builds the ECO from committed files in these steps.

#. The patches of ``eco/`` are applied to a copy of the RTL and testbench in
   ``build/eco1/src``, and ``eco/design.py`` writes the design description of
   the copy.
#. The copy is synthesized by the 1.0 synthesis rule and script into
   ``build/eco1/synth``.
#. ``flow/eco_cones.py`` compares the 1.0 final netlist with the 1.1 netlist.
   Registers, clock gates, macros and ports are matched by name, the logic
   between them is simulated on 2,048 random words, and every data input of a
   register, gate or macro and every output port whose words differ is a
   changed point. The scan outputs are left out, since synthesis ties them
   low and the chains drive them in the layout.
#. The script then looks for the smallest edit that gives every changed point
   the new words. First it tries one signal of the layout's logic that feeds
   only the changed points: a net together with its buffers and inverters.
   The words that the signal would have to carry are worked out bit by bit,
   and a net of the layout or of the new netlist that carries them is looked
   for, alone or through one two-input gate. The new netlist's cone of that
   net is copied, except where a net of the layout already carries the same
   words. Only when no such signal exists are the changed points' whole
   fan-in cones copied from the new netlist.
#. ``flow/eco1_patch.tcl`` works on the 1.0 final database. It inserts the
   copied cells, joined by name to the registers, macros, cells and ports of
   the layout, moves the rewired pins and the changed points to their new
   nets, and removes every combinational cell that no longer drives anything.
   Each new cell starts at the weighted mean of the cells that it connects
   to, and the legalizer then moves only new cells, since every other cell is
   locked. A repair of slew and load runs with every cell and net of the start
   held, the wires of the touched nets are taken up, and incremental global
   routing and detailed routing lay them again.
#. ``flow/eco1_finish.tcl`` extracts the layout and times it at SS and FF.
   Where an endpoint misses setup or hold, or a pin breaks a slew or load
   limit, a round of repair runs, again with every start cell and net held,
   and the nets of the changed cells are routed again, for at most three
   rounds. Fill, the router's design-rule check, the final DEF, netlist and
   SPEF follow, and ``flow/gds.py`` writes the GDS.

Equal random words do not prove two nets equal. The sign-off of the ECO does
that: its equivalence check compares the final netlist with the 1.1 netlist,
and its RTL check with the patched RTL. The script was seen to find no
changed point among the 26,945 points of the 1.0 final netlist against the
1.0 synthesized netlist, and to stop when a register of the new netlist has
no namesake in the layout.

For release 1.1 the search finds that the register ``fill_pending`` reaches the
256 changed points through five pins that feed nothing else. Those pins now
read the new netlist's ``!(fill_pending || source_resp != 0)`` and its
complement. The new netlist's cone of that net is one AND4 cell, whose other
three inputs are nets of the layout that already decode the response for the
error flag, and the complement takes an inverter. So the ECO adds two cells,
moves five pins and removes nothing.

Estimate and goals
------------------

The size of the edit was estimated before the first ECO run, for a copy of the
changed points' whole cones, from the two netlists: 793 cells in the new
cones, and 836 cells of the 1.0 final netlist that feed only the changed
points (847 in their cones, 11 of them shared with the error flag), so about
800 cells added and 840 removed. The nets to route again were estimated at
2,350: the 793 nets inside the new cones, about 1,300 nets of registers and
ports that the new cones read, and the 256 data inputs. No start cell should
move. The goals of the ECO's sign-off configuration
(``signoff/sge_eco1.toml``) follow from that estimate with room for the
repair's buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - goal
     - from
   * - ``cells_added``
     - 900 or fewer
     - 793 cone cells and up to about 100 buffers
   * - ``cells_removed``
     - 900 or fewer
     - 836 cells of the old cones
   * - ``cells_moved``
     - 0
     - every start cell is locked while new cells are legalized
   * - ``nets_rerouted``
     - 3,000 or fewer
     - 2,350 nets and the neighbours that the router takes up

The estimate left out that the figure counts the nets of removed cells too.
The whole-cone ECO (run eco1-2) rerouted 3,019 nets, 19 over the goal: 836
nets of the removed cones, 827 new ones and 1,359 that changed. The search
for a smaller edit, which the ECO now makes, came from that miss. Runs
eco1-1 to eco1-3 in ``runs/`` give the figures of each round.

Frozen items
------------

The ECO's configuration compares its final layout with the 1.0 final DEF and
keeps ports, pins, pin order, outline, clock tree and placement. The edit only
adds cells and moves pins, so no item needs an exception.

The 1.0 database stays the start
--------------------------------

The 1.0 RTL, testbench, constraints and layout scripts are unchanged, and the
ECO's stages read the 1.0 final database without writing it. ``make`` rebuilt
the 1.0 final DEF byte for byte: the DEF of a fresh build on 8 threads had the
same SHA-256 as the one of run signoff-1
(``2d0828ad81d5b76121780afee37dd6d42c500e870f45728f67fce74986d9fdd4``).
