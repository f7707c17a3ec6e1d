signoff-3: release 1.2, one make signoff from a clean checkout
===============================================================

A fresh clone of commit ``755fcde``, with an empty build folder, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: release 1.0 to GDS, the
release 1.1 ECO on it, the DDR5-8000 grade's layout from the 1.1 netlist,
the whole sign-off of the three configurations, and the project's checks on
the ECO's and the grade's final layouts. It took 84 minutes on 8 cores
(5,040 s), for part of which the sign-off of run grade-3 and ``make ci`` ran
beside it. The clone sat in a scratch folder, away from the locked limits,
so the three lock checks were not applicable in this run. The ``--release``
run below compared them.

The 1.0 final DEF is byte for byte that of signoff-1 and signoff-2 (SHA-256
``2d0828ad...``), the ECO's that of signoff-2 (``a8ff05a1...``), and the
grade's that of run grade-3 (``4a8f5315...``). A later make in the same
build, called by mistake with ``NUM_CORES=4``, laid out all three again at
4 threads and gave the same three DEFs.

.. code-block:: text

   SIGNOFF PASS sge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff 1.6d: sge_ddr5_8000 (block, asap7)
   PASS  frozen       4 of 4 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  slack        42 of 42 items passed, 291 s
   PASS  bench        16 of 16 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 1456 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge_ddr5_8000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The recorded figures of ``sge`` and ``sge-eco1`` came out equal to those of
signoff-2. The grade's are those of grade-3: setup +61.9 ps at SS, hold
+6.4 ps at FF, 99.9 mW, 403.9 cycles a block, 61,335 synthesized cells.

The project's checks followed, on the ECO's layout and then on the grade's:

.. code-block:: text

   release 1.1                                   DDR5-8000 grade
   unknown_control_outputs 0                     unknown_control_outputs 3
   scan_chains_passed 16 of 16                   scan_chains_passed 16 of 16
   slvt_percent 2.2                              slvt_percent 3.5
   gated_flop_percent 99.3                       gated_flop_percent 99.3
   skew_ps core_clk SS 56.9                      skew_ps core_clk SS 59.6
   skew_ps mc_clk FF 20.6                        skew_ps mc_clk FF 23.2
   idle_power_percent 4.5                        idle_power_percent 3.9
   correlation_within_5_percent 950 of 1000      correlation_within_5_percent 971 of 1000
   final setup slack in ps: core_clk 57.4,       final setup slack in ps: core_clk 60.5,
     mc_clk 354.4                                  mc_clk 104.3
   own checks: every one passed, clock slew      own checks: check-xprop FAILED, every other
     not applicable                                passed, clock slew not applicable
   signoff: sign-off of the three configurations and the own checks ended with status 1

The status is 1 because of the grade's four-state reset check on its final
netlist, the miss of run grade-3 (``grade-xprop-netlist`` in
``signoff/pending``). Every other figure equals grade-3's.

``make handoff grade-handoff grade-compare-lef`` then wrote both releases'
views from the same build. ``check-liberty`` passed at SS, TT and FF for
each, and the grade's abstract equals release 1.1's but for its first line.

The deck judged 89 of the 442 windows in that run. Two more draws of the
grade's layout, ``signoff run signoff/sge_ddr5_8000.toml -j 3 --only drc
--seed N`` with N 2 and 3, each with its own ``--out``, passed 3 of 3 items
each. As for release 1.1, the report does not say which windows a draw
judged, so at most 267 windows were judged in all.

``make ci`` on a fresh clone of ``b0a555b``, which adds the recorded figures
and documents to ``755fcde``, gave 18 passed, 0 failed in 14 minutes on 8
cores.

``signoff run signoff/sge_ddr5_8000.toml -j 6 --release`` on the same build,
from a clone of ``b0a555b`` beside the locked limits, took 30 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  slack        42 of 42 items passed, 404 s
   PASS  ir           2 of 2 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 1782 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its drop check read 1.33% on VDD and 1.14% on VSS, and its figures equal
those recorded.

The same ``--release`` run on the two release configurations, from the same
clone and build, side by side with 6 threads each (30 minutes):

.. code-block:: text

   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both lock checks compared the locked limits, and both record checks passed
20 of 20 items.
