route-1: first clock tree and routed layout
===========================================

This run takes the placed database of place-4 (``RUN_WIDTH`` 8, 65,155 cells)
through the clock tree, routing, fill and the GDS. Two of its steps were
changed during the run, and both changes stay in the flow.

Macro clock pins
----------------

The first tree took every macro clock pin off its net before the tree was
built and hung it afterwards on a copy of the nearest leaf buffer. That left
the macros 150 to 210 ps later than the registers at SS. A gate that clocks a
single macro (map and return FIFO macros) then drove it through a long, weak
wire, and a copy fed from a leaf 80 um away (run buffers 0, 2 and 3) added the
same wire delay. The packer's unit gate got the four read clock pins of the
permutation banks back directly, 100 fF on an ICGx5, and the registers behind
it arrived 161 ps after the earliest ones.

In the tree that was kept, a gate that clocks one macro keeps it while the
tree is built, so the builder balances the gate with the registers. The 12
macro clock pins on shared nets (run buffers on ``core_clk``, permutation
banks on the scatter and packer gates) each get a BUFx6f beside the pin. The
net that feeds it is chosen among the tree nets below the old net by measured
arrival, with a penalty for wire length and for what the new load costs the
net's other registers, and only nets driven by a cell at least as large as the
buffer are tried.

.. list-table::
   :header-rows: 1

   * - figure, after hold repair
     - first tree
     - tree kept
   * - macro clock pins, latest against the mean, SS
     - +212 ps
     - +19 ps (run buffer 1)
   * - macro clock pins, earliest against the mean, SS
     - -25 ps
     - -27 ps (permutation bank 0 read clock)
   * - register skew core_clk, SS / FF
     - 161 / 80 ps
     - 38 / 27 ps
   * - hold buffers added with the tree
     - 7,229
     - 4,101
   * - setup WNS core_clk at SS, 20 ps margin
     - 25.4 ps
     - 32.4 ps

Most of the remaining hold buffers sit at the macro inputs (741 pins missing
up to 25 ps at FF before repair, from the 50 ps hold time of the views) and at
the ports, whose minimum input delay of 0 counts from the mean arrival.

Pin edges of the permutation banks
----------------------------------

The first detailed route stopped with 944 violations after seven rounds, all
of them along the pin edges of permutation banks 0, 1 and 3. Of these, 930
were on M4 (450 metal spacing, 246 end of line, 113 end-of-line keep-out, 106
corner spacing, 15 shorts) and 14 were cut spacing on V4 and V5. From the
router's report:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_024486_ net:VDD
       bbox = (29.3920, 1.4640) - (29.4130, 1.4880) on Layer M4
   violation type: Corner Spacing
       srcs: net:_024550_ net:VDD
       bbox = (49.7520, 1.4640) - (49.7650, 1.4880) on Layer M4

Each marker pairs a signal pin with ``VDD`` or ``VSS`` and lies in the 24 nm
between the pin's inner end and the end of the macro's own M4 supply rail. A
V4 via dropped on the pin has an M4 enclosure that reaches into that gap. Bank
2 routed clean, and why its pins were reached differently was not found. The
route stage now lays a 0.1 um strip of V4 blockage along the pin edge of every
macro, so the pins are left along M4, and the same route ended with no
violation after six rounds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS core_clk, SS
     - setup WNS mc_clk, SS
     - hold WNS, FF
     - skew core_clk, SS / FF
   * - clock tree, 20 ps margin
     - 32.4 ps
     - 336.3 ps
     - 7.2 ps
     - 38 / 27 ps
   * - global route, 10 ps margin
     - 47.8 ps
     - 325.1 ps
     - 8.5 ps
     - 50 / 34 ps
   * - routed, extracted, no margin
     - 61.1 ps
     - 339.9 ps
     - 5.1 ps
     - 36 / 26 ps

The global route used part of the 25% of every layer that is held back for
detailed routing, 152 tracks on 134 gcells, nearly all on M6 across the merge
channel, and no gcell was short of real tracks (tightest 101%). Antenna checks
found nothing, as ASAP7's LEF has no antenna rules. All rows were filled and
the router's check after fill found no violation. The GDS kept every signal
via of the DEF.

Sign-off on the routed layout (slack, electrical and clocks only):

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 25 pins over; worst rebuffer7190/A 0.3344 ns (at most 0.32)
         fail port_buffers: 17 ports meet logic with no buffer or pad between
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.065894 hold_slack_ns=0.00499
            clock_skew_ns=0.0351 port_skew_ns=0.0211 clock_slew_ps=33.3

The flow read the same slack within 5 ps and the same skew within 2 ps. The
slew misses are on the ``scan_en`` buffer tree, which the flow's reports did
not see because the functional constraints hold ``scan_en`` at 0. Both
electrical faults are the subject of route-2.

Not checked here: DRC and LVS decks, the power grid and IR drop, and the
shift mode beyond the slack and electrical checks above.
