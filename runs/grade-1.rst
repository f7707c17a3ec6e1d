grade-1: release 1.1 read at the DDR5-8000 grade's clocks
=========================================================

The DDR5-8000 grade runs ``core_clk`` at 800 ps and ``mc_clk`` at 1,000 ps,
with the function and every other target of release 1.1. This record reads
the release 1.1 RTL and its signed-off layout (run signoff-2) at that pair,
and at the fallback pair for DDR5-7200 parts (833 ps with 1,111 ps). Nothing
of release 1.1 was changed. The figures come from commit ``aaeb672``:

.. code-block:: text

   make bench-clocks CORE_PERIOD_NS=0.8 MC_PERIOD_NS=1.0      (and 0.833, 1.111)
   make throughput
   make grade-timing NUM_CORES=8                               (and GRADE_SDC=constraints/func.sdc)
   make grade-picture NUM_CORES=8

The layout is ``build/eco1/layout/2_finish``, DEF SHA-256 ``a8ff05a1...``,
the layout that signoff-2 signed off.

Bench at the grade's clocks
---------------------------

The bench takes ``mc_clk``'s period from ``+mc_period_ns`` since commit
``d8682e9``. At the grade's pair the first run of the 1.1 bench on the 1.1
RTL failed ``reset_alone``:

.. code-block:: text

   ERROR 10075.370 ns: m_axi_rready rose at mc_clk edge 5 after the release, not 6 or 7

The memory-side reset was released in the same time step as an ``mc_clk``
edge, which the bench's offset reaches for one core edge in five when both
periods sit on a 0.2 ns grid. Counted from that edge, the design raised
``m_axi_rready`` at edge 6 as the interface requires, so the fault was the
bench's. Commit ``09c184b`` moves such a reset edge on by 1 ps. After it,
every run passes:

.. code-block:: text

   bench-clocks: build/eco1/design.json at core_clk 0.8 ns and mc_clk 1.0 ns
   test=workload PASS block_interval_cycles 403.9 load_start_ns 1574.000 load_end_ns 5129.200 ...
   test=lines PASS
   ...
   test=random,seed=1 PASS
   12 passed, 0 failed

At 833 ps with 1,111 ps all 12 runs pass too (workload 424.5), and so do
the 12 runs of the 1.0 bench on the 1.0 RTL at 800 ps with 1,000 ps
(``DESIGN_BENCH=design.json``, workload 403.9). No RTL fault was found at
either pair. At the default pair the sign-off bench check on
``signoff/sge.toml`` and ``signoff/sge_eco1.toml`` gives items and figures
equal to signoff-2's, ``make bench-clocks`` at 0.909 ns with 1.25 ns
passes all 12 runs, and ``signoff run --only gatesim`` with the changed
bench passes 24 of 24 items on each configuration, equal to signoff-2's.

Throughput
----------

``make throughput`` runs the 1.1 workload (160-line blocks, 40 cycles of read
latency) with ``tests/throughput_probe_tb.sv`` around the unchanged bench.
The probe counts each unit's busy cycles a block over the window of the
bench's own figure, and its interval equals that figure. Read beats are
converted to core cycles.

.. code-block:: text

   pair         interval     ns margin steady |  front merger  issue  reads scatter packer | bound
   0.909/1.250     437.8  397.9   10.2  440.1 |   63.8  403.0  171.8  440.0   344.5   70.0 | read beats
   0.800/1.000     403.9  323.1   44.1  406.2 |   63.8  403.8  178.8  400.0   341.8   70.0 | merge passes
   0.833/1.111     424.5  353.6   23.5  426.8 |   63.8  403.0  174.8  426.8   345.2   70.0 | read beats

.. list-table::
   :header-rows: 1

   * - pair (ps)
     - block interval (core cycles, against 448)
     - block interval (ns)
     - bound
   * - 909 / 1,250 (release 1.1)
     - 437.8
     - 397.9
     - read beats
   * - 800 / 1,000 (DDR5-8000)
     - 403.9
     - 323.1
     - merge passes
   * - 833 / 1,111 (DDR5-7200)
     - 424.5
     - 353.6
     - read beats

