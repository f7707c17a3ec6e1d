Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan and the
requirements added S1 to S4. Each finding below is fixed in the plan, and the
last column names the bench run (``+test=`` of the top-level testbench), the
sign-off check or the layout run that covers it. The runs are described in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flops reset synchronously, but with no block in flight every gate is
       closed, so gated flops never see an edge. ``m_axis_tvalid`` stays
       unknown after reset, or stays high through a reset taken while
       ``m_axis_tready`` is low and sends a beat of a discarded block.
     - serious
     - every gate forced open while its domain's synchronized reset is
       asserted; the gate latency counts in the minimum reset length
     - four-state reset run (no control output unknown after reset);
       ``+test=core_reset`` (reset with ``m_axis_tready`` held low); the
       macro models' clock-in-reset check in every run
   * - R2
     - A memory-side reset alone clears the return FIFO write pointer while
       the core read pointer stays at 24, so the core sees 104 beats waiting
       and scatters stale data without an error flag. The plan also left out
       the crossings of the FIFO storage, the error side bits and the reset
       status.
     - serious
     - each reset synchronized into both domains; crossing logic on both
       sides held in reset until the other side's pointer reads zero; every
       crossing listed
     - ``+test=mc_reset``, ``+test=reset_sweep``; sign-off crossings
   * - R3
     - Memory-side gates closed at idle have no legal wake-up: a ``core_clk``
       enable into an ``mc_clk`` gate can clip a pulse, and a wake term
       behind its own closed gate never sees the first line, so the first
       block after idle deadlocks.
     - serious
     - gates driven only from their own domain; synchronizers, port
       handshake registers and wake terms on the ungated clock
     - ``+test=idle``; sign-off crossings
   * - R4
     - An address presented with ARREADY low when ``core_rst_n`` pulses can
       not be withdrawn. Once taken, its beats arrive after the drain count
       reached zero and are scattered as line 0 of the next block.
     - serious
     - a presented address is kept until ARREADY and counted as issued;
       drained means no read in flight
     - ``+test=core_reset`` (ARREADY low across the reset, next block
       checked in full)
   * - R5
     - A line returned with an early RLAST shifts every later line by one
       beat, and only the first block is flagged.
     - serious
     - exactly two beats written per line; a short line gets a zero beat in
       error, a second beat without RLAST is in error
     - ``+test=read_errors``
   * - R6
     - Bank conflicts in the scatter hold lines in the return FIFO. With
       credits charged against the FIFO's 32 lines the AR side runs dry, and a
       160-line block takes 450 to 500 cycles at 25 to 50 ns of latency.
     - serious
     - reads in flight cover the round trip whatever the FIFO holds; RREADY
       low only when the FIFO is full; bank queues; 2.75 cycles a line;
       throughput specified up to 40 ``mc_clk`` cycles of latency
     - ``+test=workload`` (both conflict patterns at 40 cycles,
       ``FIGURE block_interval_cycles`` against 448)
   * - R7
     - Gray pointers from ``core_clk`` step every 909 ps, but were bounded at
       one ``mc_clk`` period, so their bits can skew by more than one step.
       FIFO storage and error side bits had no bound.
     - serious
     - every crossing path bounded at 800 ps with ``set_max_delay`` and
       ``set_false_path -hold``
     - sign-off timing (constrained, exceptions); the crossing section of
       the constraints against the crossing table of :doc:`specification`
   * - R8
     - A 30 um channel for about 4,000 flops, hold buffers and 2,084 macro
       pins fills to about 72% while the rest of the core averages 29%.
     - serious
     - 45 um channel, its density held by the floorplan check, merge network
       movable out of it
     - floorplan check in CI; congestion per region at the first global
       route
   * - R9
     - With a region's words split by halves between two macros, the merger
       can hold the macro with the next line-list word for 32 cycles while
       the AR side drains 11.6 addresses.
     - minor
     - region words alternate between the macros by word bit 0; 16-entry
       address FIFO
     - ``+test=workload``
   * - S1
     - A core reset alone reaches ``sge_mc_read`` with asynchronous assertion,
       so it can change inside the setup window of its flops. The AR register
       loads but the in-flight count misses its increment, drained is
       reported one line early, and the next block takes two stale beats as
       its first line. Simulation and STA both miss it.
     - serious
     - each reset enters the other domain through a reset synchronizer and
       two more flops, so it asserts on a clock edge there
     - ``+test=reset_sweep``; sign-off crossings (reset scheme); structure
       read in :doc:`memory_side`
   * - S2
     - After a 160-line block the address FIFO pointers wrap to 0 and the
       return write pointer sits at 64. A core reset alone then opens no
       ``mc_clk`` gate, the write pointer never clears, and
       ``s_axis_tready`` never rises.
     - serious
     - each domain's gates forced open while either reset is asserted there
       and until its crossing logic has left reset
     - ``+test=idle`` (160-line block, idle, core reset alone, next block)
   * - S3
     - Alternating blocks that sort a line used at all 64 bank-0 positions
       last and then first hold the scatter for about 148 cycles, overflow
       the return FIFO and take about 929 cycles for two blocks.
     - serious
     - bank queues hold {line register, offset, position}, 64 deep, with six
       line registers for the data, and a short priority lane per bank for
       groups that put one element in it
     - ``+test=workload`` (alternating pair)
   * - S4
     - ``m_axis_tready`` and ``s_axis_tready`` have no boundary budget, so a
       deep path from ``m_axis_tready`` would sign off and fail in the
       system.
     - serious
     - ``m_axis_tready`` budgeted at 365 ps and ``s_axis_tready`` at 410 ps
       in the constraints; both registered at the port with skid buffers
     - sign-off timing (sdc, slack) and the port section of
       :doc:`constraints`

