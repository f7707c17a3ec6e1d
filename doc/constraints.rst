Constraints
===========

The block has two asynchronous clocks, ``core_clk`` and ``mc_clk``, and two
modes. In functional mode (``constraints/func.sdc``) ``scan_en`` is held low
and both clocks run at their specified periods. In scan shift mode
(``constraints/shift.sdc``) ``scan_en`` is held high, which also opens every
clock gate, and both clocks run at 10 ns. Capture runs at functional speed and
is covered by the functional constraints. Both files are read unchanged by
synthesis, by every layout stage and by sign-off. They use the units of the
ASAP7 libraries (ps and fF), and they name only ports, clocks and library
cells, because sign-off reads the layout flat.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - clock
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
     - registers
   * - ``core_clk``
     - 909 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
     - all logic, every macro but the write side of the return FIFO
   * - ``mc_clk``
     - 1,250 ps
     - 10,000 ps
     - 38 ps
     - 8 ps
     - AR and R ports, ``sge_mc_read``, write side of the return FIFO

The uncertainties are the specification's. A flow stage adds its setup margin
(below) to the setup uncertainty through the Tcl variable ``setup_margin``,
which sign-off leaves unset. Clocks are ideal in the files; the layout stages
propagate them once the tree is built.

On-chip variation is a derate of 5% early and late on every cell and net. The
four SRAM macros have typical views only, so their cell delays are derated by
10% instead, and every figure that rests on them is an estimate.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers
(``at_mean_arrival``), so that a port path does not pay for the clock tree
twice. Each input has its maximum delay and a minimum of 0, and each output
has its maximum delay and a minimum of 0, which keeps hold checked at every
clocked port. The time left inside the block is the period less the budget
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - ports
     - clock
     - input
     - output
     - left inside the block (func)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``m_axis_tready``
     - core
     - 365 ps
     -
     - 517 ps to the port registers
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``s_axis_tready``
     - core
     -
     - 410 ps
     - 472 ps from the port registers
   * - ``m_axi_ar*``, ``m_axi_r*``
     - mc
     - 625 ps
     - 625 ps
     - 587 ps each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core
     - 365 ps
     - 410 ps
     - as the streams; shift 4,000 ps each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - mc
     - 625 ps
     - 625 ps
     - as the AXI ports; shift 4,000 ps each way

