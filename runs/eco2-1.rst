eco2-1: the reset release ECO on both parts
===========================================

The first run of the release 1.3 ECO (Release 1.3 ECO), on release 1.1's
final layout (``make eco2``, level ``sge-eco2``) and on the grade's (``make
grade-eco2``, level ``sge_ddr5_8000-eco2``), at 8 threads. Each part took
about two minutes to GDS: cones 11 to 15 s, patch 8 to 11 s, finish 22 to
31 s and the GDS 70 s.

``flow/eco_cones.py`` found the same edit on both starts:

.. code-block:: text

   eco cones: 26945 points compared on 2048 random words, 4 changed
   eco cones: 3 new registers, so the search for one signal that mends every changed point is skipped
   eco cones: new register u_reset_ctrl.core_status$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), clocked as register u_reset_ctrl.core_cleared$_DFF_P_
   eco cones: new register u_reset_ctrl.u_status_sync.stage1$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), clocked as register u_reset_ctrl.core_into_mc_stage[0]$_DFF_P_
   eco cones: 4 changed points, 3 new registers, 9 new cells, 9 new nets, 8 leaf nets, 4 nets taken from the layout, 0 pins rewired

The four changed points are the data inputs of ``core_hold``, ``mc_hold`` and
the two stages of ``u_ready_sync``. The grade's netlist needed one cone cell
more, since its start had optimized the same logic differently.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``sge-eco2``
     - ``sge_ddr5_8000-eco2``
     - goal
   * - cells added, of them flops
     - 14, 3
     - 14, 3
     - at most 60
   * - cells removed
     - 16
     - 19
     - at most 60
   * - cells resized, moved
     - 0, 0
     - 0, 0
     - moved 0
   * - nets rerouted (sign-off's count)
     - 75
     - 79
     - at most 300
   * - router violations after the patch and after fill
     - 0, 0
     - 0, 0
     -
   * - repair rounds in the finish
     - 1 (two hold buffers)
     - 0
     -

In release 1.1's part, the finish found one hold miss of -7.4 ps at FF on
the scan link into the new first stage of ``u_status_sync`` and mended it
with two hold buffers. In the grade's, the patch's repair added one slew
buffer. Each new flop's clock pin joined the leaf net of the nearest flop of
its domain, and each joined chain 11 (``core_status``) or chain 15 (the two
synchronizer stages), which grew from 1,439 to 1,440 flops and from 1,786 to
1,788.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock arrival at SS / FF (ps)
     - ``core_status``
     - status stage 1
     - status stage 2
   * - ``sge-eco2``
     - 327.9 / 170.2
     - 197.4 / 99.6
     - 197.1 / 99.5
   * - its domain, earliest to latest at SS
     - 309.5 to 347.8
     - 193.8 to 207.8
     - 193.8 to 207.8
   * - ``sge_ddr5_8000-eco2``
     - 340.9 / 181.2
     - 196.7 / 99.2
     - 196.7 / 99.2
   * - its domain, earliest to latest at SS
     - 314.3 to 371.0
     - 193.2 to 206.3
     - 193.2 to 206.3

Paths through the new cells (``flow/eco1_paths.tcl`` on the final
databases): worst setup +446.9 ps and +326.0 ps, the new crossing into
``u_status_sync.stage1`` +581.2 ps against its 800 ps bound and +453.7 ps
against 704 ps, worst hold +23.1 ps and +8.8 ps.

Sign-off
--------

``signoff run CONFIG -j 6 --record`` on each part, side by side (37 and 38
minutes), on this build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 206 s
           note: clock_tree: frozen.except allows 3 changes
           note: placement: frozen.except allows 16 changes
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  slack        42 of 42 items passed, 279 s
   FAIL  mutants      1 of 2 items passed, 2213 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 19 (all): sge_reset_sync.sv:11: u_reset_ctrl.u_mc_own.stage1 is never reset
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL sge-eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The grade's part ended the same way: 28 passed, mutants 25 of 30 with the
same survivors. Every other check passed on both: equivalence with the 1.3
netlist and RTL, gate-level bench runs, crossings (the new synchronizer with
its clear listed under ``gated_by``), frozen items with the listed
exceptions, DRC, LVS, slack and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``sge-eco2``
     - release 1.1
     - ``sge_ddr5_8000-eco2``
     - grade
   * - ``core_clk`` setup at SS (ps)
     - +64.3
     - +64.3
     - +63.0
     - +61.9
   * - hold, worst (ps, FF)
     - +4.6
     - +4.6
     - +6.4
     - +6.4
   * - block interval (cycles)
     - 437.8
     - 437.8
     - 403.5
     - 403.9
   * - power (mW), IR drop
     - 86.7, 1.10%
     - 86.7, 1.10%
     - 99.9, 1.33%
     - 99.9, 1.33%
   * - mutants caught
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20

The grade's block interval is read on the 1.3 bench's workload, which
starts from a different release edge; the workload itself is the same.

The new survivor was caught in release 1.1 by the ``idle`` run, through the
edge at which ``m_axi_rready`` rose after ``mc_rst_n`` alone. Without the
reset of the memory side's own reset synchronizer's first stage, the
memory-side reset ends one ``mc_clk`` edge early. From release 1.3 the
memory side then waits for the core's status, which at both parts' clocks
reaches it at least one ``mc_clk`` edge after the memory side's own chain
ends, so the ready edge does not move and no port shows the mutant. The
specification's lower bound on that edge is never reached at the bench's
clocks. The miss is listed in ``signoff/pending`` for both levels.

The project's checks on both final layouts (``make eco2-checks`` and ``make
grade-eco2-checks``) all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - ``sge-eco2``
     - ``sge_ddr5_8000-eco2``
   * - four-state reset, failed runs
     - 0 of 66
     - 0 of 56
   * - counterexample, blocks checked exactly
     - 16 of 16
     - 16 of 16
   * - scan chains
     - 16 of 16
     - 16 of 16
   * - SLVT share, gated flops
     - 2.2%, 99.3%
     - 3.5%, 99.3%
   * - skew at SS, ``core_clk`` / ``mc_clk``
     - 56.9 / 19.4 ps
     - 59.6 / 13.1 ps
   * - idle power
     - 4.5%
     - 4.0%
   * - RC correlation
     - 953 of 1,000
     - 969 of 1,000
   * - stage margins
     - covered, placement loses 41.9 of 65 ps
     - covered, placement loses 46.6 of 65 ps

Hand-off: ``make eco2-handoff`` and ``make grade-eco2-handoff`` built both
parts' views. Each timing model came within 0.64 ps (SS), 0.51 ps (TT) and
0.45 ps (FF) of the 1.3 DDR5-6400 part's own timing, and within 0.85, 0.56
and 0.58 ps of the DDR5-8000 part's. ``make eco2-compare-lef`` and ``make
grade-eco2-compare-lef`` found each abstract equal to its start's but for its
first line.

.. image:: eco2-1.png

.. image:: grade-eco2-1.png