A reading of the plan for the DDR5-8000 grade (:doc:`specification`, Release
1.2: DDR5-8000 grade) and of its limits added G1 to G6. Each was fixed in
the plan and the grade's limits before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's port budgets were scaled with the period (321, 361 and
       500 ps), but the host fabric's and the memory controller's
       clock-to-output and wire do not shrink. An ``m_axis_tready`` path at
       +30 ps in sign-off would be at -14 ps against the fabric's 365 ps,
       and the AXI port paths would hide 125 ps.
     - serious
     - release 1.1's budgets kept in picoseconds: 365 ps in and 410 ps out
       on the streams, 625 ps each way on the AXI ports
     - sign-off port budgets and slack of ``sge_ddr5_8000`` in ``func``;
       the port paths read at the grade's first placement (run grade-3)
   * - G2
     - The grade's macro powers for IR were release 1.1's, but the macros
       cycle 13.6% faster on ``core_clk`` and up to 25% faster on the return
       FIFO's ``mc_clk`` side, so the drop check would run 5.3 mW (16%)
       light.
     - serious
     - macro powers of 4.55, 2.28, 2.28 and 1.88 mW in the grade's limits
     - sign-off ``ir`` of ``sge_ddr5_8000`` (run grade-2: 1.33%)
   * - G3
     - No limit held the crossing bound, so a grade SDC that kept release
       1.1's 800 ps would pass. At 800 ps that equals the core period, so
       the bits of a ``core_clk`` Gray pointer could skew by a full step.
     - minor
     - a bound of 704 ps in the grade's limits, in every mode
     - sign-off ``sdc`` and ``constrained`` of ``sge_ddr5_8000`` in
       ``func`` and ``shift``
   * - G4
     - Useful skew of 19 ps for an 18.6 ps miss credits only 18.05 ps,
       because the capture clock is derated 5% early at SS, so the end stays
       at -0.55 ps. The added delay can cost up to 20.6 ps of hold at FF, and
       scan paths into the same registers lose it in ``shift``, where the
       block's worst hold is +4.5 ps.
     - minor
     - useful skew sized from derated figures; hold read at FF in ``func``
       and ``shift`` on every sink whose clock moved
     - sign-off slack of ``sge_ddr5_8000``, hold at FF in both modes; run
       grade-3, in which no sink's clock was moved by hand, since no useful
       skew was needed
   * - G5
     - The plan's classes of failing ends added up to 35 of 36, and one end,
       a lane credit, had no lever.
     - minor
     - the lane credit joins the scatter's RVT chains and is closed by a
       swap like them
     - the class report at the grade's first placement (run grade-3: no
       failing end in any class)
   * - G6
     - The grade was to be synthesized afresh at 800 ps in release 1.1's
       outline. Each 1% of added cell area adds about 0.3 points of
       utilization, so 3% more cells would start at 52.9% against the
       specified 52%. The closure levers were also sized on the 1.1 layout,
       which the grade does not reuse.
     - serious
     - the grade laid out from release 1.1's synthesized netlist, which
       starts at 52.0% in the kept outline; its failing paths sorted into
       classes again after its first placement
     - the grade's floorplan and scan checks in CI (``make
       grade-floorplan-check``, starting utilization 52.0%); the class
       report in run grade-3