A block of 160 lines takes 320 read beats, which are 440.0, 400.0 and 426.8
core cycles at the three pairs. The merger takes six passes of 64 output
cycles, six pass-change cycles and about 13 cycles of fill and drain, 403 to
404 cycles a block, and it hands over to the next block in about 2.5 more.
At 909 ps and 833 ps the read channel is busy in every cycle of the steady
state, with no refused beat and no gap, while the merger idles 37.1 and 23.8
cycles a block. At 800 ps the merger idles 2.5 cycles a block and the read
side waits for it (the read issue idles 59.2 cycles a block and the read
channel has 5 latency gaps). The read channel is 6 cycles a block behind the
merger there, so the reads would set the rate again above about 1,016 ps of
``mc_clk`` at 800 ps. The scatter (about 342 cycles, 320 of them beat
fetches), the packer (70) and the front end (64 beats) are far from either
bound.

The bench's figure is 2.3 cycles below the steady rate at every pair,
because its 13 intervals start and end on blocks of different kinds. Both
grade pairs meet 448 cycles a block, at 800 ps with 44.1 cycles to spare.

Timing
------

``constraints/ddr5_8000/func.sdc`` is the functional SDC at 800 ps and
1,000 ps, with setup uncertainty 27 ps and 38 ps, hold uncertainty 8 ps,
input delay 321 ps on the index stream and ``m_axis_tready``, output delay
361 ps on the gathered stream and ``s_axis_tready``, 500 ps on the AXI read
channels, and the crossing and reset bounds at 704 ps, the same share of the
core period as 800 ps of 909 ps. ``make grade-timing`` extracts the layout
with the kit's rules as sign-off does and times it at SS and FF with 5% OCV.
On the 1.1 constraints it reads +63.86 ps setup at SS and +4.53 ps hold at
FF, where signoff-2 read +64.29 ps and +4.55 ps. The router's own SPEF
(``2_finish.spef``) reads about 10% more capacitance and gives +57.36 ps.

.. list-table::
   :header-rows: 1

   * - group
     - check, corner
     - WNS (ps)
     - TNS (ps)
     - failing ends
   * - ``core_clk``
     - setup, SS
     - -45.14
     - -550.63
     - 36
   * - ``mc_clk``
     - setup, SS
     - +139.88
     - 0
     - 0
   * - crossings (704 ps)
     - setup, SS
     - +224.47
     - 0
     - 0
   * - resets (704 ps)
     - setup, SS
     - +617.46
     - 0
     - 0
   * - ``core_clk``
     - setup, FF
     - +242.40
     - 0
     - 0
   * - ``mc_clk``
     - setup, FF
     - +322.66
     - 0
     - 0
   * - ``core_clk``
     - hold, FF
     - +4.53
     - 0
     - 0
   * - ``mc_clk``
     - hold, FF
     - +8.00
     - 0
     - 0

Hold does not depend on the period and reads as in release 1.1. Only
``core_clk`` setup at SS fails. Its 36 failing paths, one an endpoint, go
into one class each, tried in this order: crossings, ports, the merge select
step, the scatter's fan-out to the four banks, macro access, clock skew (a
register-to-register path whose skew alone exceeds its miss), and the rest.
Crossings come ahead of ports because a reset path starts at a port but is
judged against its 704 ps bound. The SLVT gain was measured by swapping
every RVT and LVT cell of the worst five paths of each class and timing the
path again. The room for useful skew is bounded by the capture register's
own worst setup slack downstream and by its hold slack at FF.

.. list-table::
   :header-rows: 1

   * - class
     - paths
     - worst (ps)
     - what the paths show
     - lever
     - estimated gain
   * - ports, crossings, scatter fan-out, macro access
     - 0
     -
     -
     -
     -
   * - merge select step
     - 8
     - -18.6
     - lane count and read pointer through the queue multiplexer and a
       comparator into the select registers, 19 to 21 levels, 60% of the
       cell delay SLVT already, 36 to 52 ps of skew lost, wire 22 to 34 ps
     - useful skew on the select registers
     - up to the miss (6 to 19 ps), with 174 to 345 ps of setup slack
       downstream and 22 to 31 ps of hold slack at FF; a swap of the
       remaining LVT cells gains only 13 to 22 ps
   * - clock skew
     - 23
     - -24.2
     - the address unit's line sum (15 ends), the scatter's credits, block
       and line counts (5), the merger's ``issue_pass`` and ``occupancy``
       (3); launch clock 342 to 356 ps against capture 286 to 298 ps,
       15 to 51 ps lost, 10 to 21 levels
     - SLVT swap, or useful skew
     - swap 79 to 222 ps (160 cells); skew: the lost skew covers each miss,
       with 50 to 613 ps downstream and 14 to 41 ps of hold slack at FF
   * - rest
     - 5
     - -45.1
     - the scatter's map read pointer into ``loaded_read`` (4) and
       ``group_valid`` into a lane credit, 13 to 16 levels of RVT logic
       (478 to 678 ps), an OR3x2 of fanout 16 (72 ps) on the worst
     - SLVT swap
     - 196 to 218 ps (29 cells)