The specification sets the data directions of the three interfaces. The ready
signals run the other way and get the budget of their interface in that
direction: ``m_axis_tready`` as an input at 365 ps and ``s_axis_tready`` as an
output at 410 ps. Chains 0 to 14 are stitched on ``core_clk`` and chain 15 on
``mc_clk``. In functional mode the scan ports carry no data, but the first and
last flop of each chain are still timed, so they take the budgets of the
streams. In shift mode the tester and the top-level scan routing get 4 ns on
each side of the block, which leaves 2 ns inside. The functional ports keep
their functional budgets in shift mode.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, which
stands for the neighbouring block's port buffer within the drive limit of 8.
Every output carries 5 fF, the input of such a buffer (about 1 fF) and 20 um
of M4 or M5 wire at about 0.18 fF/um.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - exception
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` (func), ``1`` (shift)
     - the mode itself; ``scan_en`` also drives the test enable of every
       clock gate
   * - ``set_max_delay 800 -ignore_clock_latency`` from ``core_clk`` to
       ``mc_clk`` and back
     - bounds every crossing: the Gray pointers of both FIFOs, the held
       address FIFO words and return FIFO error bits, and the ready status.
       A ``core_clk`` pointer steps every 909 ps, so its bits must arrive
       within less than one step of each other, and 800 ps leaves 109 ps for
       the spread of the launching flops. One bound serves both directions.
   * - ``set_false_path -hold`` between the two clocks
     - the receiving side reads only through synchronizers or after a
       synchronized pointer, so no hold relation exists
   * - ``set_max_delay 800 -ignore_clock_latency`` from ``core_rst_n`` and
       ``mc_rst_n``
     - both resets are asserted asynchronously and reach only the clear pins
       of the reset synchronizers in both domains, under the crossing bound
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``mc_rst_n``
     - release is timed by the synchronizers

No clock groups and no full false paths are used, so every crossing keeps a
bound. Both modes keep the same crossing exceptions, because the functional
crossings are still in place while shifting.

Technology set-up
-----------------

``flow/tech/kit.tcl`` builds the set-up in ``build/tech`` from the installed
platform and PDK: LEF, Liberty for SS, TT and FF, GDS and CDL of each
threshold flavour, the don't-use lists and the wire values. Nothing of the
kit is copied into the repository. Setup is closed at SS (maximum RC) and hold
at SS and FF (minimum RC).

LVT carries most of the logic and the flops. SLVT takes the late paths, at
most 35% of the cells. At SS and 100 C an SLVT inverter is about a sixth
faster than LVT and leaks about six times as much, so it is kept to the paths
that need it. RVT takes what has slack to spare and the hold cells.

``flow/tech/dont_use.tcl`` gives each don't-use pattern with its reason. It
bars the fractional-drive cells (as the platform does, for routing
congestion), the flops without a scan twin of the same polarity
(``DFFHQx4``), the falling-edge flops and the large DC clock gates
everywhere; and, in synthesis only, the scan flops, the latches and the
``HB`` delay cells, which hold repair may use in layout.

Wire values before routing are fitted per layer to the extracted layout of
route-4, and the flow document (:doc:`flow`) gives them with the fit and the
correlation figures.

Stage margins
-------------

Each stage repairs against a setup uncertainty raised by its margin, which
covers the loss of worst slack measured from that stage to the extracted
layout. The margins are 20 ps for synthesis and the floorplan, 65 ps for
placement, 25 ps for the clock tree and 20 ps for the global route, and the
flow document (:doc:`flow`) derives them from route-5.

Hold repair keeps 5 ps beyond the 8 ps hold uncertainty from the clock tree
on, because repair sees several corners in one session while sign-off times
one at a time.

DDR5-8000 grade
---------------

The DDR5-8000 grade has files of its own, ``constraints/ddr5_8000/func.sdc``
and ``constraints/ddr5_8000/shift.sdc``, which the grade's layout stages and
its sign-off configuration read in place of the two above. They differ from
release 1.1's in the functional clock periods and in the bound of the
crossings and reset inputs, and in nothing else. Uncertainties, drivers,
loads, derates, the budgets and their reference to the mean clock arrival are
those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.1
     - DDR5-8000 grade
   * - ``core_clk`` period (func)
     - 909 ps
     - 800 ps
   * - ``mc_clk`` period (func)
     - 1,250 ps
     - 1,000 ps
   * - index stream and ``m_axis_tready`` input, core scan inputs
     - 365 ps, 517 ps left inside
     - 365 ps, 408 ps left inside
   * - gathered stream and ``s_axis_tready`` output, core scan outputs
     - 410 ps, 472 ps left inside
     - 410 ps, 363 ps left inside
   * - AXI read channels and chain 15, each way
     - 625 ps, 587 ps left inside
     - 625 ps, 337 ps left inside
   * - crossing and reset bound, func and shift
     - 800 ps
     - 704 ps

The budgets stay at release 1.1's picoseconds because they stand for the
host fabric's and the memory controller's clock-to-output and wire, which do
not shrink with this block's period. The time left inside the block
therefore falls by the whole change of period, 109 ps on the ``core_clk``
ports and 250 ps on the AXI ports. Run grade-1 read release 1.1's layout with
the budgets scaled by the period instead (321, 361 and 500 ps), which the
grade does not use.

The crossing bound keeps 88% of the core period. A ``core_clk`` pointer steps
every 800 ps, so its bits must arrive within one step of each other, and
704 ps leaves 96 ps for the spread of the launching flops. The reset inputs
take the same bound. The grade's shift file differs from release 1.1's only
in these bounds, because the functional crossings stay in place while
shifting.

The grade's stages add margins of their own (``flow/tech/margins_ddr5_8000.tcl``),
which the flow document (:doc:`flow`) derives from release 1.1's losses.
``make grade-timing`` also reads the grade's functional file, to time a
routed layout at the grade's clocks.
