xprop-2: the four-state reset check on release 1.0's final netlist
===================================================================

Every release up to 1.2 leaves its crossing hold on a zero test of pointer
synchronizers that have no reset (Winneba-SGE specification, Release 1.3),
but the rebuilt four-state reset check had run only on the final netlists of
release 1.1 and the grade (run xprop-1). Release 1.0's own checks run it on
the RTL: ``make signoff-1.0`` passes no ``XPROP_SOURCES``, and run signoff-1
passed it there at the old check's one ``mc_clk`` phase
(``unknown_control_outputs 0``). ``make signoff`` runs it on the final
netlists of release 1.1, the grade, both 1.3 parts and the compact, not on
release 1.0's.

The check ran on release 1.0's final netlist, ``build/layout/10_finish.v``
(SHA-256 ``8fdf17be...``), from the build whose final DEF is byte for byte
that of signoff-1 (``2d0828ad...``), at commit ``283ba76``, from the
repository's folder:

.. code-block:: text

   make check-xprop XPROP_SOURCES=/var/cache/sge-build/layout/10_finish.v \
     CHECK_DIR=/var/cache/sge-build/checks-1.0 XPROP_PROCESSES=8

Release 1.0 has release 1.1's clocks, 909 and 1,250 ps (specification,
Clocks and crossings), which are the check's default, so the options are
those that ``make eco-checks`` gives release 1.1: every 25 ps of ``mc_clk``
offset, seed 1, no ``XPROP_ARGS``. Release 1.1's final netlist was checked
again right after, the same way, in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 38 14 12 14 22

   * - netlist
     - clocks (ps)
     - runs
     - failed
     - wall time
   * - release 1.0 final, ``build/layout/10_finish.v``
     - 909 / 1,250
     - 66
     - 21
     - 37.5 s
   * - release 1.1 final, ``build/eco1/layout/2_finish.v``
     - 909 / 1,250
     - 66
     - 21
     - 36.1 s

Both ran 25 simulator processes, eight at once. The simulation took 29.5 s
of release 1.0's 37.5 s.

.. code-block:: text

   runs: 66 at 909/1250 ps, release drawn with seed 1, in 25 simulator processes, 8 at once (46 GB free)
   run 1: both, mc_clk offset 25 ps, release at 31.654 ns: FAILED
   run 1: s_axis_tready unknown from 43.632 ns
   run 1: m_axi_arvalid unknown from 41.275 ns
   run 1: m_axi_rready unknown from 40.025 ns
   run 1: s_axis_tready never high after the release
   run 60: mc_rst_n alone, mc_clk offset 325 ps, release at 135.911 ns: FAILED
   run 60: not idle after the full reset: s_axis_tready unknown m_axi_arvalid unknown s_axis_tready low
   run 60: m_axi_rready never high after the release
   runs 66, failed 21, without a result 0
   failing mc_clk offsets: both at 25 50 75 150 175 200 250 275 400 450 875 1025 1050 1075 1125 1150 1225 ps; core_rst_n alone at 325 475 ps; mc_rst_n alone at 325 475 ps
   reset_x_failed_runs 21
   check-xprop: XPROP FAIL, see /var/cache/sge-build/checks-1.0/xprop/simulation_*.log

Release 1.0's final netlist fails with both resets at 17 of the 50 offsets and
each reset alone at 325 and 475 ps, which are the offsets and windows of
release 1.1 in run xprop-1. In every failing run of both resets
``m_axi_rready``, ``m_axi_arvalid`` and ``s_axis_tready`` turn unknown
(``m_axi_rready`` first, from 39.15 to 40.28 ns) and ``s_axis_tready`` never
rises again. Each failing single-reset run fails first at the full reset ahead
of it, and after ``mc_rst_n`` alone ``m_axi_rready`` never rises either. All
109 run lines of the report are equal, time for time, to those of release
1.1's netlist.

Cause
-----

The fault is the one that run xprop-1 found in release 1.1. Release 1.1's ECO
changed only the read data path (an AND4 and an inverter, and five pins that
had read ``fill_pending`` moved onto them), so the reset release logic of both
netlists is the same, and so are the runs in which the memory side samples the
core's pointers before the core clears them. Release 1.0 passes the sign-off
command (``SIGNOFF PASS sge`` in runs signoff-1 to signoff-6), but it is not
signed off, because a project check fails on its final netlist. The miss
stands in ``signoff/pending`` as ``xprop-netlist-1.0``. No release mends
release 1.0 alone: the DDR5-6400 part of release 1.3, ``sge-eco2``, mends the
cause and also carries release 1.1's read-error rule.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - release 1.0
     - before (run signoff-1)
     - after (run xprop-2)
   * - four-state check on
     - the RTL, one ``mc_clk`` phase
     - the final netlist, every 25 ps of ``mc_clk`` phase and each reset
       alone
   * - result
     - ``unknown_control_outputs 0``
     - 21 of 66 runs fail
   * - status
     - signed off
     - sign-off command PASS, not signed off

``make signoff`` does not run this check yet. A target ``xprop-1.0`` that
calls ``check-xprop`` with ``XPROP_SOURCES=$(FINAL).v`` and a
``CHECK_DIR`` of its own was tried in a scratch copy of the checkout. It
gave the same 21 failing runs and exit status 2 in 35.8 s. Added to
``SIGNOFF_CHECKS`` and run through ``make signoff`` with no configuration and
the layouts taken as built, the summary read ``xprop-1.0: FAILED, exit 2``
and the make ended with status 1.

Not run: the gate-level counterexample (``check-reset-block``) on release
1.0's final netlist, other seeds, and the check at other clocks.
