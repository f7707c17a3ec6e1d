Release 1.3 ECO
===============

Release 1.3 changes how the crossing logic leaves reset (Winneba-SGE
specification, Release 1.3). Each side now leaves its crossing hold on the
other side's pointers-cleared status, where up to release 1.2 it tested the
other side's pointers for zero through synchronizers that have no reset. The
change is one functional ECO, eco2, made by the same script on the two
signed-off layouts that carry the fault: release 1.1's final layout, for
DDR5-6400, and the DDR5-8000 grade's. Ports, pins, clocks, port budgets and
throughput stay as they are in each part.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - part
     - starts from
     - level
     - clocks
   * - DDR5-6400, release 1.3
     - ``build/eco1/layout/2_finish``, release 1.1's final layout
     - ``sge-eco2``
     - 909 and 1,250 ps
   * - DDR5-8000, release 1.3
     - ``build/ddr5_8000/layout/10_finish``, the grade's final layout
     - ``sge_ddr5_8000-eco2``
     - 800 and 1,000 ps

The change
----------

The RTL change is ``eco/eco2_rtl.patch``, applied after release 1.1's
patches. In the netlist it touches only ``u_reset_ctrl`` and the four
peer-zero comparators of the FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - register or logic
     - clock
     - change
   * - ``u_reset_ctrl.core_status``
     - ``core_clk``
     - new, the core's pointers-cleared status
   * - ``u_reset_ctrl.u_status_sync.stage1``, ``.stage2``
     - ``mc_clk``
     - new, its two-flop synchronizer, cleared by the memory side's crossing
       reset
   * - ``u_reset_ctrl.mc_hold``
     - ``mc_clk``
     - released on the synchronized status in place of the two zero tests
   * - ``u_reset_ctrl.core_hold``
     - ``core_clk``
     - released on ``core_cleared`` and the synchronized ready level alone
   * - ``u_reset_ctrl.u_ready_sync.stage1``, ``.stage2``
     - ``core_clk``
     - cleared by the core's crossing reset
   * - peer-zero comparators of ``u_ar_fifo`` and ``u_return_fifo``
     - both
     - removed, since nothing reads them

Method
------

``make eco2`` and ``make grade-eco2`` build each part from committed files,
as release 1.1's ECO is built (Release 1.1 ECO, Method), with these
differences.

#. The copy in ``build/eco2/src`` takes ``eco/rtl.patch``,
   ``eco/bench.patch``, ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch`` in
   that order, and the release synthesis script makes ``build/eco2/synth``.
   Both parts take that one netlist, as the grade took release 1.1's.
#. ``flow/eco_cones.py`` compares each start's final netlist with it. A
   register of the new netlist that the layout lacks is a new register: its
   data input is a changed point, and its clock is that of the layout
   register that shares its clock net in the new netlist. With new
   registers, the search for a single signal is skipped, and the changed
   points' cones are copied, which are small here.
#. ``flow/eco2_patch.tcl`` adds each new register as the kit's scan flop. Its
   clock pin joins the leaf net of the nearest flop of the same clock root,
   so that it lands within that domain's arrivals, and its scan input and
   output join a chain of its own domain at the link between two flops of
   that domain that it lengthens least. Chain ends are not touched, so no
   chain ends on the synchronizer's first stage. The cones, the moved
   points, the sweep of dead logic, the placement with every start cell
   locked, the held repair and the incremental routing follow release 1.1's
   script.
#. ``flow/eco2_finish.tcl`` times both modes at SS and FF on the extracted
   layout, repairs for at most three rounds with every start cell held, and
   reports each new flop's clock arrival against its domain's. Fill, the
   router's rule check and the views follow.

The scripts are the same for both parts. Each part's build gives them its
own start, technology set-up, constraints and stage margins.

Estimate and goals
------------------

The size of the edit was estimated before the first ECO run from the two
netlists: three flops and about nine cone cells in the new netlist, about 16
cells of the start netlist that feed only the changed points, so about 16
cells added with some repair buffers and 16 removed. Release 1.1's ECO showed
that the rerouted nets include those of removed cells, so about 80 nets
were expected to be routed again. The goals of both configurations
(``signoff/sge_eco2.toml`` and ``signoff/sge_ddr5_8000_eco2.toml``) allow
about four times that.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - goal
     - from
   * - ``cells_added``
     - 60 or fewer
     - about 12 cells and 3 flops, and repair buffers
   * - ``cells_removed``
     - 60 or fewer
     - about 16 cells of the old comparators and holds
   * - ``cells_moved``
     - 0
     - every start cell is locked while new cells are legalized
   * - ``nets_rerouted``
     - 300 or fewer
     - about 80 nets and the neighbours that the router takes up

Frozen items
------------

Each configuration compares its final layout with its start's final DEF and
keeps ports, pins, pin order, outline, placement and clock tree. The
placement item counts a removed cell, and the clock tree item an added
flop, so the removed cells and the three new flops are listed under
``except`` with that reason. No start cell moves and no clock buffer
changes.

The starts stay as they are
---------------------------

Release 1.1's and the grade's RTL, testbench, constraints and layout
scripts are unchanged, and the ECO's stages read their final databases
without writing them. Their builds and sign-off configurations stay as they
were, so ``make`` still builds releases 1.0, 1.1 and 1.2.
