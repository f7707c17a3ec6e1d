signoff-7: make signoff under the release bars over seven levels
================================================================

``make signoff NUM_CORES=8`` ran on a fresh clone of main at ``359dca2``,
beside the locked limits, with an empty build folder. The first invocation
(``SIGNOFF_ARGS=--release``, from 16:10 UTC) built every layout in 22
minutes: release 1.0, the 1.1 ECO, the grade, both 1.3 parts, the compact
and release 1.5's spares, the last in one pass from ``flow/eco3_avoid.txt``.
Six minutes into its sign-off phase the kernel's out-of-memory killer
stopped the ``sge-eco1`` run, with ``sge`` beside it, so that invocation was
stopped. The second invocation in the same build
(``SIGNOFF_ARGS="--release -j 6"``, which holds each run to 6 jobs, from
16:46) rebuilt nothing, since every stage's inputs were unchanged, and ran
the whole sign-off phase in 145 minutes, with at most 40.1 GB in use.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sge_compact-eco3 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   signoff: sign-off of the seven configurations and the own checks:
     signoff/sge.toml: passed
     signoff/sge_eco1.toml: passed
     signoff/sge_ddr5_8000.toml: passed
     signoff/sge_eco2.toml: passed
     signoff/sge_ddr5_8000_eco2.toml: passed
     signoff/sge_compact.toml: passed
     signoff/sge_compact_eco3.toml: SIGNOFF FAIL, exit 1, not signed off
     xprop-1.0: FAILED, exit 2
     eco-checks: FAILED, exit 2
     grade-checks: FAILED, exit 2
     eco2-checks: passed
     grade-eco2-checks: passed
     compact-checks: passed
     compact-eco3-checks: passed
   signoff: ended with status 1

The seven final DEFs are byte for byte those of the working build: the six
of releases 1.0 to 1.4 equal run signoff-6's (``2d0828ad``, ``a8ff05a1``,
``4a8f5315``, ``7504c522``, ``dc24be1e``, ``96ede82f``), and the spares'
equals run eco3-1's (``8d2300af``).

Release 1.5
-----------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 220 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): nets_rerouted_beyond_ties

Every other check passed under the release bars, with the figures of run
eco3-1 (setup +84.4 ps at SS, hold +5.5 ps at FF, 86.6 mW, drop 1.18% and
0.95%). The goal on reroutes was written after run eco3-1 recorded its
figures, so its figure, ``nets_rerouted_beyond_ties``, had no row. The row
was added with the value that this run measured, 0 (commit ``ad836be``), and
the configuration was run again in the same build under the release bars:

.. code-block:: text

   signoff run signoff/sge_compact_eco3.toml -j 8 --release    (28 min, alone)
   PASS  frozen ... PASS  mutants      2 of 2 items passed, 1664 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sge_compact-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

So every level has passed the sign-off command in this clean build, but not
all in one ``make signoff``: the make's own reading of ``sge_compact-eco3``
failed the record check, and the level passed when its configuration was run
again after the row was added.

``compact-eco3-checks`` passed in full: four-state reset 0 of 66, 16 blocks
from an unknown start, scan 16 of 16 with the 140 spare flops on none, SLVT
3.4%, gating 99.3%, skew 54.3 ps (``core_clk``, SS), idle power 4.1% with
1.777 uW of spare leakage, correlation 957 of 1,000, margins covered, the
spare check 8 of 8 (farthest row point 24.867 um), the floorplan check with
each region within release 1.4's density plus 1 point, the Liberty check
within 2.0 ps at SS, TT and FF, and the abstract equal to release 1.4's but
for its first line.

The status of 1
---------------

Besides the record row above, it comes from the four-state reset check on
the final netlists of releases 1.0, 1.1 and the grade, listed as
``xprop-netlist-1.0``, ``eco1-xprop-netlist`` and ``grade-xprop-netlist``:
21 of 66, 21 of 66 and 38 of 56 runs failed, as in runs xprop-1 and xprop-2.
Every other check on those layouts passed.
