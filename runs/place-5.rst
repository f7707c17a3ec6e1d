place-5: RUN_WIDTH 4, select loop without a comparator, port buffers
=====================================================================

This run places the RTL of commit ``ca077db``. Four changes since place-4
reach the layout:

- ``RUN_WIDTH`` is 4. Synthesis gave 61,396 cells against 65,155 at 8, and the
  workload still measures 437.8 cycles a block.
- The merger compares a cycle ahead, so the select loop holds no comparator.
  place-4 had the loop at 564 to 578 ps against its 500 ps budget, with 21
  cells from the head register to the lane gate enable, most of them a ripple
  chain of AO and OA cells that synthesis chose because the path had slack. A
  trial placement of the new RTL read the loop at 262 ps.
- Every switching port has a buffer of its own, inserted after scan
  stitching, so the scan ports get one too.
- Scan stitching removes the tie cell and the port buffer behind each scan
  output. They had left a net named after the port with a driver of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - cells at synthesis
     - 65,155
     - 61,396
   * - flops
     - 24,483
     - 23,385
   * - WNS core_clk, with the 40 ps margin
     - 47.9 ps
     - 66.7 ps
   * - WNS mc_clk, with the 40 ps margin
     - 302.7 ps
     - 74.1 ps
   * - area, fill aside
     - 22,869 um2
     - 22,357 um2
   * - global route overflow
     - 0
     - 0
   * - tightest global route spot
     - 113 to 119%
     - 115%, 0.6% of the die above 100%

The die is 252.07 by 168.75 um, with a core of 41,633 um2, started at 47.9%
effective utilization, which the placement brings to 54%. The worst
``mc_clk`` path now runs from the return FIFO's write pointer through the
fullness sum into the count of reads in flight, 16 cells, most of them a
ripple of full adders. It keeps 74 ps with the margin. The crossing paths keep
over 300 ps against their 800 ps bound.

The floorplan check passes all 49 of its items, and the project's checks on
the placed netlist read:

.. code-block:: text

   slvt_percent 3.3
   gated_flop_percent 99.3
   scan chains: 16, 1439 to 1786 flops, 9 inverting
   scan_chains_passed 16 of 16
   unknown_control_outputs 0

Hold was not repaired here. It comes with the clock tree, which this run does
not reach.