A reading of the plan for the reset release ECO (:doc:`specification`,
Release 1.3), hunting faults at resets, clock phases and the ECO on two
routed databases, added E1 to E4. Each was fixed in the plan before the RTL
patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - With a pointers-cleared status, a memory-side reset alone in
       mid-traffic at 800 and 1,000 ps: the core leaves its hold first and
       writes a line address at its first free edge, the write pointer
       reaches the memory side before that side tests it for zero, reads 1,
       and the memory side never leaves its hold. Cleared-in-reset pointers
       fail the same way if the core writes in its first cycle out of hold.
     - serious
     - the status falls when a reset of either domain begins, and its
       synchronizer is cleared by the receiving side's crossing reset; a
       hold released on the status uses the crossed pointer as it stands;
       the memory side leaves its hold first and the core waits for its
       ready
     - bench runs ``reset_traffic``, ``reset_again`` and ``release_phase``
       of the 1.3 bench at both clock pairs (sign-off bench of ``sge-eco2``
       and ``sge_ddr5_8000-eco2``); the counterexample at gate level on
       both 1.3 final netlists (run xprop-1)
   * - E2
     - Eight ``mc_clk`` offsets 156 ps apart (80 + 156k ps) miss both
       100 ps failing windows of release 1.1's netlist at 909 and 1,250 ps,
       so the check passes on the faulty netlist.
     - serious
     - offsets stepped by 25 ps over one whole ``mc_clk`` period for both
       resets together, the release drawn within one ``core_clk`` period
       for each run
     - four-state check on the final netlists of release 1.1, the grade and
       both 1.3 parts, seen to fail on the first two (run xprop-1)
   * - E3
     - A reset of one domain alone from an unknown start leaves the other
       domain's registers unknown by design, so ``m_axi_arvalid`` and
       ``m_axi_rready`` stay unknown after ``core_rst_n`` alone on every
       netlist.
     - minor
     - each single-reset run starts from the state after a full reset,
       with the reset domain's flops and every synchronizer set unknown
     - four-state check, single-reset runs at eight offsets (run xprop-1)
   * - E4
     - The unknown-value fault is invisible in RTL simulation, so the
       directed bench run passes on release 1.1's RTL and a mutant that
       restores 1.1's hold logic survives every RTL run.
     - minor
     - the counterexample also runs at gate level on both 1.3 netlists
       with the synchronizers unknown; such a survivor is listed with its
       reason, and the netlist check is its test
     - the gate-level counterexample run (run xprop-1); the mutant draws of
       both 1.3 levels (runs eco2-1 and eco2-2): no survivor restores 1.1's
       hold logic, and the one survivor of eco2-1 in the reset logic is
       caught by the bench's slow ``mc_clk`` part

