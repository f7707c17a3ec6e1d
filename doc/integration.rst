Integration notes
=================

``sge`` is delivered as a hard block for the memory-expansion controller, which
places four copies, one per DDR5 subchannel. This page gives what chip
integration needs to place, connect and time one copy. The ports and their
behaviour are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``, from the routed layout of ``make``. The figures of
:doc:`specification` and the README come from that layout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - ``sge.gds``
     - layout, streamed with the kit's layer map, cells kept as instances
   * - ``sge.lef``
     - abstract: outline, pins, obstructions on M1 to M7, supply pins on M9
   * - ``sge_ss.lib``, ``sge_tt.lib``, ``sge_ff.lib``
     - timing models, each written in a session with only that corner
       loaded, from the constraints with an ideal drive on every input so
       that no driving cell is counted into the arcs
   * - ``sge.v``
     - final netlist
   * - ``sge.spef``
     - extracted parasitics (ASAP7 has one set of RC rules for every
       corner)
   * - ``sge_func.sdc``, ``sge_shift.sdc``
     - the block's constraints by mode

Clocks and resets
-----------------

``core_clk`` (909 ps) and ``mc_clk`` (1,250 ps) are asynchronous to each
other, and every path between them inside the block is bounded at 800 ps. The
top must not time them together. In scan shift both run at 10 ns with
``scan_en`` high. ``core_rst_n`` and ``mc_rst_n`` may be driven from any
source, asynchronously, and must be held low for at least 16 cycles of each
clock.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - budget inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``core_clk``
     - inputs arrive 365 ps after the edge
   * - ``s_axis_tready``
     - ``core_clk``
     - output, 410 ps left outside
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     - outputs, 410 ps left outside
   * - ``m_axis_tready``
     - ``core_clk``
     - input arrives 365 ps after the edge
   * - ``m_axi_*``
     - ``mc_clk``
     - 625 ps each way

Every stream and AXI output is driven from a register, ``s_axis_tready``
included, and every input is registered at the port. ``m_axis_tready`` reaches
only the packer's output and skid registers and a few control flops.

Power
-----

The block has one supply pair, VDD and VSS, joined to a mesh on M8 and M9 that
the top feeds from its bumps. Signals use M1 to M7 only, so the top may route
over the block on M8 and M9 between the block's straps. The static drop
limit of 3% is shared between the block and the top, because their drops add.
