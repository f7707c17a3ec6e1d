drain-1: the ready edge after a core reset's drain with an early RLAST
======================================================================

Release 1.1's random run at seed 3 failed in the four-state simulator and
passed in Verilator:

.. code-block:: text

   ERROR 10801.192 ns: s_axis_tready rose at core_clk edge 6 after the memory side was ready, not 5
   BENCH FAIL

The core reset before it was released at 10729.553 ns, while reads issued
before it were still returning, one of them with an early RLAST.

Cause
-----

The memory side's return path finishes one beat in each ``mc_clk`` cycle.
After an early RLAST it spends one more cycle on the zero beat that
completes the line, and a beat taken in that cycle waits in the skid
register. With a beat on every later edge the backlog of one beat lasts to
the end of the drain, so the memory side's read count reaches zero, and its
ready level rises, at the third ``mc_clk`` edge after the last beat is taken
instead of the second. From that rise the core side keeps the interface's
count exactly (``s_axis_tready`` at ``core_clk`` edge 5). Every value on the
path is known, so silicon behaves the same way, in every release, since the
return path's fill logic has not changed since release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - ``mc_clk`` edge (ns)
     - beat taken
     - read count
     - skid
     - note
   * - 10792.870
     - yes
     - 2
     - 1
     - last beat of the drain
   * - 10795.370
     - no
     - 1
     - 1
     - second edge after it, the old rule's ready edge
   * - 10796.620
     - no
     - 0
     - 0
     - the memory side's ready level rises

The text of the Winneba-SGE interface (Ready after a reset) was what was
wrong, and now gives the rule: for each beat taken at edge k in the drain,
the finishing edge F becomes the later of F and k, plus one, and one more
for an early RLAST, and the memory side is ready at F + 1. The RTL is
unchanged, since a third functional ECO for a one-cycle later ready would
change nothing else at the ports.

Verilator had not met the case because the two simulators ran different
scenarios from one seed. Two calls drew twice inside one argument list,
whose order the language leaves open (the four-state simulator evaluates
left to right, Verilator right to left), and release 1.1's unknown pointer
synchronizers made ``m_axi_rready`` rise one edge later at power-up in four
states, which moved every later draw of the port drivers.

The 1.3 bench
-------------

``eco/eco2_bench.patch`` now finds the ready edge by the rule, draws those
arguments into locals in Verilator's order, and ends ``reset_release`` with
four drains (read latency 16, a core reset once the block's reads are
accepted and their first beats return, then a block checked in full). At 909
and 1,250 ps, on the 1.3 final netlist (``build/eco2/layout/2_finish.v``):

.. code-block:: text

   reset_drain mid: last beat at mc_clk edge 48, 1 early RLAST, memory side ready at edge 51, s_axis_tready at core_clk edge 5
   reset_drain two: last beat at mc_clk edge 47, 2 early RLAST, memory side ready at edge 51, s_axis_tready at core_clk edge 5
   reset_drain last: last beat at mc_clk edge 48, 1 early RLAST, memory side ready at edge 51, s_axis_tready at core_clk edge 5
   reset_drain gap: last beat at mc_clk edge 75, 1 early RLAST, memory side ready at edge 77, s_axis_tready at core_clk edge 5
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 23 23

   * - drain
     - early RLAST
     - ready, new rule
     - ``s_axis_tready``, new rule
     - ``s_axis_tready``, old rule
   * - mid
     - 1
     - last beat + 3
     - edge 5, passes
     - edge 7, fails
   * - two
     - 2
     - last beat + 4
     - edge 5, passes
     - edge 8, fails
   * - last
     - 1
     - last beat + 3
     - edge 5, passes
     - edge 6, fails
   * - gap (R at 60%)
     - 1
     - last beat + 2
     - edge 5, passes
     - edge 5, passes

The old-rule column comes from a scratch copy of the bench without the
early RLAST term, which fails the same three drains in Verilator, in the
four-state simulator on the 1.3 RTL and on the 1.3 final netlist, at 909 and
1,250 ps and at 800 and 1,000 ps. With the new rule every one of the 12 runs
passes at both pairs in Verilator (17 to 20 s a pair) and in the four-state
simulator on the 1.3 RTL, as does the random run at seed 3. Eleven of the 12
Verilator logs are byte for byte those of the bench before the change, and
random seeds 2 to 13 give the same summaries, so only ``reset_release``
changed its stimulus (184 blocks and 7,239 reads against 180 and 7,039 at
909 and 1,250 ps). Through ``make eco2-bench`` and ``make grade-eco2-bench``
the sign-off bench check passed, 16 of 16 items at each 1.3 level, with the
block interval unchanged (437.8 and 403.5 cycles).

The sign-off command's mutant draw and gate-level runs with this bench ran
later, in run signoff-5 (26 of 30 and 18 of 20 mutants, gate level 24 of 24
at each 1.3 level). Not run here: any run on release 1.0 or at the
grade's clocks on release 1.1. The benches of releases 1.0 to 1.2 keep the
old rule, which a drain like these fails although the design is right; all
their Verilator runs pass.