A reading of the plan for the compact derivative (:doc:`specification`,
Release 1.4), hunting faults against the area, density, pin, power and
timing budgets of a smaller die, added C1 to C4. Each was fixed in the plan
before the first layout script was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - In a die of 80% with its present content, the south band holds the
       permutation and return FIFO rows with halos, the scatter, the packer,
       the return FIFO logic and half of the memory side: about 6,480 um2
       placed on about 7,600 um2 of free rows, 85% at placement, where the
       channel is held to 65% because 72% did not route. Without the return
       FIFO logic and the ``mc_clk`` strip it is still 75%.
     - serious
     - each region (channel, west, east, band) gets a budget in um2 from
       the unit areas; the floorplan check holds each to 65% at placement;
       the return FIFO macros stand in a column along the east edge by the
       R pins, and its logic and the memory side leave the band with them
       (:doc:`floorplan`, Compact derivative)
     - the compact's floorplan check on every CI placement (``make
       compact-floorplan-check``), seen to fail on a band at 70.2% (``make
       compact-region-case``, also in CI); density and congestion maps at
       the first placement and global route in run compact-1
   * - C2
     - At 80% the whole periphery averages 64.9% at placement (11,025 um2
       of cells on 16,984 um2 of free rows), so the band's excess has no
       room to move north: west and east together take only about
       1,570 um2 more below 65%.
     - serious
     - the die sized from density: the periphery at about 60% at placement
       needs about 18,300 um2 of free rows, a core of about 34,300 um2 and
       a die of at most 35,200 um2 (about 83%)
     - sign-off's goal on ``die_area_um2`` of ``sge_compact`` (35,113 um2,
       run compact-3); the per-region figures of the floorplan check
       (18,410 um2 of free rows outside the channel, 57 to 60% each)
   * - C3
     - The room above the band's macro rows was given without halos: at
       80% it is 13.0 um above the permutation banks and 18.6 um above the
       return FIFO, not 17 and 22, and over bank 3, the worst global-route
       spot of release 1.0's early placements, 988 queue flops would fill
       69% of the local rows before any logic.
     - minor
     - the room given net of halos (16.0 um above the permutation row in
       the compact's band, the return FIFO no longer in it), and the
       floorplan document shows where each bank's queues and the scatter's
       line registers lie
     - the band's density and the groups' places at the first placement
       (run compact-1, floorplan document, Room in the band); the
       per-region floorplan check
   * - C4
     - The plan's core of 222.4 x 148.2 um is 548.9 rows and 4,118.5
       sites, which the floorplan script refuses, and the floorplan check
       reads the utilization from the settings.
     - minor
     - rows and sites as whole numbers (560 rows by 4,200 sites, 226.8 x
       151.2 um), derived in the floorplan document; the compact's settings
       carry the resulting utilization (63.1%)
     - the compact's floorplan and floorplan check in CI (``make
       compact-place``, ``make compact-floorplan-check``)

