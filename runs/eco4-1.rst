eco4-1: release 1.6 fix on the compact's spare cells
====================================================

Release 1.6's metal-only fix on release 1.5's final layout (run eco3-1, DEF
``8d2300af...``): the mapping of :doc:`../doc/eco4`, two readings of the
patched netlist by the sign-off command, the whole sign-off with
``--record``, and the project's checks. The layout was built by ``make
compact-eco4`` from commit ``c849182``:

.. code-block:: text

   make compact-eco4 NUM_CORES=8                                 (patch 5 s, route 16 s, GDS 97 s)
   signoff run signoff/sge_compact_eco4.toml -j 4 -D stage=1_patch --only logic,timing --out .../first-read
   signoff run signoff/sge_compact_eco4.toml -j 8 --record --out .../eco4-1      (35 min)
   signoff run signoff/sge_compact_eco4.toml -j 8 --only frozen,goals --out .../goals2   (after the goal's bound was set to 23)
   make compact-eco4-checks NUM_CORES=8
   make compact-eco4-equivalence compact-eco4-mask-layers compact-eco4-picture NUM_CORES=8

The final DEF is ``build/compact/eco4/2_finish.def``, SHA-256
``bef5dcd8...``.

.. image:: eco4-1.png
   :alt: the compact's final layout with the fix's spare cells ringed and its nets drawn, whole die and east side (run eco4-1)

Stages
------

.. code-block:: text

   eco4 patch: start wires of the changed nets lie on M1 M2 M3 M4 M5
   eco4 patch: 37 pins connected, 23 nets to route (13 start wires taken out), 163369 cells as in the start
   eco4 finish: 23 nets to route, 78195 held
   eco4 finish: 0 violations left by the router, 0 held nets with other wires, 0 of 23 nets without wires
   eco4 finish: 0 routed nets with a wire on M1
   eco4 finish: 0 violations in the final check

M1 in the first line is the V1 vias at the pins. The finish stage's M1 test
was seen to fail on a probe net given one M1 segment, and to pass the routed
nets' V1 landings.

Readings
--------

The first mapping moved all five loads of ``_026821_``. Its reading of
``1_patch`` found two faults:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 494 s
           fail registers: 64 of 23403 registers' next states differ from the synthesised netlist: u_return_fifo.error_store[0], ...
   FAIL  slack        40 of 42 items passed, 627 s
           fail hold/func/FF: -0.002963 ns (at least 0), spare_55_46_flop1/QN to u_mc_read.g_skid[2].entry[247]$_DFF_P_/SI
   FAIL  rtl          5 of 6 items passed, 674 s
   FAIL  parasitics   0 of 3 items passed: 19 of 77877 loaded nets have no or partial parasitics (unrouted or open?)

The inverter ``rebuffer3580`` on ``_026821_`` also feeds ``beat_error``, so
moving it set the error bit of a poisoned line's second beat, which the RTL
does not. The scan link that the flop lengthens least ends on a skid entry
flop behind its entry gate, later than leaf 13 at FF. The parasitics were
expected before routing. The second mapping moved only the OR2's pin B off
``net3580`` and joined the chain between the two ``skid_write_index`` flops
of leaf 13. Its reading passed structure, crossings and ``equiv`` (6 of 6),
but its routed layout failed the frozen check on ``net3580``, whose start
wire runs on M6 and M7:

.. code-block:: text

   FAIL  frozen       13 of 17 items passed, 153 s
           fail layer/M6: 1 changes: net3580 (VIA56 gone from 205.308 123.344)
           fail layer/M7: 1 changes: net3580 (VIA67 gone from 205.84 72.272)

The third mapping, the one built, takes the OR2's other input instead. The
first attempt to freeze M1 failed on the V1 vias of the new connections
(``fail layer/M1: 15 changes: _023210_ (VIA12 new at 200.529 117.135), ...``),
so M1 is left open and held by the finish stage and the mask comparison.

The command pairs ``spare_55_46_flop1`` with the RTL's ``first_error`` as a
renamed register, with no setting: ``equiv`` and ``rtl`` prove 23,403 of
23,403 registers' next states and leave ``points.txt`` empty.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: sge_compact-eco4 (block, asap7)
   PASS  frozen       17 of 17 items passed, 189 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  bench        16 of 16 items passed, 694 s
   PASS  rtl          6 of 6 items passed, 872 s
   PASS  routing      6 of 6 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  gatesim      24 of 24 items passed, 1889 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  ir           2 of 2 items passed, 2050 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 23 (at most 21)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sge_compact-eco4 (not signed off): 28 passed; failed: goals

The goal still held the second mapping's count of 21 nets. With the final
mapping's 23 (commit ``4614407``), ``--only frozen,goals`` passed frozen (17
of 17) and the five goals on frozen figures, ``nets_rerouted`` at 23 among
them. The limits' two other goals, on the bench interval and the die area,
need figures that only a whole run measures, and passed in the run above.
The whole sign-off under the release bars is run by ``make signoff``.

