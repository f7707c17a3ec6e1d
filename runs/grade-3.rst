grade-3: the DDR5-8000 grade with release 1.1's pins
====================================================

The second layout of the grade differs from grade-2 only in its pins. The
floorplan takes every signal pin from release 1.0's placed DEF, whose pins
release 1.1 kept, and the scan stitch leaves them where they are. It is
commit ``755fcde``, with the port section of ``make grade-timing`` from the
commit after it:

.. code-block:: text

   make grade-layout NUM_CORES=8
   make grade-timing GRADE_LAYOUT=build/ddr5_8000/layout/5_scan_stitch GRADE_SPEF=placement
   make grade-timing GRADE_LAYOUT=build/ddr5_8000/layout/6_place GRADE_SPEF=placement
   make grade-timing GRADE_LAYOUT=build/ddr5_8000/layout/10_finish
   make grade-checks grade-leakage grade-pictures grade-handoff grade-compare-lef NUM_CORES=8
   signoff run signoff/sge_ddr5_8000.toml -j 6 --out build/ddr5_8000/signoff/full-3

The layout reached GDS in 4 minutes on 8 threads. The ECO stage found no
end to repair.

.. image:: grade-3.png
   :alt: the grade's final layout with each SLVT cell marked in yellow

Failing paths by class
----------------------

Run grade-1 read release 1.1's layout at 800 ps and found 36 failing
``core_clk`` ends in three classes (merge select 8, clock skew 23, the rest
5). The grade's own layout was sorted again by ``make grade-timing`` after
global placement, after the placement stage and on the final layout. The
first two are timed on placement estimates with ideal clocks and no stage
margin, the last on an extraction made as sign-off makes it.

.. list-table::
   :header-rows: 1

   * - database
     - ``core_clk`` setup SS
     - ``mc_clk`` setup SS
     - failing setup ends
     - SLVT cells
   * - global placement, before repair (``5_scan_stitch``)
     - +17.9 ps
     - +133.7 ps
     - 0
     - 5,014 of 66,560 (7.5%)
   * - first placement (``6_place``)
     - +103.2 ps
     - +151.2 ps
     - 0
     - not read
   * - final layout (``10_finish``)
     - +64.2 ps
     - +105.7 ps
     - 0
     - 2,663 of 75,872 (3.5%)

Every class is empty at the first placement and stays empty. Grade-1's misses
were read on release 1.1's layout, whose repair had aimed at 909 ps. The
grade starts from the same netlist, with 7.5% SLVT cells before repair, and
its placement stage repairs against 800 ps with its 65 ps margin.
Its timing repair resized 16,374 cells, 11,078 of them by a Vt swap, and
replaced 1,570 buffers by 954. No useful skew, sizing by hand or ECO fix was
needed, so no sink's clock was moved and no path is listed as moved. The
lane credit ends of grade-1 close with the rest.

Port paths at the grade's budgets
---------------------------------

The ``core_clk`` ports have 44 ps less than at grade-1's scaled budgets and
the AXI ports 125 ps less. The port section of ``make grade-timing`` gives
the worst setup slack at SS from each input group and into each output group:

.. code-block:: text

   group            way     slack ps  first placement     final
   index_stream     in                 220.35              144.89
   gathered_ready   in                 143.15               66.07
   axi_inputs       in                 151.21              105.69
   index_ready      out                175.75              154.82
   gathered_stream  out                169.94              125.44
   axi_outputs      out                189.15              128.80

