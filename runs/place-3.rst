place-3: mesh at a 10 um pitch
==============================

The only change from place-2 is the pitch of the M8 and M9 straps, from 20 to
10 um (width 1.6 um). Both layers carry power only, so the denser mesh costs
no signal tracks. The same estimate as in place-2 now reads:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 5.25e-03 V
   Percentage drop  : 0.83 %
   Net              : VSS
   Worstcase IR drop: 5.86e-03 V
   Percentage drop  : 0.93 %

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - M8 and M9 pitch
     - 20 um
     - 10 um
   * - drop on VDD
     - 4.50%
     - 0.83%
   * - drop on VSS
     - 3.67%
     - 0.93%
   * - WNS core_clk
     - 62.9 ps
     - 63.6 ps
   * - global route overflow
     - 0
     - 0
   * - tightest global route spot
     - 119%
     - 113%

The floorplan check passes all 49 of its items. The 16 chains hold 1,512 or
1,513 ``core_clk`` flops each (chains 0 to 14) and 1,786 ``mc_clk`` flops
(chain 15), so the ``mc_clk`` chain sets the shift time. Repair built
``scan_en`` into a tree of 1,449 buffers, 18 deep, over 24,920 pins.

Sign-off's early run on the placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 13 s
         note: only taps were judged, by the rows and by the 70421 of 70421 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  constrained  19 of 19 items passed, 305 s
   PASS  sdc          21 of 21 items passed, 305 s
   SIGNOFF PARTIAL sge (not signed off): 5 passed

A second run of the placement stage from the same stitched database gave the
same DEF, byte for byte apart from its header, with the thread count pinned
at 8.

The drop figures rest on default activity and on the macro powers of the
limits, which are estimates. Sign-off measures the drop under the workload.
