grade-2: first layout of the DDR5-8000 grade
============================================

The grade's first layout ran the release scripts on release 1.1's
synthesized netlist in ``build/ddr5_8000``, with the grade's constraints
(365, 410 and 625 ps port budgets, 704 ps crossing bound), its stage
margins (placement 65 ps, tree 20 ps, global route 25 ps) and its locked
limits. It is commit ``f7225ba``:

.. code-block:: text

   make grade-bench NUM_CORES=8
   make grade-layout NUM_CORES=8
   signoff run signoff/sge_ddr5_8000.toml -j 6 --out build/ddr5_8000/signoff/full-1

The layout reached GDS in 3 minutes 16 seconds on 8 threads, with no
repair left to the ECO stage. The floorplan script placed the pins with the
pin placer, as for release 1.0.

Result
------

The whole sign-off of the grade took 31 minutes and ended ``SIGNOFF FAIL
sge_ddr5_8000: 28 passed; failed: frozen, record``.

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 170 s
           fail pins: 673 changes: core_clk (was M5 112.32 0.0 112.344 0.084, is M5 108.096 0.0 108.12 0.084), ...
           fail pin_order: 630 changes: core_clk (was bottom edge after scan_out[5], is bottom edge after core_rst_n), ...
   PASS  slack        42 of 42 items passed, 266 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1838 s

.. list-table::
   :header-rows: 1

   * - figure
     - grade-2
     - release 1.1 (signoff-2)
   * - ``core_clk`` setup at SS, ``func``
     - +49.9 ps (800 ps)
     - +64.3 ps (909 ps)
   * - hold at FF
     - +6.7 ps
     - +4.6 ps
   * - IR drop, worst rail
     - 1.33%
     - 1.10%
   * - power
     - 100.0 mW
     - 86.7 mW
   * - block interval
     - 403.9 cycles
     - 437.8 cycles
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The record check failed because ``runs/signoff.csv`` holds no figures of
the grade yet. Every other check passed, DRC and LVS included.

Cause and fix
-------------

The pin placer places each pin by the cells that it drives, so it follows
the netlist. Release 1.0 placed its pins for the 1.0 netlist, and release
1.1's ECO kept them. The 1.1 netlist differs from that netlist, so the same
script put 673 of the 748 pins elsewhere. The scan pins also follow the
chain ends, which move with the placement.

From commit ``755fcde`` the floorplan takes every signal pin's layer, shape,
place and status from ``PIN_REFERENCE_DEF``, which the grade's build sets to
release 1.0's placed DEF. Its pins equal those of the 1.1 final layout but
for two net names. The scan stitch leaves a fixed pin where it is. Release
1.0's floorplan and stitch databases come out byte for byte as before. The
next layout is run grade-3.
