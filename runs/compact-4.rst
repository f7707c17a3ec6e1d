compact-4: the compact's final layout, signed off
=================================================

Run compact-3's layout with the pins kept at least two tracks apart, as in
release 1.3: the floorplan scales each pin's place along its edge, rounds it
to the nearest track, and moves a pin on along the edge where rounding
brought it nearer than its old clearance, up to two tracks. The layout and
the whole sign-off ran on the tree that commit ``3d47d87`` holds:

.. code-block:: text

   make compact compact-handoff NUM_CORES=8                                 (6 min 46 s)
   make compact-checks NUM_CORES=8                                          (3 min 38 s)
   signoff run signoff/sge_compact.toml -j 8 --record --out build/compact/signoff/full4   (29 min 47 s)

The final DEF is ``build/compact/layout/10_finish.def``, SHA-256
``96ede82f...``.

.. image:: compact-4-place.png
   :alt: the compact's placement density (run compact-4)

Placement and route
-------------------

.. code-block:: text

   PASS channel density: 57.1% of the channel rows, limit 65%
   PASS west density: 3324 um2 of cells on 5542 um2 of free rows, 60.0%, limit 65%
   PASS east density: 2045 um2 of cells on 3561 um2 of free rows, 57.4%, limit 65%
   PASS band density: 5510 um2 of cells on 9307 um2 of free rows, 59.2%, limit 65%
   place: 743 port buffers set at their pins and kept from repair with their port nets, 2 of them from more than 20 um away
   route: 160 gcells over the derated capacity by 158 tracks
   route: 0 violations left by the router
   eco: 0 ends miss setup or hold, 0 pins break a slew or load limit
   finish: 0 violations after fill

Every pin keeps at least 0.096 um to its neighbour on M4 and 0.144 um among
the scan pins on M5. The worst setup end at placement is the merger's stage
3 (+30.4 ps with the placement stage's margin of 65 ps). The route stage's
global route used the reserve on 160 gcells (release 1.0: 96).

Sign-off
--------

.. code-block:: text

   signoff 1.6d: sge_compact (block, asap7)
   PASS  frozen       2 of 2 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 345 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  bench        16 of 16 items passed, 559 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 1773 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS pass 0.084434 ns, u_ingress.beat_index[64]$_DFF_P_/QN to u_addr_unit.low_sum[2][16]$_DFF_P_/D
   hold/func/FF  pass 0.005508 ns
   drop/VDD pass 1.1849 % (at most 3), 8.29 mV at u_return_fifo.u_ram.g_slice[3].u_macro (221.7, 111.024)
   drop/VSS pass 0.95371 % (at most 3), 6.68 mV at u_return_fifo.u_ram.g_slice[1].u_macro (221.7, 47.04)
   bench_block_interval_cycles pass 437.8 (at most 448)
   die_area_um2 pass 35113 (at most 35200)

The figures went into ``runs/signoff.csv`` (commit ``faebd4a``).

Project checks
--------------

``make compact-checks``: every check passed.

.. code-block:: text

   runs 66, failed 0, without a result 0                        (four-state reset, 909/1,250 ps)
   blocks checked exactly 16                                    (check-reset-block)
   scan_chains_passed 16 of 16
   slvt_percent 3.4
   gated_flop_percent 99.3
   skew_ps core_clk SS 54.3 / mc_clk SS 16.3
   idle_power_percent 4.1                                       (20.83 mW load, 0.86 mW idle at TT)
   correlation_within_5_percent 954 of 1000
   margin_ps place core_clk 65 loss_ps 29.5 ok                  (every stage covered)
   check-liberty SS, TT, FF: every figure of 1482 ports and conditions within 2.0 ps

Before and after
----------------

Release 1.3's figures are those of run eco2-1 on the DDR5-6400 part
(``sge-eco2``), read again in signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, ``sge-eco2``
     - compact, run compact-4
   * - die
     - 42,537 um2
     - 35,113 um2
   * - setup at SS, extracted
     - +64.3 ps
     - +84.4 ps
   * - hold, worst corner (FF)
     - +4.6 ps
     - +5.5 ps
   * - static IR drop VDD / VSS
     - 1.10% / 0.95%
     - 1.18% / 0.95%
   * - power at TT on the workload
     - 86.7 mW
     - 86.6 mW
   * - wire length (sign-off)
     - 605,912 um
     - 635,045 um
   * - cell area (sign-off)
     - 13,804 um2
     - 13,833 um2
   * - skew SS, ``core_clk`` / ``mc_clk``
     - 56.9 / 19.4 ps
     - 54.3 / 16.3 ps
   * - idle standard-cell power
     - 4.5%
     - 4.1%
   * - SLVT share, gated flops
     - 2.2%, 99.3%
     - 3.4%, 99.3%
   * - RC correlation within 5%
     - 953 of 1,000
     - 954 of 1,000
   * - timing models against own timing
     - 0.64 ps worst
     - 0.98 ps worst (SS, ``m_axis_tvalid``)
   * - boundary hold at FF, AXI inputs
     - 11.7 ps
     - 8.1 ps

Setup is better than release 1.3's by 20 ps. The worst path is now in the
ingress and address unit by the west edge, where release 1.3's was the
scatter's map read; why the scatter's paths gained was not traced. Hold is
0.9 ps better. The drop rose by 0.08 points on VDD, less than the 1.4% that
the plan expected from the power per area; its worst point is the return
FIFO's top macro, which now stands at the east edge. The wires are 5% longer
in all. One known share of that is the R data, which runs from the pins at
y 4 to 38 um up the column to slices as far as 124 um; how much it adds was
not measured. The AXI inputs' boundary hold at FF fell from 11.7 to 8.1 ps
(integration notes, Compact derivative).
