signoff-4: make signoff over five levels from a clean checkout
==============================================================

One ``make signoff NUM_CORES=8`` on a fresh clone of main at ``8c30c82``, in
a folder beside the locked limits and with an empty build folder, took 123
minutes on 8 cores. It built release 1.0, the 1.1 ECO, the grade and both
1.3 parts, ran the sign-off command on the five configurations and the
project's checks on the final layouts of release 1.1, the grade and both
1.3 parts. During the run the clone was moved forward to ``4721425``, whose
only change reaches the checks of the grade's 1.3 layout, before they ran.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN sge-eco2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sge_ddr5_8000-eco2 (not signed off): 1 passed; failed: design, bench, ...
           error run: design: there is no file build/ddr5_8000/eco2/design.json

The five final DEFs and the synthesized 1.3 netlist are byte for byte those
of the working build that runs eco2-1 and eco2-2 judged (SHA-256 of the
DEFs: 1.0 ``2d0828ad``, 1.1 ``a8ff05a1``, grade ``4a8f5315``, 1.3 DDR5-6400
``7504c522``, 1.3 DDR5-8000 ``dc24be1e``), so the three first are those of
signoff-3.

Two faults of the run's commit, each mended since:

- ``sge-eco2`` was open on its mutant bar, 25 of 30, with the miss listed.
  That commit's bench lacked the slow ``mc_clk`` part of ``release_phase``,
  which catches the survivor (run eco2-2, commit ``cb19713``).
- Nothing in ``make signoff`` built the grade's 1.3 design description, so
  every check of ``sge_ddr5_8000-eco2`` stopped at the missing file, and so
  did the idle power check of that part. ``make signoff`` now builds it
  (commit ``f4b6951``).

The project's checks:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - release 1.1
     - grade
     - 1.3 DDR5-6400
     - 1.3 DDR5-8000
   * - four-state reset, failed runs
     - 21 of 66, FAILED (listed)
     - 38 of 56, FAILED (listed)
     - 0 of 66
     - 0 of 56
   * - gate-level counterexample
     - not run
     - not run
     - passed
     - passed
   * - scan, SLVT, gating, skew, correlation, margins
     - passed
     - passed
     - passed
     - passed
   * - idle power
     - passed
     - passed
     - passed
     - FAILED, no design description

After the run, the clean build's checkout was moved to ``f4b6951`` (the
final bench and the mended rule), ``make grade-eco2-design`` built the
missing file, and on that build ``signoff run
signoff/sge_ddr5_8000_eco2.toml -j 7`` (33 minutes) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1962 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make grade-eco2-checks`` then passed every project check on the grade's
1.3 layout, idle power 4.0% among them. ``signoff run signoff/sge_eco2.toml
-j 8`` on the same build and commit (32 minutes, beside ``make ci``) passed
too:

.. code-block:: text

   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

So on the clean build every level has ended ``SIGNOFF PASS``: the first
three in the ``make signoff`` run at ``8c30c82``, and the two 1.3 levels in
runs of their own at ``f4b6951``, on the same layouts. One ``make signoff``
at the final commit has not been run.

The summary line of ``make signoff`` counts an open verdict as passed,
because the command exits 0 for it; the verdict lines above are the record.
