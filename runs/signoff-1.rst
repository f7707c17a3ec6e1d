signoff-1: one make signoff from a clean checkout
=================================================

A fresh clone of commit ``a72c6a5``, with an empty build folder, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis, the ten layout
stages, the GDS, the whole sign-off in both modes at SS, TT and FF, and then
every project check on the final layout. It took 34 minutes on 8 cores. The
netlist and the final DEF are byte for byte those of route-6, which was built
from the same scripts in another folder, so the layout repeats exactly at this
thread count. The clone sat beside the locked limits, so the lock check
compared them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 355 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed all passed:

.. code-block:: text

   unknown_control_outputs 0
   scan_chains_passed 16 of 16
   slvt_percent 2.2
   gated_flop_percent 99.3
   skew_ps core_clk SS 56.9
   skew_ps mc_clk FF 20.6
   idle_power_percent 4.5
   correlation_within_5_percent 950 of 1000
   margin_ps place core_clk 65 loss_ps 41.9 ok
   final setup slack in ps: core_clk 57.4, mc_clk 354.4
   signoff: own checks and sign-off command ended with status 0

The clock slew check measured nothing, because neither mode's constraints set
a clock-path slew limit; it says so and passes. Sign-off's own clock slew
figure is 32.5 ps.

The mutant check caught 26 of 30 in the main draw and 18 of 20 in the control
draw, against 23 and 17 on route-4, with the macro models' checks of enables,
clocks and unwritten words and the exact rise of both ready signals after
reset. The survivors are 0, 5, 12 and 24 of the main draw and 92 and 94 of the
control draw. The verification document gives the reason each stays.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (whole sign-off, 26fc241)
     - signoff-1 (a72c6a5)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - setup slack, SS
     - +58.7 ps
     - +64.3 ps
   * - hold slack, FF
     - +6.0 ps
     - +4.6 ps
   * - TNS
     - 0
     - 0
   * - cell area, fill excluded
     - 22,926 um2
     - 22,993 um2
   * - global route overflow
     - 153 tracks into the reserve, 0 past
     - 89 tracks into the reserve, 0 past
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - IR drop VDD, VSS
     - 1.10%, 0.95%
     - 1.10%, 0.95%
   * - power (macros estimated)
     - 86.7 mW
     - 86.7 mW
   * - mutants, main and control
     - 23 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - correlation, 1,000 paths within 5%
     - 932 (930 with the corrected check)
     - 950
   * - placement margin against its loss
     - 40 ps against 51.0 ps
     - 65 ps against 41.9 ps

DRC windows
-----------

The DRC deck runs on 89 of the die's 442 windows in one draw. On the same
final layout, two more draws ran with their own output folders:

.. list-table::
   :header-rows: 1

   * - draw
     - output folder
     - windows judged
     - violations
     - markers in rules that stock blocks break too (not judged)
   * - default (the whole run)
     - ``build/signoff/sge``
     - 89 of 442
     - 0
     - 53,859 in 12 rules
   * - ``--seed 2``
     - ``build/signoff/drc-seed2``
     - 89 of 442
     - 0
     - 54,563 in 13 rules
   * - ``--seed 3``
     - ``build/signoff/drc-seed3``
     - 89 of 442
     - 0
     - 53,109 in 12 rules

Each draw was run as ``signoff run signoff/sge.toml -j 3 --only drc --seed N
--out build/signoff/drc-seedN`` and passed. The report names how many windows
a draw judged but not which, so the overlap of the three draws is not known:
they judged at most 267 of the 442 windows, and the rest of the die was not
checked by the deck.

After the run, in the same clone and build folder:

.. code-block:: text

   signoff run signoff/sge.toml -j 8 --release --out build/signoff/release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make handoff NUM_CORES=8
   check-liberty SS: every figure of 1482 ports and conditions within 2.0 ps
   check-liberty TT: every figure of 1482 ports and conditions within 2.0 ps
   check-liberty FF: every figure of 1482 ports and conditions within 2.0 ps

No layout stage ran again for either: the stamps of the build matched.

The six surviving mutants were then listed in ``signoff/pending`` under the
project's own keys. A second ``--release`` run with that list, from a clone
elsewhere on the same build folder, ended ``SIGNOFF PASS sge: 28 passed``,
with the lock check not applicable there because that clone did not sit
beside the locked limits.
