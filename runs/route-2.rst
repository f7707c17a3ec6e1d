route-2: scan enable tree and port buffers
==========================================

This run repeats route-1 on the same placed database with the two electrical
faults that sign-off found there mended.

The 25 slew misses (334 ps against 320 ps at SS) were on the ``scan_en``
buffer tree, at the last buffers before the scan enables of the scatter's line
gates. The functional constraints hold ``scan_en`` at 0, so the timer gives
that tree no slew, and neither repair nor the flow's reports saw it. With the
case lifted, the flow's own extraction read 30 pins over, up to 349 ps.
Every stage now repairs slew and load with the case lifted and 10% of each
limit in hand, and the ECO stage counts such misses as well as timing misses.

The 17 ports that met logic were three handshake inputs into gates
(``m_axi_arready``, ``m_axi_rvalid``, ``s_axis_tvalid``) and 14 scan outputs
taken straight from the last flop of a chain. After the hold repair of the
clock tree stage, each port that still meets a cell other than a buffer or an
inverter gets a BUFx2 at its pin, kept from later repair. That took 20 ports
here, ``scan_en`` and two more scan outputs among them, and the finish stage
now fails while any port meets logic.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - slew misses at SS, sign-off
     - 25
     - 0
   * - ports meeting logic, sign-off
     - 17
     - 0
   * - setup WNS core_clk at SS, extracted
     - 61.1 ps
     - 52.0 ps
   * - setup WNS mc_clk at SS, extracted
     - 339.9 ps
     - 333.3 ps
   * - hold WNS at FF, extracted
     - 5.1 ps
     - 7.1 ps
   * - register skew core_clk, SS / FF
     - 36 / 26 ps
     - 37 / 27 ps
   * - global route, tracks into the reserve
     - 152 on 134 gcells
     - 132 on 127 gcells
   * - router violations
     - 0
     - 0
   * - area, fill aside
     - 23,559 um2
     - 23,542 um2

Sign-off on the routed layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.062574 hold_slack_ns=0.006492
            clock_skew_ns=0.0367 port_skew_ns=0.0230 clock_slew_ps=33.7

Sign-off reads setup 10 ps better than the flow's extraction and hold 1 ps
worse. The run was repeated from the same placed database with the final
scripts and gave the same DEF.
