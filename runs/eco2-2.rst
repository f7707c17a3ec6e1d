eco2-2: a better test for the mutant that survived eco2-1
=========================================================

Run eco2-1 left both 1.3 levels one mutant short of the bar (25 of 30
against 26). The new survivor takes the reset from the first stage of the
memory side's own reset synchronizer, so the memory-side reset ends one
``mc_clk`` edge early:

.. code-block:: text

   note: survivor 19 (all): sge_reset_sync.sv:11: u_reset_ctrl.u_mc_own.stage1 is never reset

Release 1.1's ``idle`` run caught the same mutant through the edge at which
``m_axi_rready`` rose after ``mc_rst_n`` alone. In release 1.3 the memory
side waits for the core's status, which at both parts' clocks arrives after
the memory side's own reset chain has ended, so the ready edge is set by the
status and the mutant moves nothing at a port. The specification bounds the
edge from below as well (Winneba-SGE specification, Release 1.3): ``mc_clk``
edge 5 after the release, or 4 after ``mc_rst_n`` alone. That bound binds
only when six ``core_clk`` cycles end before the memory side's chain does,
which no run reached.

The fix is in the bench (``eco/eco2_bench.patch``, commit ``cb19713``).
``release_phase +reset=all`` ends with three parts at three times the given
``mc_clk`` period (3.75 ns, and 3.0 ns for the grade), phases 250 ps apart,
15 and 12 rounds a kind. The period changes only while both resets are held.
The ready edges seen there match the bound:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``m_axi_rready`` rise edge : rounds
     - core alone
     - mc alone
     - both
   * - 909 / 1,250 ps, ``mc_clk`` at 3.75 ns
     - 8 : 15
     - 7 : 15
     - 8 : 15
   * - 800 / 1,000 ps, ``mc_clk`` at 3.0 ns
     - 8 : 12
     - 7 : 12
     - 8 : 12

With the mutant in a copy of the RTL (only ``u_reset_ctrl.u_mc_own``
changed), every slow ``mc_rst_n`` round fails with "m_axi_rready rose at
mc_clk edge 6 after the release, not 7", 15 of 15 and 12 of 12; with the old
bench all 12 runs pass on it. At a slow ``mc_clk`` the bench also looked for
``s_axis_tready`` one edge late, since it started at the ``mc_clk`` edge after
``m_axi_rready`` rose; it now counts from the first ``core_clk`` edge that
sees it high. All 12 runs took 18.2 s at 909 and 1,250 ps and 16.8 s at 800
and 1,000 ps, and the changed run passed in the four-state simulator on the
DDR5-6400 part's final netlist at both pairs.

Sign-off with the new bench, on the layouts of run eco2-1, on this build:

.. code-block:: text

   signoff run signoff/sge_ddr5_8000_eco2.toml -j 3   (71 minutes, beside make signoff)
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed, 3623 s
   PASS  mutants      2 of 2 items passed, 4227 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's 1.3 level caught 26 of 30 mutants and 18 of 20 in control logic,
with release 1.1's four survivors (``mutant-0``, ``-5``, ``-12``, ``-24`` in
``signoff/pending``). Its figures equal those of eco2-1 and the recorded
ones: setup +63.0 ps at SS, hold +6.4 ps at FF, 1.33% drop, 99.9 mW, 403.5
cycles a block. The rows of the mutant miss were taken out of
``signoff/pending``.

A first run of ``signoff/sge_eco2.toml`` beside it was stopped after four
minutes by the kernel's out-of-memory killer, with ``make signoff`` and the
grade's run on the machine. Started again (``-j 4``, 54 minutes), it passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2806 s
   PASS  mutants      2 of 2 items passed, 3224 s
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It caught 26 of 30 and 18 of 20, and its figures equal eco2-1's and the
recorded ones: setup +64.3 ps at SS, hold +4.6 ps at FF, 1.10% drop,
86.7 mW, 437.8 cycles a block. Both runs read the layouts of eco2-1, which
are byte for byte those that the clean build of run signoff-4 made.
