eco3-1: spare groups in the compact's routed layout
===================================================

Release 1.5's ECO on release 1.4's final layout (run compact-4, DEF
``96ede82f...``): the spare plan of :doc:`../doc/eco3`, the first reading of
its netlist by the sign-off command, the whole sign-off with ``--record``,
and the project's checks. The layout was built by ``make compact-eco3`` from
commit ``6dcfa16`` and read again, byte for byte, by the one-pass build of
commit ``ea94fa8``:

.. code-block:: text

   make compact-eco3 NUM_CORES=8                                            (3 passes, about 9 min)
   signoff run signoff/sge_compact_eco3.toml -D stage=1_patch --only logic,timing -j 6 --out .../signoff/first
   signoff run signoff/sge_compact_eco3.toml -j 8 --record --out build/compact/eco3/signoff/full1   (28 min)
   make compact-eco3-checks NUM_CORES=8                                     (one pass from flow/eco3_avoid.txt, then the checks)

The final DEF is ``build/compact/eco3/2_finish.def``, SHA-256
``8d2300af...``.

.. image:: eco3-1.png
   :alt: the compact's final layout with its 70 spare groups ringed (run eco3-1)

Plan and passes
---------------

A staggered lattice, per region or over the core at radii of 19 to 24 um,
filled the east region to +0.90 to +0.98 points before its rows were
covered, and the rows west of the return FIFO could then not be reached
within the cap; over the core without the cap it gave 75 groups and the east
region 1.28 points. The greedy cover of :doc:`../doc/eco3` met every bound:

.. code-block:: text

   plan: region channel box (93.98 54.70 134.98 152.28), 13 groups' points, 36.8 um2 of spare cells on 3994 um2 of rows: 61.48% to 62.41%, +0.92 points
   plan: region west    box (1.08 52.70 56.73 152.28), 14 groups' points, 39.6 um2 of spare cells on 5539 um2 of rows: 61.95% to 62.66%, +0.71 points
   plan: region east    box (172.23 52.70 227.88 152.28), 11 groups' points, 31.1 um2 of spare cells on 3555 um2 of rows: 61.39% to 62.26%, +0.88 points
   plan: region band    box (1.08 1.08 227.88 52.70), 32 groups' points, 90.5 um2 of spare cells on 9293 um2 of rows: 61.39% to 62.36%, +0.97 points
   plan: 70 groups, 1750 cells, 198.0 um2; farthest row point 24.92 um from a whole group at (72.25, 23.36), limit 25.0
   eco3: pass 1: 16 spare pins shut in, 0 markers; 12 cell sites avoided
   eco3: pass 2: 4 spare pins shut in, 0 markers; 15 cell sites avoided
   eco3 patch: 70 groups, 1750 cells and 280 tie nets added, 1282 fill cells taken out; 468 cells and 280 nets more than the start
   eco3 finish: 0 violations left by the router, 0 start nets with other wire lengths, 0 tie nets without wires
   eco3 finish: 0 violations after fill

Before the flop's and the XOR's own metal 2 was kept clear of the start's
wires, a route with every start wire held left 243 markers, 177 of them
shorts on M2 under spare flops; without holding the start's wires, the
router moved 122 of them to make way.

First reading
-------------

The first reading of ``1_patch`` stopped every logic item with a netlist
reader's error, a cell and a net of one name (the tie cells were then
``..._tie<n>``). With the tie cells renamed ``tielo<n>``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  frozen       8 of 8 items passed, 199 s
           note: clock_tree: frozen.except allows 150 changes
           note: logic: frozen.except allows 150 changes
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  rtl          6 of 6 items passed, 298 s
   FAIL  parasitics   0 of 3 items passed, 330 s
           fail SS: 300 of 77889 loaded nets have no or partial parasitics (unrouted or open?): spare_0_18_tie0, ...
   PASS  slack        42 of 42 items passed, 333 s
   PASS  constrained  19 of 19 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1147 s

That reading was of an earlier plan of 75 groups; the spare flops with tied
clocks were read as neither unclocked registers nor unconstrained endpoints,
and no ``[[allow]]`` entry was needed.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: sge_compact-eco3 (block, asap7)
   PASS  frozen       8 of 8 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  gatesim      24 of 24 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1645 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 280 (at most 0)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sge_compact-eco3 (not signed off): 28 passed; failed: goals

The command counts each of the 280 new tie nets, four a group, as rerouted,
and ``except = ["spare*"]`` does not take them out of the figure. The
finish stage compares every start net's wire and found none changed. The
goal now bounds ``nets_rerouted - 4 * cells_added / 25``, the nets rerouted
beyond the tie nets, at 0 (commit ``ea94fa8``); ``--only frozen,goals``
then read ``nets_rerouted_beyond_ties=0``. The whole sign-off under the
release bars was run by runs signoff-7 and signoff-8 (all seven levels pass in
one make in signoff-8).

Against run compact-4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - compact-4
     - eco3-1
     - change
   * - setup at SS (func)
     - +84.434 ps
     - +84.418 ps
     - -0.016 ps
   * - hold at SS / FF
     - +15.531 / +5.508 ps
     - +15.476 / +5.508 ps
     - -0.055 / 0 ps
   * - IR drop VDD / VSS
     - 1.1849 / 0.9537%
     - 1.1849 / 0.9537%
     - none
   * - clock skew (sign-off), latency
     - 33.69 ps, 324.6 ps
     - 33.69 ps, 324.6 ps
     - none
   * - power on the workload
     - 86.576 mW
     - 86.579 mW
     - +0.003 mW
   * - leakage
     - 1.8508 mW
     - 1.8526 mW
     - +1.8 uW, the spares' 1.777 uW
   * - idle standard-cell power
     - 4.1%
     - 4.1% (0.86 of 20.83 mW)
     - none
   * - cell area
     - 13,833 um2
     - 14,031 um2
     - +198 um2, the spares

Every move is within noise: the spares' tie wires couple a little to their
neighbours, which moves the slowest path by 0.016 ps and one SS hold path by
0.055 ps, and the spares add their leakage and nothing else.

Project checks
--------------

``make compact-eco3-checks``: every check passed (clock-path slew not
applicable, as for release 1.4).

.. code-block:: text

   PASS coverage: worst point (49.208, 60.682) um lies 24.867 um from the farthest cell of spare_13_33, 24.884 um with half the line spacing, limit 25.0 um, 70 complete groups
   PASS ties: 280 tie cells, at most 12 loads each, limit 12
   PASS east density: 2214 um2 of cells on 3561 um2 of free rows, 62.16%, start's final layout 61.28% and 1 point for spares, limit 62.28%
   PASS band density: 5796 um2 of cells on 9307 um2 of free rows, 62.27%, start's final layout 61.30% and 1 point for spares, limit 62.30%
   PASS scan coverage: 23380 of 23380 scan flops on the 16 chains, 0 of 140 spare flops on them
   spare_leakage_uw 1.777
   check-liberty SS: every figure of 1482 ports and conditions within 2.0 ps
   compact-eco3-compare-lef: .../eco3/handoff/sge.lef equals .../eco3/start_handoff/sge.lef but for its first line

The four-state check passed 0 of 66 failing, ``check-reset-block`` checked 16
blocks, and the equivalence check of the final netlist with the RTL passed
(eqcheck drops the spare flops with the fill and taps, since no output reads
them). The spare check's cases failed as wanted: a group taken out (69 of 70
groups, and a point 36.56 um from a whole group) and a spare output joined to
a functional net.

Not checked here: the spares in use, which is for the metal-only fix that
first uses them.