Against run eco3-1
------------------

Setup and hold per clock are the finish stage's own reports, which time the
router's extraction; the other rows are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - eco3-1
     - eco4-1
     - change
   * - setup at SS, ``core_clk`` / ``mc_clk`` (finish stage)
     - +79.57 / +286.35 ps
     - +79.57 / +286.34 ps
     - 0 / -0.01 ps
   * - hold at FF, ``core_clk`` / ``mc_clk`` (finish stage)
     - +5.99 / +6.70 ps
     - +5.99 / +7.58 ps
     - 0 / +0.88 ps
   * - setup at SS, hold at SS / FF (sign-off)
     - +84.418, +15.476 / +5.508 ps
     - +84.418, +15.476 / +5.508 ps
     - none
   * - IR drop VDD / VSS
     - 1.1849 / 0.9537%
     - 1.1849 / 0.9537%
     - none
   * - skew ``core_clk`` / ``mc_clk`` at SS (check-skew)
     - 54.3 / 16.3 ps
     - 54.3 / 13.6 ps
     - 0 / -2.7 ps, the earliest ``mc_clk`` sink on the rerouted leaf
   * - power on the workload
     - 86.579 mW
     - 86.582 mW
     - +0.003 mW
   * - idle standard-cell power
     - 4.1%
     - 4.1%
     - none

New paths, from the finish stage's reports:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - SS
     - FF
   * - zero term to the return FIFO's write data, through ``eco4_pass``
       (``skid_read_index[0]`` to ``write_data_q[18]`` of slice 3)
     - setup +313.7 ps (eco3-1: +388.6 ps by the same path)
     - setup +748.7 ps
   * - ``spare_55_46_flop1/D``, setup
     - +632.6 ps (from ``mc_rst``)
     - +930.8 ps
   * - ``spare_55_46_flop1/D``, hold
     - +92.1 ps (its own ``QN``)
     - +41.5 ps

The two spare cells in series add 83 ps to the zero term's path, which had
389 ps to spare.

Project checks
--------------

``make compact-eco4-checks`` passed: four-state reset 66 runs, 0 failed;
``check-reset-block`` passed; scan 16 of 16 with the chain from
``scan_in[15]`` at 1,789 flops and 139 spare flops off the chains; SLVT 3.4%;
gating 99.3%; skew 54.3 / 13.6 ps at SS; clock slew not applicable, as in
release 1.5 (no SDC sets a clock-path limit; sign-off's clock slew is
38.0 ps against 60); idle power 4.1% with 1.778 uW of spare leakage;
correlation 957 of 1,000; margins covered. The spare check with the list
passed 9 of 9, coverage 24.867 um with all 70 groups keeping a free cell of
every kind; its cases fail as wanted (``used_left_tied`` on used cells). The
floorplan check passed. ``check-liberty`` was within 2.0 ps at SS, TT and FF
(largest 0.98 ps at SS), and the abstract equals release 1.5's but for its
first line. ``make compact-eco4-equivalence`` proved the fixed netlist equal
to the patched RTL (EQUIVALENT, exit 0) and found release 1.5's netlist not
equivalent to it (exit 1). ``make compact-eco4-mask-layers``: M2, V1, V2, M3,
V3, M4, V4 and M5 differ; every other layer is the same.

Not done in this run
--------------------

The whole sign-off with every check passing in one run under the release
bars was left to ``make signoff``; run signoff-9 gave ``SIGNOFF PASS
sge_compact-eco4: 30 passed`` on the same final DEF.
