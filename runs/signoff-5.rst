signoff-5: make signoff under the release bars over five levels
===============================================================

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran on a fresh clone
of main at ``cc33ee5``, in a folder beside the locked limits and with an
empty build folder, in 172 minutes on 8 cores (for about 100 of them beside
the run below). It built release 1.0, the 1.1 ECO, the grade and both 1.3
parts, ran the sign-off command with the release bars on the five
configurations, and ran the project's checks on the final layouts of
release 1.1, the grade and both 1.3 parts.

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ddr5_8000-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: sign-off of the five configurations and the own checks:
     signoff/sge.toml: passed
     signoff/sge_eco1.toml: passed
     signoff/sge_ddr5_8000.toml: passed
     signoff/sge_eco2.toml: passed
     signoff/sge_ddr5_8000_eco2.toml: passed
     eco-checks: FAILED
     grade-checks: FAILED
     eco2-checks: passed
     grade-eco2-checks: passed
   signoff: ended with status 1

At every level the lock was compared and the record check passed 20 of 20
figures within 2% of ``runs/signoff.csv``. Each 1.3 level caught 26 of 30
mutants and 18 of 20 in control logic, and passed gate-level simulation 24
of 24, with the bench of ``cc33ee5``, whose ``reset_release`` run now ends
with four drains after a core reset (run drain-1). The mutant survivors are
release 1.1's four listed ones.

.. code-block:: text

   signoff 1.6d: sge-eco2 (block, asap7)
   PASS  frozen       7 of 7 items passed, 286 s
   PASS  crossings    7 of 7 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  slack        42 of 42 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The status of 1 comes from the project's four-state reset check on the final
netlists of release 1.1 and the grade, whose misses are listed
(``eco1-xprop-netlist``, ``grade-xprop-netlist``) and unchanged from run
xprop-1. Every other check on those two layouts passed.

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
     - 16 blocks, passed
     - 16 blocks, passed
   * - scan, SLVT, gating, skew, idle power, correlation, margins
     - passed
     - passed
     - passed
     - passed
   * - clock-path slew
     - not applicable
     - not applicable
     - not applicable
     - not applicable

The clock-path slew check is not applicable because no SDC of the project
sets a clock-path slew limit. The four-state check took 26 to 33 s of wall
time a netlist.

The five final DEFs are byte for byte those of signoff-4 and of the working
build (SHA-256: 1.0 ``2d0828ad``, 1.1 ``a8ff05a1``, grade ``4a8f5315``, 1.3
DDR5-6400 ``7504c522``, 1.3 DDR5-8000 ``dc24be1e``), so the pictures of run
eco2-1 show these layouts. The figures equal those of runs eco2-1 and eco2-2:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``sge-eco2``
     - ``sge_ddr5_8000-eco2``
     - read from
   * - setup at SS, ``core_clk``
     - +64.3 ps
     - +63.0 ps
     - sign-off, slack
   * - hold at FF, both modes
     - +4.6 ps
     - +6.4 ps
     - sign-off, slack
   * - block interval
     - 437.8 cycles
     - 403.5 cycles
     - sign-off, bench
   * - IR drop
     - 1.10%
     - 1.33%
     - sign-off, ir
   * - power
     - 86.7 mW
     - 99.9 mW
     - sign-off, power
   * - cells added, removed, moved
     - 14, 16, 0
     - 14, 19, 0
     - sign-off, goals

An earlier run of the same command on a fresh clone of ``cac9ba1`` (the bench
before the drain rule, 173 minutes) also ended ``SIGNOFF PASS`` at all five
levels under the release bars, with the same own-check results.

Hand-off views were built from the same clean build, by ``make handoff
grade-handoff eco2-handoff grade-eco2-handoff`` at ``e270606`` (later than
``cc33ee5`` by documents only), in 2 minutes: GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the func and shift SDC of each part. Each timing
model came within 2.0 ps of its part's own timing at every corner, the
largest difference 0.64 ps for both DDR5-6400 parts and 0.85 ps for both
DDR5-8000 parts.

.. code-block:: text

   eco2-compare-lef: .../eco2/handoff/sge.lef equals .../handoff/sge.lef but for its first line
   grade-eco2-compare-lef: .../ddr5_8000/eco2/handoff/sge.lef equals .../ddr5_8000/handoff/sge.lef but for its first line

``make ci`` on a fresh clone of ``e270606`` (``NUM_CORES=6``, beside the
sign-off run) gave 25 passed, 0 failed in 20.9 minutes.

Not run in this record: ``signoff run ... --record`` (the recorded figures
of ``runs/signoff.csv`` were compared and kept), ``make handoff-1.0``, and any
other seed of the mutant or DRC draws.
