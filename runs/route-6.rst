route-6: stage margins from route-5
===================================

route-5, built on the fitted wire values with route-4's margins, still lost
43.2 ps of ``core_clk`` setup slack from placement to the extracted layout
against a margin of 40 ps, and every other stage lost less than its margin or
gained. The margins in ``flow/tech/margins.tcl`` are now the worst loss of
route-5 over both clocks, at least 0, plus 20 ps, rounded up to 5 ps. The
20 ps is the largest rise of one stage's loss from route-4 to route-5, both
timed on the fitted values (the clock tree stage on ``core_clk``, from -18.2 to
+1.8 ps). The implementation flow document derives them.

.. list-table::
   :header-rows: 1

   * - stage
     - margin before
     - loss on route-5
     - margin now
   * - synthesis
     - 65 ps
     - -183.2 ps
     - 20 ps
   * - floorplan
     - 90 ps
     - -202.2 ps
     - 20 ps
   * - placement
     - 40 ps
     - 43.2 ps
     - 65 ps
   * - clock tree
     - 20 ps
     - 1.8 ps
     - 25 ps
   * - global route
     - 10 ps
     - -3.4 ps
     - 20 ps

``make BUILD=/var/cache/sge-rc NUM_CORES=8 .../layout/10_finish.odb`` reran
synthesis (61,327 cells) and every layout stage in 3.9 minutes. Synthesis
met less of its own estimate with the smaller margin (its note reads "missed
by 32 ps" at 20 ps of margin, "by 17 ps" at 65), but placement repair made up
for it. With its margin in the uncertainty, the worst setup slack read
34.3 ps at placement, 26.5 ps after the clock tree (margin 25 ps) and 28.9 ps
on global routes (margin 20 ps).
The ECO stage found nothing to repair.

.. code-block:: text

   margin_ps place core_clk 65 loss_ps 41.9 ok
   margin_ps cts core_clk 25 loss_ps -5.8 ok
   margin_ps grt mc_clk 20 loss_ps 0.7 ok
   final setup slack in ps: core_clk 57.4, mc_clk 354.4

The margin check passes at every stage. The placement loss is again the tree:
the worst path, ``u_scatter.map_read_ptr[1]`` to ``u_scatter.loaded_read[2]``,
is launched at 348.3 ps and captured at 287.4 ps, 61 ps of skew that ideal
clocks at placement cannot see. The correlation check gives 950 of 1,000 paths
within 5% on the fitted values (median +0.0%), 958 on the platform's and 978
on global routes.

Sign-off on this layout, slack and electrical only, with a configuration that
names the files of this build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        42 of 42 items passed, 298 s
   figures: period_ns=0.909 setup_slack_ns=0.064288 hold_slack_ns=0.00455

The worst setup path at SS is the scatter path above (64.3 ps), and the worst
hold at FF is ``u_packer.out_data[252]`` into the scan input of
``u_packer.skid_data[184]`` (4.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (sign-off)
     - route-5 (flow's extraction)
     - route-6 (sign-off)
   * - setup WNS at SS, ``core_clk``
     - 58.7 ps
     - 50.1 ps
     - 64.3 ps
   * - setup WNS at SS, ``mc_clk`` (flow's extraction)
     - 208.4 ps
     - 360.0 ps
     - 354.4 ps
   * - setup TNS
     - 0
     - 0
     - 0
   * - hold WNS at FF
     - 6.0 ps
     - 5.4 ps
     - 4.6 ps
   * - area, fill excluded
     - 22,926 um2
     - 22,991 um2
     - 22,993 um2
   * - global route, tracks into the 25% reserve
     - 153, none past the real tracks
     - 92, none past the real tracks
     - 89, none past the real tracks
   * - router violations after fill
     - 0
     - 0
     - 0
   * - correlation, placement, fitted values
     - 927 of 1,000
     - 953 of 1,000
     - 950 of 1,000
   * - check-margins
     - placement short by 11.0 ps
     - placement short by 3.2 ps
     - passes

Not checked in this run: the whole sign-off (DRC, LVS, clocks, power, IR
drop, equivalence and the rest), the GDS, and the project's skew, clock slew
and idle power checks. They ran on the same layout, rebuilt from a clean
checkout, in run signoff-1. The pictures were drawn from that build: the
placement density after the place stage, and the final layout with the macros
by role (run buffers green, maps yellow, return FIFO orange, permutation
buffer pink) and the cell rows, routing left out.

.. image:: route-6-place.png

.. image:: route-6.png
