xprop-1: the reset release fault across the clock phases
========================================================

The four-state reset check was rebuilt to run on final netlists across the
phases of the two clocks (Winneba-SGE checks, Reset from an unknown state).
Both resets released together are tried from an unknown start at ``mc_clk``
offsets every 25 ps over one period, and each reset alone at eight offsets
from the state after a full reset, with the reset domain's flops and every
data synchronizer set unknown once both sides' crossing logic is held. Each
netlist was checked with ``make check-xprop XPROP_SOURCES=NETLIST`` and the
part's periods in ``XPROP_ARGS``, seed 1, on the machine's 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 38 14 12 14 22

   * - netlist
     - clocks (ps)
     - runs
     - failed
     - wall time
   * - release 1.1 final, ``build/eco1/layout/2_finish.v``
     - 909 / 1,250
     - 66
     - 21
     - 53 s
   * - DDR5-8000 grade final, ``build/ddr5_8000/layout/10_finish.v``
     - 800 / 1,000
     - 56
     - 38
     - 55 s
   * - release 1.3 synthesized, ``build/eco2/synth/sge.v``
     - 909 / 1,250
     - 66
     - 0
     - 29 s
   * - release 1.3 synthesized
     - 800 / 1,000
     - 56
     - 0
     - 25 s
   * - release 1.3 final, ``build/eco2/layout/2_finish.v``
     - 909 / 1,250
     - 66
     - 0
     - 39 s
   * - DDR5-8000 release 1.3 final, ``build/ddr5_8000/eco2/layout/2_finish.v``
     - 800 / 1,000
     - 56
     - 0
     - 37 s

The two 1.3 final netlists were checked with six simulator processes at
once, the others with up to eleven. With seed 7 the synthesized 1.3 netlist
passed the 66 runs at 909 and 1,250 ps as well.

Release 1.1's final netlist fails with both resets at 17 of the 50 offsets
(25, 50, 75, 150, 175, 200, 250, 275, 400, 450, 875, 1025, 1050, 1075, 1125,
1150 and 1225 ps), in windows of 25 to 100 ps, and each reset alone at 325
and 475 ps. The old check's one phase, 0.37 ns, lies outside every window,
which is why it passed there. A failing run:

.. code-block:: text

   run 1: both, mc_clk offset 25 ps, release at 31.654 ns: FAILED
   run 1: s_axis_tready unknown from 43.632 ns
   run 1: m_axi_arvalid unknown from 41.275 ns
   run 1: m_axi_rready unknown from 40.025 ns
   run 1: s_axis_tready never high after the release

The grade's final netlist fails with both resets at 24 of the 40 offsets (0,
100, 125, 200 to 525, 575 to 725 and 925 ps), with ``m_axi_rready`` unknown
from about 32 ns and ``s_axis_tready`` never high, and each reset alone at
seven of its eight offsets. Every failing single-reset run on both netlists
failed first at the full reset ahead of it ("not idle after the full
reset"), which is the same fault at the release of both resets.

The unknown comes in as the old plan's rule says. A side leaves its hold on
a zero test of the other side's pointers through synchronizers that have no
reset. Where the memory side takes the core's pointers less than a
``core_clk`` cycle before the core clears them, the synchronizers still hold
the core's unknown start, the hold decision and the memory-side gate enables
behind it become unknown, and the gated pointers never become known again.
In silicon the same synchronizer holds a stale or random pointer at that
moment, so the decision is taken on a value that the reset has not cleared.

Gate-level counterexample
-------------------------

``make check-reset-block`` runs the 1.3 bench's workload in four states on a
netlist that starts unknown. The bench's power-up releases both resets
together at a phase where release 1.1's netlist fails.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - netlist
     - clocks (ps)
     - result
   * - release 1.1 final
     - 909 / 1,250
     - ``s_axis_tready`` never rises, 0 of 16 blocks, 1,025 input beats left,
       ``BENCH FAIL``
   * - DDR5-8000 grade final
     - 800 / 1,000
     - the same, 0 of 16 blocks
   * - release 1.3 final
     - 909 / 1,250
     - 16 blocks checked exactly, 2,560 reads, ``BENCH PASS``
   * - DDR5-8000 release 1.3 final
     - 800 / 1,000
     - 16 blocks checked exactly, 2,560 reads, ``BENCH PASS``

A run on a new netlist takes about 2.5 minutes, most of it to compile.

Subsets for CI
--------------

With ``XPROP_OFFSETS="25 325 475"`` at 909 and 1,250 ps, release 1.1's final
and synthesized netlists fail 5 of 7 runs, and the 1.3 synthesized netlist
passes 7 of 7. With ``XPROP_OFFSETS="0 125 375"`` at 800 and 1,000 ps the
grade's final netlist fails 9 of 9 and the 1.3 synthesized netlist passes 9
of 9. ``make eco2-xprop`` runs the two 1.3 subsets in CI (25 s).

The check was also seen to stop on a netlist without synchronizers, a
netlist without flops, an offset that is not in the table, a simulator
option that the simulator refuses and a simulator process killed during the
run. Release 1.1's and the grade's misses stay listed in
``signoff/pending`` (``eco1-xprop-netlist``, ``grade-xprop-netlist``).
