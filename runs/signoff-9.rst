signoff-9: release 1.6, one make signoff over eight levels
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran once on a fresh
clone of main at ``b91aff7``, beside the locked limits, with an empty build
folder, from 01:18 UTC. It built every layout in 25 minutes (release 1.0, the
1.1 ECO, the grade, both 1.3 parts, the compact, release 1.5's spares and
release 1.6's fix), then ran the eight sign-off configurations and the
project's checks two at a time (``SIGNOFF_JOBS`` 2, ``SIGNOFF_THREADS`` 6, the
defaults) in 191 minutes. The whole make took 3 h 36 min; at most 41.3 GB of
the machine's 47 GB were in use (``free``, sampled every 30 s). For its
first 22 minutes a CI run from another fresh clone shared the machine,
held to cores 0 to 7. Nothing was run by hand in this build before the make
ended.

The seven older final DEFs are byte for byte those of run signoff-8:
``2d0828ad`` (1.0), ``a8ff05a1`` (1.1), ``4a8f5315`` (1.2), ``7504c522``
(1.3 DDR5-6400), ``dc24be1e`` (1.3 DDR5-8000), ``96ede82f`` (1.4) and
``8d2300af`` (1.5). Release 1.6's is that of run eco4-1, ``bef5dcd8``, so
``runs/eco4-1.png`` stands as this run's picture.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: sign-off of the eight configurations and the own checks:
     signoff/sge.toml: passed
     ...
     signoff/sge_compact_eco4.toml: passed
     xprop-1.0: FAILED, exit 2
     eco-checks: FAILED, exit 2
     grade-checks: FAILED, exit 2
     eco2-checks: passed
     grade-eco2-checks: passed
     compact-checks: passed
     compact-eco3-checks: passed
     compact-eco4-checks: passed
   signoff: ended with status 1

Run times of the sign-off configurations (start to log end, two side by side,
6 threads each): ``sge`` 36 min, ``sge-eco1`` 36, ``sge_ddr5_8000`` 36,
``sge-eco2`` 42, ``sge_ddr5_8000-eco2`` 44, ``sge_compact`` 42,
``sge_compact-eco3`` 45, ``sge_compact-eco4`` 48.

Release 1.6
-----------

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  rtl          6 of 6 items passed, 902 s
   PASS  slack        42 of 42 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 2572 s
   PASS  gatesim      24 of 24 items passed, 2584 s
   PASS  mutants      2 of 2 items passed, 2886 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=61502 die_area_um2=35113 power_mw=86.582 period_ns=0.909
            setup_slack_ns=0.084418 hold_slack_ns=0.005508

Every item of the command passed under the release bars, with run eco4-1's
figures: setup +84.4 ps at SS, hold +5.5 ps at FF, 86.6 mW, 23 nets
rerouted, no cell added, removed, moved or resized.

``compact-eco4-checks`` passed in full:

.. code-block:: text

   check-xprop: passed (runs 66, failed 0)   check-reset-block: passed
   check-scan: passed (16 of 16; spare_55_46_flop1 on chain 15, 139 spare flops off the chains)
   check-slvt: passed   check-gating: passed   check-skew: passed (54.3 / 13.6 ps at SS)
   check-clock-slew: not applicable, no SDC of constraints/func.sdc constraints/shift.sdc sets a clock-path slew limit
   check-idle-power: passed (spare_leakage_uw 1.778)   check-correlation: passed (957 of 1000)   check-margins: passed
   PASS coverage: ... 24.867 um ... 70 groups with a free cell of each kind   (spare check, 9 passed)
   check-liberty SS, TT, FF: every figure of 1482 ports and conditions within 2.0 ps
   compact-eco4-compare-lef: .../eco4/handoff/sge.lef equals .../eco4/start_handoff/sge.lef but for its first line
   mask layers that differ: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing

The equivalence of the fixed netlist with the patched RTL is not part of
``make signoff``; it runs in CI (``compact-eco4-ci``), which passed from a
fresh clone of ``b91aff7``.

Older levels
------------

``eco2-checks``, ``grade-eco2-checks``, ``compact-checks`` and
``compact-eco3-checks`` passed. The make's status of 1 comes only from the
listed four-state misses: ``xprop-1.0`` 21 of 66 runs, ``eco-checks`` 21 of
66 and ``grade-checks`` 38 of 56 (``xprop-netlist-1.0``,
``eco1-xprop-netlist`` and ``grade-xprop-netlist`` in ``signoff/pending``);
every other check on those layouts passed.