A reading of the plan for the spare cells (:doc:`specification`, Release
1.5), hunting faults in an ECO on a finished layout, at mode changes and
against the density, coverage and frozen-figure budgets, added P1 to P7.
Each but P3 was fixed in the plan before the first script was written; P3
holds for the later metal-only fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A square lattice of 50 groups at 20 um pitch leaves its squares'
       centres exactly 20 um from the nearest point, so with a group spread
       over 10 to 15 um the farthest cell is 22 to 27 um away and a 20 um
       coverage check fails at once; points on macros must also be moved,
       not dropped, which makes 96 groups.
     - serious
     - each group in a box of at most 12 um by three rows round its point,
       coverage of 25 um to a whole group's farthest cell, and the count
       derived from release 1.4's free rows before the first run
     - the spare check on the final DEF (``make compact-eco3-spares``:
       70 groups, farthest row point 24.87 um, run eco3-1); the derivation
       and goals in :doc:`eco3`
   * - P2
     - Lattice columns falling on the run buffers moved into the channel's
       pin strips beside its own points would add 1.2 points to the region
       held to 65% because 72% did not route.
     - serious
     - spare area capped at 1 point a region, read against release 1.4's
       final figures; no group moved into the channel from outside
     - the floorplan check with the spares in (``make
       compact-eco3-floorplan-check``: channel 61.37% to 62.28%, run
       eco3-1); the plan's per-region figures in :doc:`eco3`
   * - P3
     - Taking out the fill under the groups and filling again renames
       fill cells, which a frozen comparison of placement might count.
     - minor
     - not a fault here: the frozen figures of ``sge_compact-eco3`` count
       no fill; the later metal-only fix keeps the fill as it stands and
       holds ``base_layers``
     - frozen figures of ``sge_compact-eco3`` (run eco3-1); the fix's
       rules in :doc:`eco3`, Later metal-only fixes
   * - P4
     - One tie cell for a group's 48 inputs is about 50 fF on one net over
       three rows, which fanout and capacitance checks can fail, with 48
       pin accesses on one net.
     - serious
     - one ``TIELOx1`` for at most 12 inputs, four a group, beside its
       cells
     - sign-off's electrical items of ``sge_compact-eco3`` (run eco3-1);
       the spare check's tie item
   * - P5
     - A goal on nets rerouted of "about the tie nets" counts new nets as
       reroutes and would let a router's repair rip up functional nets
       unseen.
     - minor
     - tie nets counted with the cells added; since the sign-off command
       counts each new net in ``nets_rerouted``, the goal bounds the nets
       rerouted beyond the tie nets at 0, and the finish stage holds every
       start wire and stops if one changed
     - goals of ``sge_compact-eco3`` (runs eco3-1, signoff-7 and signoff-8)
   * - P6
     - Tie nets named by the router fall outside the ``spare*`` exception.
     - minor
     - tie nets named ``spare_<column>_<row>_tie<n>``, and the tie cells
       ``tielo<n>`` so that no cell shares a net's name
     - frozen logic item of ``sge_compact-eco3`` (run eco3-1)
   * - P7
     - The floorplan check reads the compact's utilization, 63.1%, from
       its settings, and the spares add about half a point.
     - minor
     - the release's own settings (``flow/settings_compact_eco3.tcl``,
       63.7%), and each region read with the spares in
     - the floorplan check on the ECO's layout (run eco3-1)

A reading of the plan for the first metal-only fix (:doc:`specification`,
Release 1.6), against the read unit's RTL, the spare cells as built and the
flow's layer settings, added M1 to M3. Each was fixed in the plan before
the first script was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An RTL register that loads only at a first beat's take differs from
       spare gates that load at every take (0 on a second beat). On a line
       with an error and then OKAY, the RTL keeps 1 at the second take and
       the gates go to 0, which the ports do not show but a register by
       register equivalence does.
     - serious
     - the RTL loads at every take: ``first_error <= !second &&
       (source_resp != 2'b00)``
     - ``equiv`` and ``rtl`` of ``sge_compact-eco4`` (runs eco4-1 and signoff-9); the
       project's equivalence of the fixed netlist with the patched RTL
       (``make compact-eco4-equivalence``)
   * - M2
     - ``SDFHx1`` has only ``QN``. Wired as if it were ``Q``, every OKAY
       line has its second beat zeroed from reset and a poisoned line's
       second beat passes.
     - serious
     - the flop stores the true bit and the gates that read it take ``QN``
       as the inverted bit (:doc:`eco4`, Logic on the spares)
     - the 1.6 bench on the patched RTL and sign-off's gate-level run of it
       on the fixed netlist; equivalence (runs eco4-1 and signoff-9)
   * - M3
     - Clocks route on M4 to M7 and M1 carries no routed wire, so a new
       clock branch needs M4 and M5 with V1 to V4, and a leaf laid again in
       full can land on M6 or M7.
     - serious
     - open layers derived from the layer rules and the changed nets'
       start wires (M2 to M5, V1 to V4); the fix routed with clocks on M4
       and M5; M6 to M9 and V5 to V9 frozen
     - frozen check of ``sge_compact-eco4`` (runs eco4-1 and signoff-9); the mask layers
       read from the two GDS files (``make compact-eco4-mask-layers``)
