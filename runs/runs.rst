Runs
====

Each row is one run of the layout stages on a synthesis of the full RTL, at
``RUN_WIDTH`` 8 up to place-4 and route-2 and at 4 from place-5. For a placed
run, setup slack is read at placement with the placement margin of its time
(40 ps) in the setup uncertainty, and hold with ideal clocks before any hold repair. For
a routed run, setup is read at SS and hold at FF on the extracted, filled
layout with no margin. Overflow is that of the global route: for routed runs
it counts the tracks taken from the 25% that the platform holds back on each
layer, and the tracks past the real capacity. DRC is the router's count after
fill. The area counts every cell but fill, taps and macros included.

The rows eco1-1 to eco1-3 are rounds of the release 1.1 ECO on the layout of
signoff-1. Their slacks are the ECO finish stage's own, on its extraction,
but for eco1-3, whose ``core_clk`` setup and hold are sign-off's. Their
global routes were incremental, and the overflow of the first two was not
kept.

The row grade-1 times the layout of signoff-2 at the DDR5-8000 grade's
clocks (``core_clk`` 800 ps, ``mc_clk`` 1,000 ps), with a fresh extraction
and no stage rerun. Its TNS is that of ``core_clk`` at SS.

The rows grade-2 and grade-3 are layouts of the DDR5-8000 grade in its own
build folder, from release 1.1's synthesized netlist at ``core_clk`` 800 ps
and ``mc_clk`` 1,000 ps. Grade-2's setup and hold are sign-off's. Grade-3's
are those of ``make grade-timing``, which extracts as sign-off does. The row
signoff-3 gives the grade's figures: setup and hold from sign-off, ``mc_clk``
from ``check-margins``.

The rows xprop-1 and xprop-2 are the four-state reset check of the final
netlists and have no layout. The rows eco2-1 and grade-eco2-1 are the release
1.3 ECO on the final layouts of release 1.1 and of the grade. Their ``core_clk`` setup and
hold are sign-off's, their ``mc_clk`` setup that of their start, and their
global routes were incremental.

The rows compact-1 to compact-4 are layouts of the compact derivative
(release 1.4) in its own build folder, from release 1.3's synthesized
netlist. Their slacks are the finish stage's own, on the router's
extraction, but for compact-4, whose ``core_clk`` setup and hold are
sign-off's. Their overflow is that of the placement's global route; the area of
compact-2 and compact-3 was not kept. The compact's die is 35,113 um2.

The row eco3-1 is release 1.5's spare ECO on compact-4's final layout, in
``build/compact/eco3``. Its setup and hold are sign-off's, its ``mc_clk``
setup that of its start, and its area the finish stage's design area with the
spares. Its tie nets were routed incrementally, with every start wire held.

The row eco4-1 is release 1.6's metal-only fix on eco3-1's final layout, in
``build/compact/eco4``. Its ``core_clk`` setup and hold are sign-off's, its
``mc_clk`` setup the finish stage's own, and its area that of eco3-1, since
no cell changed. Only the 23 changed and new nets were routed, with every
other wire held.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
