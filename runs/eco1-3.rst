eco1-3: the smallest edit, signed off
=====================================

``flow/eco_cones.py`` now looks for one signal of the layout that feeds only
the changed points and whose replacement gives all of them the new netlist's
words, before it copies whole cones (``doc/eco1.rst``, Method). On the 1.0
final netlist it found the register ``fill_pending``:

.. code-block:: text

   eco cones: 26945 points compared on 2048 random words, 256 changed
   eco cones: the changed points are mended by giving 5 pins that read the signal
     of _023125_ the net _043018_ of the new netlist, or its complement
   eco cones: 256 changed points, 2 new cells, 2 new nets, 1 leaf nets,
     3 nets taken from the layout, 5 pins rewired

``_023125_`` is the ``QN`` output of ``u_mc_read.fill_pending``, and
``_043018_`` the 1.1 netlist's ``!(fill_pending || source_resp != 0)``. Its
cone in the new netlist is one AND4 whose three other inputs already exist in
the layout, where they decode the response for the error flag. Four pins take
the AND4's output and one, which read the inverted signal, an inverter's. The
patch stage removed nothing, the legalizer moved the two cells by 0.9 um in
all, the repair added nothing, and the router laid 7 nets with no violation.
The finish stage found no miss, so no repair round ran.

The whole sign-off of the ECO's configuration, ``signoff run
signoff/sge_eco1.toml -j 8`` on this layout (``make eco`` of commit
``a124f5c``), passed every check but the record, which needs the first
``--record`` run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 252 s
   PASS  frozen       6 of 6 items passed, 256 s
   PASS  slack        42 of 42 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  bench        16 of 16 items passed, 763 s
   PASS  rtl          6 of 6 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  goals        7 of 7 items passed, 0 s
           error run: runs/signoff.csv has no row for sge-eco1: run once with --record, and commit it
   SIGNOFF FAIL sge-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (signoff-1)
     - 1.1 ECO
     - goal
   * - cells added, removed, resized, moved
     -
     - 2, 0, 0, 0
     - at most 900, 900, none, 0
   * - nets rerouted
     -
     - 7
     - at most 3,000
   * - setup at SS, worst
     - +64.3 ps
     - +64.3 ps
     - 0 or more
   * - hold at FF, worst
     - +4.6 ps
     - +4.6 ps
     - 0 or more
   * - worst setup through the new cells (SS)
     - +566.4 ps into the same register
     - +380.2 ps
     -
   * - worst hold through the new cells (FF)
     -
     - +81.3 ps
     -
   * - DRC, LVS
     - clean
     - clean (DRC on the default draw)
     -
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 85%, 70%
   * - IR drop, power
     - 1.10% / 0.95%, 86.7 mW
     - 1.10% / 0.95%, 86.7 mW
     - 3%

The slacks through the new cells are those of ``make eco-paths``. The worst
setup path runs from ``u_mc_read.skid_read_index[0]`` through the response
decode into the new AND4, its inverter and the old select tree to
``u_return_fifo.u_ram.g_slice[1].write_data_q[4]``; the response select adds
186 ps to the 1.0 path, which keeps 380 ps. The picture
(``runs/eco1-3.png``, ``make eco-picture``) shows the two cells in green and
their nets in yellow, among the memory side's cells above the return
buffer's macros.

The frozen figures are far inside the goals, which had been set for a copy of
whole cones. The ECO's mutants are the 1.0 draw on the patched RTL, with the
same six survivors, none of them in the changed logic.
