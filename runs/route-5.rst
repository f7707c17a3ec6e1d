route-5: wire values fitted to route-4
======================================

route-4 left two figures of the flow unmeasured against its own block. Its
stages estimated wires with the platform's values, which were correlated on
other designs, and the placement stage lost 51.0 ps of ``core_clk`` setup
slack to the extracted layout against a margin of 40 ps. This run replaces the
wire values with values fitted to route-4 and keeps route-4's margins, so that
the margins can then be set from a layout built on the values that they will
be used with.

``make fit-rc FIT_LAYOUT=.../10_finish.odb FIT_RUN=route-4`` fitted the
resistance and capacitance of M2 to M7, the vias V1 to V6 and the signal and
clock wires to route-4's database and SPEF by least squares over its 76,284
routed nets, as the implementation flow document describes. The largest
changes are on M2 (46.2 to 29.7 ohm/um, 0.185 to 0.211 fF/um) and M3 (36.3 to
31.3 ohm/um, 0.154 to 0.167 fF/um). The placement value of signal wires rose
from 0.173 to 0.181 fF/um and from 32.3 to 34.3 ohm/um.

.. code-block:: text

   fit-rc: routed signal length M2 85057 um, M3 140606 um, M4 134176 um, M5 77011 um, M6 94576 um, M7 27917 um
   fit-rc: layer capacitance fitted/extracted total 1.015, per-net error on 13034 nets of 10 um or more:
           tenth percentile -17.5%, median +2.6%, ninetieth +32.7%
   fit-rc: layer and via resistance fitted/extracted total 1.000, per-net error on 13034 nets of 10 um or more:
           tenth percentile -0.0%, median -0.0%, ninetieth +0.1%

``make BUILD=/var/cache/sge-rc NUM_CORES=8 .../layout/10_finish.odb`` then
ran synthesis (61,418 cells, against 61,396 for route-4, since synthesis also
reads the wire values) and every layout stage, in 3.6 minutes. The router left
no violation, and the global route took 92 tracks of the reserve on 102
gcells, against 153 for route-4.

The correlation check stopped on this layout before it gave a figure:

.. code-block:: text

   check-correlation: no estimated path to u_return_fifo.error_first$_DFFE_PP_/D

That register is reached both by ``core_clk`` paths and, through the return
FIFO's error bits, by a crossing in the ``path delay`` group, and the check
asked for the estimated path by endpoint alone, which gave one path of each
group. It now asks for the path from the startpoint of the extracted one. On
route-4 the fixed check reads 930 of 1,000 within 5% where the old one read
932. On this layout 953 paths are within 5% on the fitted values and 935 on
the platform's.

The margin check still failed, by less:

.. code-block:: text

   margin_ps place core_clk 40 loss_ps 43.2 short
   margin_ps cts core_clk 20 loss_ps 1.8 ok
   margin_ps grt core_clk 10 loss_ps -13.4 ok
   final setup slack in ps: core_clk 48.0, mc_clk 360.2
   check-margins: the margin falls short of the loss at place on core_clk by 3.2 ps

The worst ``core_clk`` path is now ``m_axis_tready`` into
``u_packer.issue_beat[5]``. The ``mc_clk`` slack rose from 208.3 to
360.0 ps because synthesis built the ``u_mc_read.in_flight`` update
differently: route-4's worst ``mc_clk`` path, from
``u_ar_fifo.read_gray[0]`` through a full-adder chain, reads 421.2 ps here.
The margins of route-6 are set from this layout's losses.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (sign-off)
     - route-5 (flow's extraction)
   * - setup WNS at SS, ``core_clk``
     - 58.7 ps
     - 50.1 ps
   * - setup WNS at SS, ``mc_clk``
     - 208.4 ps
     - 360.0 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF
     - 6.0 ps
     - 5.4 ps
   * - area, fill excluded
     - 22,926 um2
     - 22,991 um2
   * - global route, tracks into the 25% reserve
     - 153, none past the real tracks
     - 92, none past the real tracks
   * - router violations after fill
     - 0
     - 0
   * - correlation, placement, fitted values
     - 927 of 1,000
     - 953 of 1,000
   * - placement loss on ``core_clk``
     - 51.0 ps (margin 40)
     - 43.2 ps (margin 40)

Not checked on this layout: sign-off, the GDS, the skew, slew and power
checks. No picture was drawn.
