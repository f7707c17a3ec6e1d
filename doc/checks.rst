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
     - ``checks/reset_x.tcl``, ``checks/reset_x_flops.tcl``,
       ``tests/reset_x_tb.sv``
     - ``XPROP_SOURCES``, the RTL
     - ``reset_x_failed_runs``
     - 0
   * - ``check-reset-block``
     - ``checks/reset_block.tcl`` and the bench
     - ``RESET_BLOCK_NETLIST``, ``layout/6_place.v``
     - ``blocks checked exactly``
     - 16 of 16, ``BENCH PASS``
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

The check runs on a netlist, normally a final one, at the clock periods that
``XPROP_ARGS`` gives as ``+period_ns`` and ``+mc_period_ns``. Each run is one
copy of the engine with idle inputs (valid low, ready high) and its own
``mc_clk``, started at an offset from ``core_clk``. Each reset is held for
19.2 cycles of the slower clock (24 ns at 909 and 1,250 ps), longer than the
specified 16 cycles of each clock, and every release instant is drawn within
one ``core_clk`` period from a printed seed (``XPROP_SEED``), so a run repeats.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - runs
     - ``mc_clk`` offsets
     - start and reset
   * - both resets
     - every 25 ps over one ``mc_clk`` period (50 at 1,250 ps, 40 at
       1,000 ps)
     - every flop unknown, as the simulator starts a netlist; both resets
       asserted and released together
   * - ``core_rst_n`` alone, ``mc_rst_n`` alone
     - eight, spread over one period
     - a full reset of both first, which must leave the engine idle; then the
       single reset, and at the fifth edge of each clock after its assertion
       every flop of the reset domain and every flop of the data
       synchronizers (``sge_sync`` and ``sge_sync_clear``) set unknown

The unknowns of a single-reset run are set only once both sides' crossing
logic is held, because before that edge the other domain still runs on the
values that its synchronizers hold, which are known in silicon, and an
unknown there would stand for a state that silicon cannot reach. The flops
of a domain are found by tracing every flop's clock pin through buffers,
inverters and clock gates to a clock port (``checks/reset_x_flops.tcl``). The
reset synchronizers, which have an asynchronous reset, keep their values.

Every control output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser``, ``m_axi_arvalid``, ``m_axi_rready``) is read at the falling
edge of its own clock, from the second edge after the reset or the unknowns
reached it to the end of the run, 64 cycles of the slower clock after the
release. ``s_axis_tready`` and ``m_axi_rready`` must also rise again after the
release, which catches a deadlock. The runs go side by side in one-thread
simulator processes, at most ``XPROP_PROCESSES`` at once, and a process that
gives no result fails the check. ``XPROP_OFFSETS`` runs only the listed
offsets, with the same release instants. The figure is the count of failed
runs. On RTL the domains cannot be listed, so the single-reset runs set only
the synchronizer registers unknown, by name.

``check-reset-block`` runs the bench's workload in four states on a netlist
that starts unknown: the bench's power-up releases both resets together with
every synchronizer unknown, and all 16 blocks are then checked in full. It
passes when the bench ends ``BENCH PASS``.

Not covered: the data and address outputs, and unknown values from a block
in flight or from a RAM read during a reset.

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
     - release 1.1's final netlist (``build/eco1/layout/2_finish.v``) at 909
       and 1,250 ps, and the grade's at 800 and 1,000 ps; a netlist without
       synchronizers, one without flops, an offset that is not in the table,
       a refused simulator option and a killed simulator process
     - 21 of 66 and 38 of 56 runs failed (run xprop-1); the others stop
       with a message and exit 1 or 2
   * - ``check-reset-block``
     - release 1.1's final netlist with the 1.3 bench
     - 0 blocks checked, the bench times out (run xprop-1)
   * - ``check-slvt``
     - ``tests/cases/slvt_heavy.v``
     - ``slvt_percent 50.0``
   * - ``check-gating``
     - ``tests/cases/ungated.v``
     - ``gated_flop_percent 33.3``
   * - ``check-scan``, with spares
     - two copies of release 1.5's final netlist: one with a spare flop put
       between two chained flops, one with a spare flop renamed outside
       ``spare_*``
     - "chain 2 runs through the spare flop spare_0_35_flop0, whose clock
       is tied low"; "1 on no chain, such as u_fix_flop0"; the gating
       check and the four-state check's flop list stop on both

