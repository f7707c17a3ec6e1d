Winneba-SGE project checks
==========================

Four targets of the block are not measured by the sign-off command, so the
project judges them with its own scripts in ``checks/``: the 16 scan chains
shift, no control output is unknown once a reset has acted, at most 35% of the
cells are SLVT, and at least 90% of the flops sit behind clock gates. Each
script prints its figure in one line and exits non-zero on a miss and whenever
it cannot judge (a missing or unreadable netlist, a statement that it cannot
parse, a simulator failure, or a bench that does not end with its own PASS
line).

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 20 10

   * - make target
     - scripts
     - reads (make variable, default)
     - figure
     - passes at
   * - ``check-scan``
     - ``checks/scan_shift.tcl``, ``tests/scan_shift_tb.sv``
     - ``SCAN_NETLIST``, ``layout/6_place.v``
     - ``scan_chains_passed``
     - 16 of 16
   * - ``check-xprop``
     - ``checks/reset_x.tcl``, ``tests/reset_x_tb.sv``
     - ``XPROP_SOURCES``, the RTL
     - ``unknown_control_outputs``
     - 0
   * - ``check-slvt``
     - ``checks/slvt_share.tcl``
     - ``SLVT_NETLIST``, ``layout/6_place.v``
     - ``slvt_percent``
     - 35 or less
   * - ``check-gating``
     - ``checks/clock_gating.tcl``
     - ``GATING_NETLIST``, ``synth/sge.v``
     - ``gated_flop_percent``
     - 90 or more

Each netlist variable also takes the routed netlist once the layout writes it.
The two simulations run in the simulator named in ``tools/``, in four states,
without timing, and work in ``build/checks``.

Netlists
--------

``checks/netlist.tcl`` reads one flat module, as synthesis and the layout's
netlist step write it: instances, bus pins given as concatenations, and
assignments. A statement or connection that it cannot read stops the check.
Pin directions come from the output pin names of the kit's cells (``Y``,
``QN``, ``Q``, ``GCLK``, ``CON``, ``SN``, ``H``, ``L``).

Simulation models
-----------------

The kit ships Verilog models of its RVT cells only. The LVT and SLVT models
are the RVT ones renamed, since the three flavours have the same functions,
and the file is written into ``build/checks`` at each run. The macros use the
models in ``models/``. The RTL needs the cell models too, because the clock
gate wrapper instantiates the kit's ``ICGx1``.

Scan shift
----------

The chains are traced in the netlist itself. From each ``scan_in`` bit the
script follows the net through buffers, hold buffers, inverters and
assignments to the next ``SI`` pin, and from that flop's ``QN`` onward, until
it reaches the ``scan_out`` bit of the same index. A net that reaches two scan
loads or none, a chain that ends on another port, loops or holds no flop, and
a scan flop on no chain all fail before the simulation. Every scan flop of
ASAP7 has only ``QN``, so a chain inverts when it holds an odd number of
flops and inverters. The length and polarity of each chain go into a package
for the bench.

The bench holds ``scan_en`` high and both resets inactive, and runs both
clocks at the 10 ns shift period. Every chain gets its own pseudo-random
stream for its length plus 160 cycles, and each ``scan_out`` must show the
bit that went in exactly its chain's length of edges before, inverted where
the chain inverts, for 160 bits. A chain that is one flop longer or shorter,
of the other polarity, or that comes out on another chain's port, fails.

Not covered: capture, so neither the functional ``D`` paths nor the release
of ``scan_en`` are simulated. Shift timing is judged by sign-off's shift mode,
not here. There is no test generation or fault coverage.

Reset from an unknown state
---------------------------

The bench holds three copies of the engine, each from an all-unknown start,
with the inputs idle (valid low, ready high). Each reset is held for 24 ns,
longer than 16 cycles of either clock at its functional period. An output is
read at the falling edge of its own clock and is judged from the second edge
of its own clock after its own domain's reset is asserted, and from the fifth
after the other domain's reset, as the interface specification states under
Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - copy
     - resets
     - outputs judged
     - until
   * - both
     - ``core_rst_n``, then ``mc_rst_n`` 0.53 ns later; after 64 idle
       cycles ``core_rst_n`` alone, then ``mc_rst_n`` alone
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axi_arvalid``, ``m_axi_rready``
     - the end of the run
   * - core alone
     - ``core_rst_n``
     - the four ``core_clk`` outputs
     - the release
   * - mc alone
     - ``mc_rst_n``
     - ``m_axi_arvalid``, ``m_axi_rready``, and from the fifth ``core_clk``
       edge ``s_axis_tready`` and ``m_axis_tvalid``
     - the release

The copies with one reset are judged only while it is held, because the
domain that was never reset stays unknown. The figure counts each output of
each copy that was seen unknown once judged. ``XPROP_SOURCES`` takes a netlist
in place of the RTL.

Not covered: resets during traffic, so unknown values from a block in flight
or from a RAM read during reset are not seen; the data and address outputs;
and phase relations of the clocks other than the one of the bench.

SLVT share
----------

The share is the count of cells whose name ends in ``_ASAP7_75t_SL`` over all
cells of the kit. Taps, fillers and decaps are left out, and so are the
design's macros. A master that is neither a kit cell nor a macro of
``design.json`` stops the check. The share is by count, as the limit is
stated, and says nothing of area or leakage.

Clock gating
------------

The clock pin of every flop (``DFF*`` and ``SDF*`` cells, latches excluded)
is followed back through buffers, inverters, hold buffers and assignments to
the first clock gate (``ICG*``) or to a port. A gate whose enable is tied to a
constant, or any other cell on the way, such as a multiplexer, stops the
check. The figure is the share of flops that reach a gate.

Not covered: how often a gate is closed, which the idle power figure of
sign-off shows, and gates behind one another, which count once.

Bad inputs
----------

Each check was seen to fail on these inputs. ``tests/corrupt.tcl`` rewrites
the first line that matches a pattern into a copy.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - check
     - input
     - result
   * - ``check-scan``
     - the placed netlist with the scan enable of its first scan flop tied
       low: ``tclsh tests/corrupt.tcl build/layout/6_place.v
       build/bad/6_place.v '\.SE\(\w+\)' ".SE(1'b0)"``, then ``make
       check-scan SCAN_NETLIST=build/bad/6_place.v``
     - ``scan_chains_passed 15 of 16``, chain 1 fails
   * - ``check-xprop``
     - ``rtl/sge_ingress.sv`` without the reset of ``tready_q``, made by
       ``tests/corrupt.tcl`` with the pattern ``tready_q <= 1'b0;`` and put
       in its place in ``XPROP_SOURCES``
     - ``s_axis_tready`` unknown after the second edge
   * - ``check-slvt``
     - ``tests/cases/slvt_heavy.v``
     - ``slvt_percent 50.0``
   * - ``check-gating``
     - ``tests/cases/ungated.v``
     - ``gated_flop_percent 33.3``
