signoff-8: release 1.5, one make signoff over seven levels
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 6"`` ran once on a
fresh clone of main at ``fa8195c``, beside the locked limits, with an empty
build folder, from 20:01 UTC. It built every layout in 20 minutes (release
1.0, the 1.1 ECO, the grade, both 1.3 parts, the compact and release 1.5's
spares, the last in one pass from ``flow/eco3_avoid.txt``), then ran the
seven sign-off configurations and the project's checks two at a time
(``SIGNOFF_JOBS`` 2) in 147 minutes. The whole make took 2 h 47 min; at most
43.0 GB of the machine's 47 GB were in use (``free``, sampled every 30 s).
Nothing was run by hand in this build before the make ended.

The seven final DEFs are byte for byte those of runs signoff-6 and eco3-1:
``2d0828ad`` (1.0), ``a8ff05a1`` (1.1), ``4a8f5315`` (1.2), ``7504c522``
(1.3 DDR5-6400), ``dc24be1e`` (1.3 DDR5-8000), ``96ede82f`` (1.4) and
``8d2300af`` (1.5). ``make compact-eco3-picture`` in this build drew a
picture byte for byte equal to ``runs/eco3-1.png``, which therefore stands as
this run's picture.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: sign-off of the seven configurations and the own checks:
     signoff/sge.toml: passed
     signoff/sge_eco1.toml: passed
     signoff/sge_ddr5_8000.toml: passed
     signoff/sge_eco2.toml: passed
     signoff/sge_ddr5_8000_eco2.toml: passed
     signoff/sge_compact.toml: passed
     signoff/sge_compact_eco3.toml: passed
     xprop-1.0: FAILED, exit 2
     eco-checks: FAILED, exit 2
     grade-checks: FAILED, exit 2
     eco2-checks: passed
     grade-eco2-checks: passed
     compact-checks: passed
     compact-eco3-checks: passed
   signoff: ended with status 1

Run times of the sign-off configurations (start to log end, two side by side):
``sge`` 33 min, ``sge-eco1`` 34, ``sge_ddr5_8000`` 34, ``sge-eco2`` 38,
``sge_ddr5_8000-eco2`` 39, ``sge_compact`` 36, ``sge_compact-eco3`` 40.

Release 1.5
-----------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  slack        42 of 42 items passed, 701 s
   PASS  drc          3 of 3 items passed, 1950 s
   PASS  gatesim      24 of 24 items passed, 2281 s
   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=61529 die_area_um2=35113 power_mw=86.579 period_ns=0.909
            setup_slack_ns=0.084418 hold_slack_ns=0.005508 nets_rerouted_beyond_ties=0

Every item of the command passed under the release bars, with run eco3-1's
figures: setup +84.4 ps at SS, hold +5.5 ps at FF, 86.6 mW, 0 nets rerouted
beyond the tie nets.

``compact-eco3-checks`` passed in full:

.. code-block:: text

   check-xprop: passed  (XPROP PASS, 0 of 66)     check-reset-block: passed
   check-scan: passed   (16 of 16; 140 spare flops left out, on no chain)
   check-slvt: passed   check-gating: passed   check-skew: passed
   check-clock-slew: not applicable, no SDC of constraints/func.sdc constraints/shift.sdc sets a clock-path slew limit
   check-idle-power: passed (spare_leakage_uw 1.777)
   check-correlation: passed (957 of 1000)   check-margins: passed
   spare check: 8 passed, 0 failed (70 groups; worst point 24.867 um from spare_13_33)
   floorplan check: utilization 63.7%; channel 62.28% (limit 62.37%), west 62.63% (62.92%),
                    east 62.16% (62.28%), band 62.27% (62.30%)
   check-liberty SS, TT, FF: every figure of 1482 ports and conditions within 2.0 ps
   compact-eco3-compare-lef: .../compact/eco3/handoff/sge.lef equals .../start_handoff/sge.lef but for its first line

The status of 1
---------------

It comes only from the four-state reset check on the final netlists of
releases 1.0, 1.1 and the grade, listed as ``xprop-netlist-1.0``,
``eco1-xprop-netlist`` and ``grade-xprop-netlist`` in ``signoff/pending``:
21 of 66, 21 of 66 and 38 of 56 runs failed, at the same ``mc_clk`` offsets
as in runs xprop-1 and xprop-2. Every other project check on those layouts
passed (scan, SLVT, gating, skew, idle power, correlation, margins). The
project's checks on both 1.3 parts and the compact passed in full, with the
compact's Liberty check within 2.0 ps at SS, TT and FF.

So release 1.5 meets the done criterion of its plan in this one make: every
level gives ``SIGNOFF PASS`` and every project check passes on the new
level's final layout, the listed four-state misses of releases 1.0 to 1.2
aside, with its views built.