Post-route checks
-----------------

Five more targets are judged on the routed layout: skew within each clock
domain, slew on the clock paths where the SDC limits it, standard-cell power
with the engine idle against full load, the agreement of the flow's wire
estimate with extraction, and the setup margin of each stage. They read the
final database and its extracted SPEF (``ROUTED``, by default
``build/layout/10_finish``) and fail on a miss, and also when an input is
missing, a report line cannot be read or a tool fails.

``make own-checks`` runs all nine checks of this document and ends with one
line for each: passed, FAILED, or not applicable with the reason that the
check gave. ``make signoff`` runs them on the final layout of the release 1.1
ECO (``make eco-checks``, with ``ROUTED`` set to
``build/eco1/layout/2_finish``, the patched RTL and the patched bench), and
on the DDR5-8000 grade's final layout (``make grade-checks``, with the
grade's constraints, its design description and workload for the idle power,
and the four-state reset on its final netlist at 800 ps and 1,000 ps).
``make signoff-1.0`` runs them on the 1.0 final layout.

.. list-table::
   :header-rows: 1
   :widths: 17 29 24 20 10

   * - make target
     - scripts
     - reads (make variable, default)
     - figure
     - passes at
   * - ``check-skew``
     - ``checks/clock_skew.tcl``
     - ``ROUTED``, ``SKEW_SDC``, ``constraints/func.sdc``
     - ``skew_ps CLOCK CORNER``
     - 80 or less
   * - ``check-clock-slew``
     - ``checks/clock_slew.tcl``
     - ``ROUTED``, ``SLEW_SDC``, ``constraints/*.sdc``
     - ``clock_slew_ps MODE CLOCK CORNER``
     - the SDC's limit
   * - ``check-idle-power``
     - ``checks/power_windows.tcl``, ``checks/idle_power.tcl``,
       ``tests/power_window_tb.sv``
     - ``POWER_NETLIST``, ``layout/10_finish.v``, and ``ROUTED``
     - ``idle_power_percent``
     - 15 or less
   * - ``check-correlation``
     - ``checks/rc_correlation.tcl``
     - ``ROUTED``, ``CORRELATION_RC``, ``tech/rc.tcl``
     - ``correlation_within_5_percent``
     - 900 of 1000
   * - ``check-margins``
     - ``checks/stage_margins.tcl``, ``checks/stage_slack.tcl``
     - ``MARGIN_STAGES``, the stage databases, and ``ROUTED``
     - ``margin_ps STAGE CLOCK``
     - loss at most the margin

The timing scripts run in the place-and-route tool named in ``tools/``, one
session each, with the Liberty files of ``tech.sh``. They also run in
OpenROAD on the DEF with the LEFs, in about ten times the time, except for
the global-route stage of ``check-margins`` (see below). Each reads the SPEF
before the SDC, because the SDC takes the port budgets from the tree's mean
arrival, which needs the wires. The tool's messages go to a log in ``build/checks`` and the
script's own lines to standard error. The procedures that every timing script uses
are in ``checks/timer.tcl``.

Clock skew
~~~~~~~~~~

Every edge-triggered register and every clock pin of a macro (``clk``,
``wclk`` and ``rclk``) is a sink of the clock that reaches it, and clock gates
are not. The arrival of the rising edge at each sink is taken midway between
early and late, as the stage reports and sign-off take it, with propagated
clocks and the extracted wires. The skew of a domain is its latest sink less
its earliest, at SS, TT and FF. A register on a falling edge stops the check,
since none is expected.

Not covered: the shift mode.

Clock-path slew
~~~~~~~~~~~~~~~

The check reads each SDC of ``SLEW_SDC`` and the files that it sources for
``set_max_transition`` on clocks, with ``-clock_path`` or without a path kind.
Where an SDC sets none, the check says so and measures nothing for that
mode. Where no SDC sets one, the check is not applicable, and ``make
signoff`` lists it as not applicable with that reason beside the checks that
passed or failed. Otherwise it follows each clock from its port through every cell that
the timer counts in the clock network (buffers, inverters, gates, muxes) to
the clock pins, and reads the rising and falling slew at every pin at SS, TT
and FF. A ``set_max_transition`` that it cannot read, such as one whose value
is a variable, stops the check. Neither SDC sets such a limit now.

Idle power
~~~~~~~~~~

The workload run of the testbench prints the bounds of a window at full load
(``load_start_ns``, ``load_end_ns``) and of one with the clocks running and
no block in flight (``idle_start_ns``, ``idle_end_ns``). Sign-off's own power
check counts activity over a single window, so the check simulates the final
netlist three times: the whole run, which must pass and gives the bounds, and
once for each window, with switching activity written as SAIF from the
window's start. ``tests/power_window_tb.sv`` holds the bench and ends the run
at the window's end. The netlist starts from a random state, as in sign-off's
gate simulation, and runs without delays, so glitches are not counted.

The activity of each net goes to all its pins, counted per period of the
fastest clock in the same file, so that no time unit has to agree between the
simulator and the timer. At least 95% of the pins must get an activity. Power
is read at TT, as sign-off reads it, with the extracted wires, and the
standard cells' share is the total less the macros. Nets that are unknown for
part of a window (RAM words never written) count by their known time.

RC correlation
~~~~~~~~~~~~~~

The 1,000 worst setup paths of the extracted layout, one for each endpoint,
are timed again on the flow's own estimate (``tech/rc.tcl``) of the same
placement, by endpoint. Each path is compared by its data path delay, the data
arrival less the arrival at the startpoint, so that clock latency and port
delays stay out. A path agrees where the estimate is within 5% of the
extracted delay. ``CORRELATION_ESTIMATE`` chooses the placement estimate
(default) or the global-route estimate. Since both sides share the final
netlist, the check judges the wire values alone and not the netlist changes
between stages.

Stage margins
~~~~~~~~~~~~~

Each stage of ``flow/tech/margins.tcl`` is timed again at SS on its own
database and estimate, without its margin: synthesis on its netlist without
wires, the floorplan on ``3_pdn`` without wires, placement and the clock tree
on the placement estimate (ideal clocks before the tree), and the global route
on the global routes that ``8_route`` keeps. OpenROAD reads the DEF, which
holds no global routes, so it cannot time that stage and the check fails
there. The loss of a stage is its worst setup slack
less that of the final extracted layout, for each clock, and the margin must
be at least the loss.

Synthesis and the floorplan are timed before any repair, so their slack lies
hundreds of picoseconds below the final one and their losses only show that
the later stages recover. A stage's slack here can differ from its own report
where the stage read its SDC before its wires, since the port budgets then
count from another register.

Results on the route-3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figures
   * - ``check-skew``
     - core_clk 63.0 ps at SS, 41.1 at TT, 33.2 at FF; mc_clk 15.5, 14.4
       and 15.9 ps. At SS the read clocks of the permutation RAMs are the
       earliest sinks (284.3 ps), 16 ps before the earliest register.
   * - ``check-clock-slew``
     - not applicable: no clock-path limit in ``func.sdc`` or ``shift.sdc``
   * - ``check-idle-power``
     - 4.1%: 21.05 mW under load (1,901 to 6,275 ns) and 0.87 mW idle
       (7,530 to 10,257 ns), standard cells at TT
   * - ``check-correlation``
     - 953 of 1000 on the placement estimate (median +1.2%, 90% of paths
       below +2.5%); 958 on the global-route estimate
   * - ``check-margins``
     - see below

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - stage
     - margin (ps)
     - core_clk slack (ps)
     - core_clk loss (ps)
     - mc_clk slack (ps)
     - mc_clk loss (ps)
   * - synthesis
     - 65
     - -352.7
     - -425.6
     - 177.0
     - -48.6
   * - floorplan
     - 90
     - -407.6
     - -480.5
     - 158.0
     - -67.6
   * - place
     - 40
     - 106.7
     - 33.7
     - 114.1
     - -111.5
   * - cts
     - 20
     - 40.2
     - -32.7
     - 192.9
     - -32.7
   * - grt
     - 10
     - 57.3
     - -15.6
     - 208.7
     - -16.9
   * - final, extracted
     -
     - 72.9
     -
     - 225.6
     -

Placement is the only stage that loses slack to the final layout, 33.7 ps of
its 40 ps margin on core_clk. The final core_clk slack here (72.9 ps) is
above the finish stage's own report (59.5 ps), which reads the SDC before the
extracted wires.

Bad inputs of the post-route checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - check
     - input
     - result
   * - ``check-skew``
     - the SPEF with the first wire resistance into a ``CLK`` pin set to
       900 kohm, which delays the permutation RAM's read data gate:
       ``tclsh tests/corrupt.tcl build/layout/10_finish.spef
       build/bad/10_finish.spef '^(\d+ \*\d+:\d+ \*\d+:CLK )[1-9]\d*\.\d+$'
       '\1900000'``, then ``make check-skew
       ROUTED_SPEF=build/bad/10_finish.spef``
     - ``skew_ps core_clk SS 1207.3``
   * - ``check-clock-slew``
     - ``make check-clock-slew SLEW_SDC=tests/cases/clock_slew_limit.sdc``,
       a limit of 20 ps on both clocks
     - ``clock_slew_ps clock_slew_limit core_clk SS 81.6 limit 20.0``,
       25,994 pins over
   * - ``check-idle-power``
     - the testbench with the idle window opened at the start of the load
       window: ``tclsh tests/corrupt.tcl tb/sge_tb.sv build/bad/sge_tb.sv
       'idle_start = \$realtime;' 'idle_start = block_end_ns[2];'``, named
       with the other bench files in ``POWER_BENCH``
     - ``idle_power_percent 60.1``
   * - ``check-correlation``
     - ``tech/rc.tcl`` with the signal wire capacitance doubled:
       ``tclsh tests/corrupt.tcl build/tech/rc.tcl build/bad/rc.tcl
       '(set_wire_rc -signal -resistance \S+ -capacitance )\S+'
       '\13.5E-01'``, then ``make check-correlation
       CORRELATION_RC=build/bad/rc.tcl``
     - ``correlation_within_5_percent 6 of 1000``
   * - ``check-margins``
     - ``flow/tech/margins.tcl`` with the placement margin at 20 ps:
       ``tclsh tests/corrupt.tcl flow/tech/margins.tcl build/bad/margins.tcl
       '^(set stage_setup_margin\(place\) )\d+$' '\120'``, then ``make
       check-margins MARGINS_TCL=build/bad/margins.tcl``
     - ``margin_ps place core_clk 20 loss_ps 33.7 short``

Timing models
-------------

``make check-liberty`` runs with ``make handoff`` and holds each hand-off
timing model to the block's own timing. At SS, TT and FF, with that corner
alone loaded, it times the routed layout with its SPEF and then the model in
a wrapper netlist, both with every clocked port at a delay of 0 against its
clock and no uncertainty, at two conditions (ideal input slew with a 5 fF
load, and 40 ps with 20 fF). For each port group it compares the rising and
falling setup and hold of the inputs and the late and early clock-to-output
of the outputs, port by port, and fails on any difference over 2 ps or on a
port that one side does not time. Both sides come from one timer and one
extraction, so only the interpolation of the model's tables is left, and
2 ps is a quarter of the hold uncertainty. The resets, which the block bounds
with ``set_max_delay``, and ``scan_en``, held by case analysis, are not
compared. On the release layout (run signoff-1) the largest difference over
the three corners was 0.64 ps.

It was seen to fail on a copy of the route-4 FF model with the rising hold
arc of ``m_axi_rdata[7]`` lowered by 10 ps (``make check-liberty
LIBERTY_DIR=`` the folder of the copy): it named that port, block 73.4 ps
against model 63.4 ps, and exited 1. A missing model fails too. A first
version that compared only the worse of rise and fall passed that copy, so
the edges are compared one by one.

On the compact's first layout (run compact-1) the check failed at every
corner on ``m_axi_rdata[230]``, whose pin had a 107 um wire to its only
load: the model's setup at 40 ps and 20 fF was 2.4 ps above the block's.
The model takes a port's wire as a lumped load, so a port must reach a
buffer by its pin; with each port buffer set at its pin (run compact-3) the
compact passes within 2.0 ps at SS, TT and FF.

Floorplan regions and pins
--------------------------

The floorplan check (:doc:`floorplan`, Floorplan check) holds each region
outside the merge channel (west and east of the run buffer cluster and the
south band) to ``region_density_limit`` (65%) at placement, from the regions
that ``flow/regions.tcl`` finds. ``make compact-region-case`` runs it on
``tests/cases/settings_compact_south.tcl``, the compact in a core of about
90% of its own with the return FIFO kept in a row along the south edge and
the placer let to fill a bin to 92%, and passes only if the check fails on
the band: it fails there at 70.2%.

``checks/compare_pins.py`` compares the signal pins of two abstracts: the
same pins, each on the same edge of its outline, and the same order along
every edge, with each edge's span as shares of the edge. It exits 1 on any
difference and 2 on an abstract that it can't read (no outline, or a pin
without a shape that it can read). ``make compare-pins-cases`` runs it on
``tests/cases/compare_pins``: a scaled copy of the reference passes, a copy
with two pins swapped fails ("order differs from place 0"), and one with a
pin moved to the other edge fails on both edges. ``make
compact-compare-pins`` holds the compact's abstract to release 1.3's.

``make xprop-1.0`` runs the four-state reset check on release 1.0's final
netlist at its clocks (909 and 1,250 ps), in ``build/checks-1.0``, and ``make
signoff`` runs it with the checks of the other releases. It fails there in
21 of 66 runs, line for line as on release 1.1's netlist (run xprop-2).

Spare cells
-----------

From release 1.5 the compact's layout holds groups of spare cells, each named
``spare_<column>_<row>_<cell>``, and every check finds them by the pattern
``spare_*``. A spare flop is idle while its clock pin is tied low by a tie
cell, and an idle spare flop must drive nothing, because it holds an unknown
value from power-up. One with a tied clock that drives a net stops every check
that reads the netlist. A metal fix that gives a spare flop a clock makes it an
ordinary flop, which is then counted, must be on a chain and is set unknown
with its domain. Every check prints one line on the spares with their count,
zero included, so that they are never left out unseen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - spare cells
   * - ``check-scan``
     - Idle spare flops are left out of the scan flops that the chains must
       hold and are listed in ``scan/spare_flops.txt``. A chain that runs
       through an idle spare flop fails, and so does any other scan flop on
       no chain, whatever its name.
   * - ``check-gating``
     - Idle spare flops are left out of the flop count. Any other flop with a
       tied clock still stops the check.
   * - ``check-slvt``
     - Spare cells are counted apart. The share is judged without them, which
       is the stricter figure since they are all LVT, and is also printed with
       them.
   * - ``check-xprop``, ``check-reset-block``
     - Idle spare flops are left out of the flops that a single-reset run sets
       unknown, since no clock and no reset reaches them. They stay unknown
       through every run, and no output reads them.
   * - ``check-skew``
     - A spare flop is a sink only once a clock reaches it. The check prints
       how many spare flops are among the sinks.
   * - ``check-clock-slew``
     - The check prints how many spare pins lie in the clock networks.
   * - ``check-idle-power``
     - Both standard-cell figures include the spare cells. Their leakage at TT
       is printed as ``spare_leakage_uw``. Their open outputs get no activity
       and count among the pins without it.
   * - ``check-correlation``
     - The check prints how many of the 1,000 paths pass through a spare cell.
   * - ``check-margins``
     - The check prints the number of spare cells in each stage's design and
       whether a timed path passes through one.
   * - floorplan check
     - The spares' area joins the netlist's in the utilization, which
       release 1.5's settings give as 63.7%. Each region's density, fill
       left out, is held to its figure on release 1.4's final layout, which
       ``make compact-eco3-floorplan-check`` measures first with the same
       check (``FLOORPLAN_FIGURES``, then ``FLOORPLAN_BASELINE``), plus the
       spares' cap of 1 point. Spare flops must be on no chain.

On release 1.5's netlist the first line that matches the scan check's bad
input pattern ``'\.SE\(\w+\)'`` belongs to a spare flop, whose scan enable is
tied; there the pattern ``'\.SE\((net|_)\w+\)'`` takes the first chained
flop.

``checks/spares.py`` judges the spare groups on the ECO's final DEF (``make
compact-eco3-spares``). The hold-buffer blockages come from the compact's
floorplan DEF (``compact/layout/3_pdn.def``), because placement removes them.
Cell sizes, pin directions and macros come from the LEFs, and the mix, the
tie cell and its load limit, the reach, the box, the halo and the planned
number of groups from ``flow/spares.json``. A group is the set of cells whose
names share ``spare_<column>_<row>_``. It prints one PASS or FAIL line for
each item below and exits 1 on a failure, and 2 when an input or a section is
missing, a line cannot be parsed, or a master is not in the LEFs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - passes when
   * - group count
     - the DEF holds the planned number of groups, which must be above zero
   * - mix
     - every group holds exactly the mix, plus one tie cell for every 12 inputs
       of the mix (4 for 48)
   * - box
     - every group fits a box 12 um wide and three rows high
   * - coverage
     - every point of the rows is within 25 um (Manhattan) of every cell corner
       of at least one complete group; along each row the distance is found
       exactly, across it on lines an eighth of a row apart, with half that
       spacing added
   * - keep-outs
     - no spare cell overlaps a hold-buffer blockage, or a macro grown by its
       2 um halo
   * - ties
     - every tie cell drives a single net of its own group, named
       ``spare_<column>_<row>_tie<n>``, with at most 12 loads, and every load is
       an input of a spare cell in that group
   * - inputs tied
     - every signal input of a spare logic cell is on a tie net of its own
       group, so none is on a rail, on any other net or left open
   * - outputs open
     - no output of a spare logic cell is on a net

``make compact-eco3-spare-cases`` (in CI) runs it on the final DEF and on two
copies that ``tests/cases/spares/make_case.py`` writes from it: with the
first group taken out (the check fails on the group count, 69 of 70, and on
coverage) and with a spare output joined to a functional net (it fails on
outputs open).

Used spare cells
----------------

From release 1.6 a fix connects some spare cells, listed with every pin and
its net in ``flow/eco4_spares.txt``. The list is given to three checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - with the list
   * - spare check (``--used``)
     - A new item, used cells, passes when each listed pin of a used cell is
       on its listed net, no used cell keeps a tie net and every other output
       of a used cell is open; the list's pins of other cells are checked
       too. Unused cells keep the items inputs tied and outputs open.
       Coverage counts only groups that keep at least one free cell of every
       kind of the mix. A list that cannot be read or parsed ends the check
       with exit 2.
   * - ``check-scan`` (``SCAN_USED_SPARES``)
     - A listed spare flop must have a clock and be on a chain, and the check
       prints its chain. A clocked spare flop that the list lacks, or a
       listed one that the netlist lacks, fails.
   * - floorplan check (``FLOORPLAN_USED_SPARES``)
     - Listed flops must be on the chains and the unused ones off them.

``make compact-eco4-spare-cases`` (in CI) runs the spare check with the list
on release 1.6's final DEF and on three copies: a used pin left on its tie net
(it fails on used cells) and release 1.5's two cases. Each of the three
checks was seen to fail on a bad input: the spare check on release 1.5's DEF
with the list (32 faults), on a list with one pin changed and on a list that
uses all four NOR2 of one group (coverage 29.447 um); the scan check on a
netlist whose used flop is off its chain, on one whose used flop keeps its
scan enable tied (the shift of chain 15 fails) and on a list without the flop;
the floorplan check on release 1.6's layout without the list.

``make compact-eco4-mask-layers`` reads release 1.5's and release 1.6's GDS
layer by layer (``checks/mask_layers.py``), merges each layer's shapes, and
prints the area of their XOR and whether the layer differs. It judges
nothing, since the sign-off command's frozen check does, but it fails if a
file has more than one top cell, if a layer has no name in the platform's
layer properties or layer map, or if it prints no final list; each of these
was seen on a bad input. The finish stage of the fix stops if any routed net
has a wire or patch on M1, which was seen to fail on a probe net with one M1
segment.