No port path needs a change of the design. The tightest is
``m_axis_tready`` into the packer, 66.1 ps at the final layout.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` setup SS
     - ``mc_clk`` setup SS
     - hold FF, ``core_clk``
   * - clock tree (margin 20 ps in)
     - +30.1 ps
     - +86.6 ps
     - +6.9 ps
   * - global route (margin 25 ps in)
     - +20.1 ps
     - +79.0 ps
     - +7.2 ps
   * - final, router's extraction
     - +62.0 ps
     - +104.3 ps
     - +6.0 ps
   * - final, ``make grade-timing`` extraction
     - +64.2 ps
     - +105.7 ps
     - +6.4 ps

The crossings have +236.5 ps against their 704 ps bound and the reset inputs
+597.5 ps. The merge select loop has 249.9 ps and the paths into the select
registers 65.5 ps. The global route used 69 tracks of the reserve in 116
gcells, and the router left no violation.

Project checks
--------------

``make grade-checks`` ran the project's checks on the final layout at the
grade's clocks:

.. code-block:: text

   own checks:
     check-xprop: FAILED
     check-scan: passed
     check-slvt: passed
     check-gating: passed
     check-skew: passed
     check-clock-slew: not applicable, no SDC of constraints/ddr5_8000/func.sdc constraints/ddr5_8000/shift.sdc sets a clock-path slew limit
     check-idle-power: passed
     check-correlation: passed
     check-margins: passed

.. list-table::
   :header-rows: 1

   * - check
     - grade-3
     - release 1.1 (signoff-2)
   * - scan
     - 16 chains of 1,439 to 1,786 flops, all shift
     - the same
   * - SLVT share
     - 3.5%
     - 2.2%
   * - gated flops
     - 99.3%
     - 99.3%
   * - skew, worst corner
     - 59.6 ps ``core_clk`` (SS), 23.2 ps ``mc_clk`` (FF)
     - 56.9 ps, 20.6 ps
   * - idle power
     - 3.9% (1.02 of 25.85 mW at TT)
     - 4.5%
   * - RC correlation
     - 971 of 1,000 within 5%
     - 950
   * - stage margins
     - covered, placement loses 46.9 ps of 65
     - covered, placement loses 41.9 of 65

The four-state reset check fails on the final netlist at 800 and 1,000 ps:

.. code-block:: text

   core period 0.800 ns mc period 1.000 ns
   both: m_axi_rready unknown at 37.370 ns
   both: m_axi_arvalid unknown at 38.370 ns
   both: s_axis_tready unknown at 40.800 ns
   unknown_control_outputs 3

It fails the same way on release 1.1's final netlist at 800 and 1,000 ps and
at 833 and 1,111 ps, passes on it at 909 and 1,250 ps, and the RTL passes at
all three pairs. With both resets released together at 30.63 ns, the memory
side leaves reset at 33.87 ns and its pointer synchronizers, which have no
reset, sample the core's write and read pointers while they are still
unknown. The core clears them at 34.00 ns. The unknown pointer reaches
``u_reset_ctrl.mc_hold`` at 35.87 ns, whose unknown output opens the
memory-side gates to an unknown clock for one cycle, and the pointers behind
them stay unknown. At 909 and 1,250 ps the core clears its pointers 50 ps
before that sample, and a start of ``mc_clk`` 0.1 to 0.2 ns earlier or later
makes the 1.1 netlist fail as well. Forced to read zero, or a non-zero
pointer, until 34.5 ns with every other register unknown, the netlist
passes, and it passes from known start states (all 0, all 1, three random
draws). So the miss is four-state simulation's and not the netlist's. It
stays listed as ``grade-xprop-netlist`` in ``signoff/pending``.

Leakage
-------

``make grade-leakage`` reads leakage by flavour on release 1.1's final
layout and on the grade's, with default activity:

.. code-block:: text

   corner ss             base   grade  change    base uW   grade uW  change uW
   RVT (_R)             69471   67395   -2076    145.837    142.828     -3.009
   LVT (_L)              4412    5814   +1402     41.853     53.331    +11.478
   SLVT (_SL)            1656    2663   +1007    127.997    209.745    +81.747
   standard cells       75539   75872    +333    315.688    405.904    +90.216

   corner tt             base   grade  change    base uW   grade uW  change uW
   SLVT (_SL)            1656    2663   +1007     21.265     35.410    +14.145
   standard cells       75539   75872    +333     36.079     51.210    +15.131

The 1,007 added SLVT cells add 81.7 uW at SS and 14.1 uW at TT. Sign-off's
power check reads the whole block at TT, where the added SLVT leakage is
0.01% of its 100 mW.

Views
-----

``make grade-handoff`` wrote the grade's views. ``check-liberty`` found every
figure of 1,482 ports and conditions within 2.0 ps at SS, TT and FF, the
largest 0.85 ps (SS, ``scan_out[5]`` late). ``make grade-compare-lef`` found
the grade's abstract equal to release 1.1's but for its first line.

Sign-off
--------

The whole sign-off of the grade took 32 minutes with 6 threads and ended
``SIGNOFF FAIL sge_ddr5_8000 (not signed off): 29 passed; failed: record``.
The record check fails because ``runs/signoff.csv`` holds no figures of the
grade yet, and every other check passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 146 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - grade-3
     - release 1.1 (signoff-2)
   * - setup at SS, ``func``
     - +61.9 ps (800 ps)
     - +64.3 ps (909 ps)
   * - setup at TT and FF, ``func``
     - +167.9 ps, +208.3 ps
     -
   * - setup at SS, ``shift``
     - +236.9 ps
     -
   * - hold at SS, TT and FF, both modes
     - +13.0, +13.1 and +6.4 ps
     - +4.6 ps worst (FF)
   * - IR drop, VDD and VSS
     - 1.33%, 1.14%
     - 1.10%, 0.95%
   * - power
     - 99.9 mW
     - 86.7 mW
   * - block interval
     - 403.9 cycles (323.1 ns)
     - 437.8 cycles (397.9 ns)
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - cells
     - 61,258 logic cells, 75,872 placed
     - 61,349 at synthesis

Sign-off's setup figure is 2.3 ps below that of ``make grade-timing`` on the
same layout. Hold at FF is the same in both modes, so the scan paths into
the registers add no hold miss in ``shift``.
