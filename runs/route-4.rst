route-4: the layout that make builds, and the first whole sign-off runs
======================================================================

This run is the layout that ``make`` builds from commit ``26fc241``:
synthesis, the stages of route-3, and the GDS. Two fixes
separate it from route-3. The macro clock buffers and the port buffers of the
clock tree stage no longer share a name with their nets, because the first
whole sign-off run stopped reading the netlist at ``macro_clock_1``. The M8
straps are 576 nm wide at a 5 um pitch instead of 1.6 um at 10 um.

The first whole run, on the layout with 1.6 um M8 straps, failed one check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1276 s
         fail rule/M6.W.2: 320 of 'Max. vertical width of M6 : 640nm' at (147.18, 43.08) in sge,
         (152.58, 43.08) in sge, (147.37, 48.08) in sge and 317 more; stock blocks have none

Each marker was 54 nm by 1,536 nm, the M6 pad of a via stack from an M5 strap
to an M8 strap, as tall as the M8 strap is wide. With 576 nm straps the pads
stay below the 640 nm limit. The drop went from 1.08% to 1.10% on VDD.

The second whole run, on this layout:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 247 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  routing      6 of 6 items passed, 753 s
   PASS  rtl          6 of 6 items passed, 881 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  clocks       16 of 16 items passed, 1260 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1454 s
         note: the deck ran on 89 of the die's 442 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 1551 s
   SIGNOFF OPEN sge (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 24 minutes on 8 cores and at most 11.8 GB. The only open item is the
mutant bar (23 of 30 caught against 26), listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (flow's own extraction)
     - route-4 (sign-off)
   * - setup slack at SS, worst of both modes
     - 59.5 ps
     - 58.7 ps, ``u_ingress.base`` to ``u_addr_unit.high_line``
   * - hold slack at FF
     - 2.8 ps
     - 6.0 ps, inside the merger's queue on a scan path
   * - clock skew
     - 47 ps
     - 52.6 ps
   * - clock-pin slew at TT
     -
     - 32.4 ps (limit 60)
   * - static drop, VDD / VSS
     -
     - 1.10% / 0.95%
   * - power on the workload, TT
     -
     - 86.7 mW, 73.6 mW of it the macro estimates
   * - global route, tracks into the 25% reserve
     - 144
     - 153, none past the real tracks
   * - router violations after fill
     - 0
     - 0

The picture shows the routed layout on M6 and M7.

.. image:: route-4.png

Not checked: the DRC deck judged 89 of the 442 windows of 10 um that the
die holds, as it does for a die of this size. The macros are black boxes
with no layout, so DRC and LVS see only their LEF pins.
