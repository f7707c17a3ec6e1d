eco1-2: whole cones, weighted placement
=======================================

The patch stage now moves each new cell to the mean of its neighbours with a
weight of 1/(n - 1) for each pin of an n-pin net, leaves nets of more than 16
pins out, and repeats this 30 times before legalizing. The new cells then sit
near the cells that they feed:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 85 cell(s) moved over 12 rows,
   eco1_cell_61 by 8.6 um, since no place was free nearer.
   total displacement        861.6 u

The repair of slew and load added 34 buffers, and the finish stage found no
miss on the extracted layout, so no repair round ran.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 final layout
     - eco1-1
     - eco1-2
   * - setup, ``core_clk`` at SS
     - 57.4 ps
     - 57.4 ps
     - 57.4 ps
   * - setup, ``mc_clk`` at SS
     - 354.4 ps
     - 23.6 ps
     - 354.7 ps
   * - hold, ``mc_clk`` at FF
     - 8.8 ps
     - 4.8 ps
     - 8.6 ps
   * - cells added, removed
     - 
     - 857, 836
     - 827, 836

The slacks are the flow's own, on its extraction. The frozen check of
sign-off (``--only frozen,goals``) kept ports, pins, pin order, outline and
clock tree, and failed placement on the 836 removed cells, which would need
an exception each. Its figures missed one goal:

.. code-block:: text

   figures: cells_added=827 cells_removed=836 cells_resized=0 cells_moved=0 nets_rerouted=3019
   fail nets_rerouted: 3019 (at most 3000)

The DEFs give 836 removed nets, 827 new ones and 1,359 changed, of which 54
were not touched by the edit. The estimate behind the goal of 3,000 had left
out the removed nets. A copy of whole cones replaces 836 cells for a change
that, in the RTL, widens one select, so the ECO was made to look for the
smallest edit instead (run eco1-3).

Not run: the rest of sign-off on this layout.
