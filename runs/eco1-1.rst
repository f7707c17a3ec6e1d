eco1-1: whole cones, each cell at the plain mean of its neighbours
====================================================================

The first rounds of the release 1.1 ECO copied the changed points' whole
fan-in cones from the 1.1 netlist into the 1.0 final database (the method that
``doc/eco1.rst`` gives as the fallback). ``flow/eco_cones.py`` found 256
changed points, the data inputs of the return buffer's write-data registers.
The patch stage removed the 836 cells that fed only those points, added 793,
and its repair of slew and load added 20 buffers. Each new cell was started at
the plain mean of every cell on its nets and then legalized:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 596 cell(s) moved over 12 rows,
   eco1_cell_118 by 16.4 um, since no place was free nearer.
   total displacement       5089.6 u

After routing, ``mc_clk`` missed setup at SS, where the 1.0 paths into the
same registers had 566.4 ps to spare:

.. code-block:: text

   clock    corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   mc_clk   ss        -116.62       -674.0     13      21.25          0.0      0

The worst path shows two causes. The decoded select of the skid buffer,
with 256 loads, was buffered by the repair as a chain of four buffers of 46 to
60 loads each (480 ps), and two cells of each data bit sat far apart, since a
net of 256 pins had pulled every cell on it to the middle of its sinks
(15.4 fF and 185 ps on one single-load net, 13.9 fF and 200 ps on the next).

A repair round on the extracted wires with no margin reached -5.7 ps. The
finish stage then got up to three rounds aiming at the global route stage's
margin (20 ps), with only the edit's cells free, and the router called again
while its count falls, after one call left 21 violations over a return buffer
macro. With that, round 1 left one end at -6.2 ps and 11 slew misses, and
round 2 closed: ``mc_clk`` +23.6 ps at SS, 857 cells added in all. The slack
was met but 330 ps below 1.0, so the placement was changed (run eco1-2).

Not run: sign-off of this layout.
