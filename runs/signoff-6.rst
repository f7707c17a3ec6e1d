signoff-6: make signoff under the release bars over six levels
==============================================================

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran on a fresh clone
of main at ``e1674ce``, in a folder beside the locked limits and with an
empty build folder, from 11:14 to 13:11 UTC, 117 minutes on the 15-core
machine with nothing else running for all but its last minutes. It built
release 1.0, the 1.1 ECO, the grade, both 1.3 parts and the compact (17.5
minutes), ran the sign-off command with the release bars on the six
configurations two at a time, and then the project's checks on the final
layouts of release 1.1, the grade, both 1.3 parts and the compact, two at a
time.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: sign-off of the six configurations and the own checks:
     signoff/sge.toml: passed
     signoff/sge_eco1.toml: passed
     signoff/sge_ddr5_8000.toml: passed
     signoff/sge_eco2.toml: passed
     signoff/sge_ddr5_8000_eco2.toml: passed
     signoff/sge_compact.toml: passed
     eco-checks: FAILED, exit 2
     grade-checks: FAILED, exit 2
     eco2-checks: passed
     grade-eco2-checks: passed
     compact-checks: passed
   signoff: ended with status 1

At every level the lock was compared and the record check passed 20 of 20
figures within 2% of ``runs/signoff.csv``, the compact's against the figures
that run compact-4 recorded.

The six final DEFs are byte for byte those of the working build: the five of
releases 1.0 to 1.3 equal run signoff-5's, and the compact's is run
compact-4's (SHA-256 ``96ede82f...``).

The compact
-----------

.. code-block:: text

   signoff 1.6d: sge_compact (block, asap7)
   PASS  frozen       2 of 2 items passed, 247 s
   PASS  slack        42 of 42 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  bench        16 of 16 items passed, 495 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  gatesim      24 of 24 items passed, 1757 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS +84.4 ps, hold +5.5 ps (FF), drop 1.18% on VDD and 0.95% on
VSS, 86.6 mW at TT, 26 of 30 mutants and 18 of 20 in control logic, die
35,113 um2: the figures of run compact-4.

``compact-checks`` passed in full: four-state reset 0 of 66 runs failed,
``check-reset-block`` 16 blocks checked exactly, scan 16 of 16, SLVT 3.4%,
gating 99.3%, skew 54.3 ps (``core_clk``, SS), idle power 4.1%,
correlation 954 of 1,000, margins covered, and the Liberty check within
2.0 ps at SS, TT and FF (largest 0.98 ps, SS, ``m_axis_tvalid``).

The status of 1
---------------

It comes from the project's four-state reset check on the final netlists of
release 1.1 and the grade, whose misses are listed (``eco1-xprop-netlist``,
``grade-xprop-netlist``) and unchanged from run xprop-1: 21 of 66 and 38 of
56 runs failed. Every other check on those two layouts passed.

Hand-off
--------

In the same clean build, ``make eco2-handoff compact-compare-pins`` (40 s)
wrote release 1.3's views and compared the two abstracts:

.. code-block:: text

   compare-pins: .../eco2/handoff/sge.lef 252.072 x 168.750 um against .../compact/handoff/sge.lef 228.960 x 153.360 um
     west: 393 and 393 pins; span as shares of the edge: reference 0.012 to 0.707, new 0.012 to 0.707
     east: 316 and 316 pins; span as shares of the edge: reference 0.029 to 0.547, new 0.029 to 0.547
     south: 37 and 37 pins; span as shares of the edge: reference 0.007 to 0.957, new 0.007 to 0.957
   compare-pins: PASS, the same pins on the same edges in the same order

The compact's views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and
the SDC of both modes) were written by ``compact-checks`` through ``make
compact-handoff``.