The swaps that close every failing path touch at most 236 cells. The layout
has 1,656 SLVT cells of 75,539 (2.2%), so the 35% cap leaves room for 24,782
more. Wire is at most 34 ps and under 5% of every failing path, so placement
is no lever at this grade, and no failing path needs an RTL change by these
estimates. Three of the failing ends are lane credit registers of the
scatter, which the lane credit proof shows never act (``make
prove-lane-credit``).

The merge select loop itself passes:

.. code-block:: text

   merge select loop at 800 ps: slack 321.8 ps (passes), u_merger.g_select[2].smaller_q to its own D,
     data 423.1 ps: clk-to-q 110.7, cells R 224.6 L 55.2 SL 29.4, wire 3.2, 8 levels, setup 28.1, skew lost 0.0
   merge select into select at 800 ps: slack -18.6 ps (fails),
     u_merger.g_stream[1].g_lane[0].count_q[1] to u_merger.g_select[3].smaller_q,
     data 723.9 ps: clk-to-q 66.6, cells L 156.3 SL 470.3, wire 30.6, 20 levels, setup 15.7, skew lost 52.0

At 909 ps the same script reads +430.8 ps for the loop and +90.4 ps into the
select registers.

Five of the worst paths:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start to end
     - class
     - data path
     - lever
   * - -45.1
     - ``u_scatter.map_read_ptr[1]`` to ``u_scatter.loaded_read[2]``
     - rest
     - clock-to-output 90.5, RVT 675.1, wire 4.3, 15 levels, setup 22.7,
       skew lost 25.6
     - swap of 15 cells, +212.4
   * - -26.8
     - ``u_scatter.group_valid`` to ``u_scatter.lane_credit[3][2]``
     - rest
     - clock-to-output 54.6, RVT 477.8, LVT 141.8, SLVT 65.2, 13 levels,
       largest stage FAx1 104.3
     - swap of 11 cells, +196.1
   * - -24.2
     - ``u_ingress.base[19]`` to ``u_addr_unit.high_line[0][31]``
     - clock skew
     - clock-to-output 78.2, LVT 477.0, SLVT 179.2, 20 levels, skew lost
       28.4
     - swap of 14 cells, +83.8, or the capture clock 24 ps later (209 ps
       downstream)
   * - -19.2
     - ``u_merger.issue_pass[0][1]`` to ``u_merger.issue_pass[1][1]``
     - clock skew
     - clock-to-output 120.2, RVT 463.6, LVT 147.2, 13 levels, skew lost
       28.4
     - swap of 13 cells, +164.9 (only 49.9 ps downstream)
   * - -18.6
     - ``u_merger.g_stream[1].g_lane[0].count_q[1]`` to
       ``u_merger.g_select[3].smaller_q``
     - merge select
     - clock-to-output 66.6, LVT 156.3, SLVT 470.3, wire 30.6, 20 levels,
       skew lost 52.0
     - capture clock 19 ps later (288 ps downstream); a swap gains +20.4

.. figure:: grade-1.png
   :width: 600

   The start and end registers of the 36 failing paths. The address unit's
   line sum (magenta) sits at the west edge beside the index stream, the
   merge select step (cyan) and the merger's pass and occupancy counts
   (magenta) below the run buffers, and the scatter's counts (magenta) and
   its map read pointer, loaded flags and lane credits (yellow and magenta)
   toward the east edge.

Not run
-------

- Neither the swap nor any clock change was tried on the layout. The gains
  come from trial swaps in the timer, each undone, and from the slack that
  the paths show.
- Hold after a swap, TT, mode ``shift``, and the leakage of the added SLVT
  cells were not checked. The gain from sizing (the OR3x2 on the worst path)
  was not estimated.
- 0.43 ps of the difference to signoff-2's setup figure was not traced.
- Coverage, mutants and gate simulation were not run at the grade's clocks.
