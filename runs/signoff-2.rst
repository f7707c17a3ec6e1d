signoff-2: release 1.1, one make signoff from a clean checkout
===============================================================

A fresh clone of commit ``9cd6e7c``, with an empty build folder, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis and the ten
layout stages of release 1.0 to GDS, the patched copy of the RTL and testbench,
its synthesis, the release 1.1 ECO to GDS, the whole sign-off of both
configurations, and the project's checks on the ECO's final layout. It took
61 minutes on 8 cores (3,688 s), for part of which ``make ci`` ran beside it
in another clone. The clone sat beside the locked limits, so both lock checks
compared them.

The 1.0 final DEF is byte for byte that of signoff-1 (SHA-256
``2d0828ad...``), and the ECO's final DEF that of run eco1-3 (``a8ff05a1...``),
so both layouts repeat exactly at this thread count.

.. code-block:: text

   signoff 1.6d: sge (block, asap7)
   SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 1.6d: sge-eco1 (block, asap7)
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 243 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  bench        16 of 16 items passed, 413 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  mutants      2 of 2 items passed, 1585 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen figures were ``cells_added=2 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=7``, and every kept item had 0 changes. Its
figures equal those of 1.0 but for the synthesized cells (61,335 counted by
sign-off, 61,313 for 1.0) and a wire length 1 um longer: setup +64.3 ps at SS,
hold +4.6 ps at FF, 86.7 mW, IR drop 1.10% and 0.95%, 437.8 cycles a block.

The project's checks on the ECO's final layout followed:

.. code-block:: text

   unknown_control_outputs 0
   scan_chains_passed 16 of 16
   slvt_percent 2.2
   gated_flop_percent 99.3
   skew_ps core_clk SS 56.9
   skew_ps mc_clk FF 20.6
   idle_power_percent 4.5
   correlation_within_5_percent 950 of 1000
   margin_ps place core_clk 65 loss_ps 41.9 ok
   final setup slack in ps: core_clk 57.4, mc_clk 354.4
   own checks:
     check-xprop: passed
     check-scan: passed
     check-slvt: passed
     check-gating: passed
     check-skew: passed
     check-clock-slew: not applicable, no SDC of constraints/func.sdc constraints/shift.sdc sets a clock-path slew limit
     check-idle-power: passed
     check-correlation: passed
     check-margins: passed
   signoff: sign-off of both configurations and the own checks ended with status 0

``make handoff`` then wrote the release 1.1 views from the same build in 43 s;
``check-liberty`` passed at SS, TT and FF, with its largest difference 0.64 ps
(SS, ``m_axi_araddr[11]``, tolerance 2 ps). ``make handoff-1.0`` wrote the 1.0
views, and ``make compare-lef`` found the two abstracts equal but for their
first line.

``make ci`` on a fresh clone of the same commit gave 12 passed, 0 failed in
9.5 minutes on 8 cores.

``signoff run signoff/sge_eco1.toml -j 8 --release`` on the same build, after
the recorded figures were committed (commit ``55d48f7``, documents and run
records only after ``9cd6e7c``), took 27 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two more draws of the DRC deck ran on the 1.1 layout of the same build,
``signoff run signoff/sge_eco1.toml -j 4 --only drc --seed N`` with N of 2
and 3, each with its own ``--out``, side by side in 16 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 964 s     (--seed 2)
   PASS  drc          3 of 3 items passed, 961 s     (--seed 3)
           note: the deck ran on 89 of the die's 442 windows; --seed draws others

As for 1.0, the report does not say which windows a draw judged, so the three
draws covered at most 267 of the 442 windows.
