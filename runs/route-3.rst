route-3: place-5 netlist to GDS
===============================

This run rebuilds the placed layout of place-5 (``RUN_WIDTH`` 4, commit
``ca077db``, 61,396 cells) from a clean synthesis and takes it to the GDS with
the stages of route-2. The placement now buffers every port, so the clock
tree stage put a buffer at ``scan_en`` alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS core_clk, SS
     - setup WNS mc_clk, SS
     - hold WNS core_clk / mc_clk, FF
     - skew core_clk, SS / FF
     - skew mc_clk, SS / FF
   * - clock tree, 20 ps margin
     - 20.2 ps
     - 183.5 ps
     - 6.1 / 8.0 ps
     - 40 / 30 ps
     - 7 / 13 ps
   * - global route, 10 ps margin
     - 41.3 ps
     - 197.6 ps
     - 8.1 / 7.4 ps
     - 46 / 31 ps
     - 24 / 23 ps
   * - routed, extracted, no margin
     - 59.6 ps
     - 225.3 ps
     - 5.3 / 2.4 ps
     - 47 / 26 ps
     - 12 / 16 ps
   * - filled, extracted, no margin
     - 59.5 ps
     - 224.9 ps
     - 5.3 / 2.8 ps
     - 47 / 26 ps
     - 12 / 16 ps

No end misses setup or hold at either corner, so the ECO stage changed
nothing. Its repair path was tried once, on the routed database of route-2
with a hold target of 15 ps forced in a copy of the script: it added 5,665
hold buffers, took up the wires of 11,530 nets, and the incremental route
ended with no violation in 38 s, with hold at FF at 14.1 ps. The tree builder made 1,090 buffers for ``core_clk`` and 166 for
``mc_clk``, and the macros took 12 more. Hold repair added 3,911 buffers with
the tree and 2,369 on global routes. The unit clock gates lie within 5 to
32 um of the centre of the registers behind them, the scatter's gate furthest
from it since its 8,237 registers span the south band.

.. list-table::
   :header-rows: 1

   * - stage
     - cells, taps and fill aside
     - cell area
     - run time
   * - placement
     - 67,325
     - 13,166 um2
     - 38 s, synthesis included
   * - clock tree
     - 72,068
     - 13,602 um2
     - 107 s
   * - routing
     - 74,466
     - 13,763 um2
     - 26 s
   * - ECO, fill, final files
     - 74,466
     - 13,763 um2
     - 18 s
   * - GDS
     -
     -
     - 62 s

With macros and taps the design covers 22,953 um2, 55% of the core. The global
route used 144 tracks of the reserve on 149 gcells, again mostly M6 over the
merge channel (tightest 100%), and the detailed route ended with no violation,
on M2 to M7 alone. Antenna checks found nothing. The 106,693 fill cells cover
every row. The GDS kept every signal via of the DEF (280,188 on V1 up to
15,857 on V6).

A first pass of these stages left the cells that the flow adds itself (macro
clock buffers, port buffers, repair and hold buffers) off the supply nets in
the databases of the clock tree, route and ECO stages, which the stage check
on supplies reports. Only the finish stage connected them. Each of these
stages now ends with the global connection, which moved the detailed route a
little: the final setup WNS of core_clk read 63.2 ps in the first pass and
59.5 ps here.

Sign-off on the routed layout (slack, electrical and clocks only):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.079344 hold_slack_ns=0.00459
            clock_skew_ns=0.0444 port_skew_ns=0.0167 clock_slew_ps=32.1

.. list-table::
   :header-rows: 1

   * - figure
     - flow, extracted
     - sign-off
   * - setup WNS core_clk, SS
     - 59.5 ps
     - 79.3 ps
   * - setup WNS mc_clk, SS
     - 224.9 ps
     - 233.8 ps
   * - hold WNS core_clk, FF
     - 5.3 ps
     - 5.3 ps
   * - hold WNS mc_clk, FF
     - 2.8 ps
     - 4.6 ps
   * - register skew, worst clock and corner
     - 46.5 ps
     - 44.4 ps

The first pass read 79.1 ps of setup and 4.6 ps of hold at sign-off, so the
change of the detailed route made no difference there. Against the setup
slack at sign-off, the placement (106.7 ps with its 40 ps margin taken off)
read 27.3 ps too well, the clock tree (40.2 ps) 39.1 ps too badly and the
global route (51.3 ps) 28.1 ps too badly, each as estimated in its own stage,
and the flow's own extraction 19.9 ps too badly. Hold keeps under 6 ps at FF
on both clocks, which passes. Not checked here: DRC and LVS decks, the power
grid and IR drop, equivalence of the routed netlist, and the crossings.
