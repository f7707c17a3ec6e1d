Winneba-SGE specification
=========================

Winneba-SGE is the sorting gather engine of one DDR5 subchannel. It takes
blocks of up to 256 32-bit indices into a table of 8-byte elements, reads every
distinct 64-byte line that a block touches once, in bank, row and column order,
and returns the elements in the original index order. It is one flat hard
block, ``sge``, in ASAP7, closed at 1.1 GHz at the SS corner (0.63 V, 100 C).
What is seen at the ports is specified in :doc:`interface`. This document is
the plan behind it.

.. toctree::
   :maxdepth: 1

   interface
   front_end
   sorter
   memory_side
   return_path
   constraints
   floorplan
   flow
   verification
   design_review
   integration

Data flow
---------

A block flows west to east along the north half of the block and back east to
west along the south half.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - clock
     - function
   * - ``sge_ingress``
     - core
     - parses packets, keeps and checks the configuration, computes the key
       permutation and its inverse, snapshots them for each block, checks
       framing and pads each block to 256 entries
   * - ``sge_addr_unit``
     - core
     - four lanes: byte address, line address, offset and sort key
   * - ``sge_run_former``
     - core
     - ``RUN_WIDTH``-input sorting network, writes sorted runs to the run
       buffers
   * - ``sge_merger``
     - core
     - 4-wide two-way merger, log2(256 / ``RUN_WIDTH``) passes through the run
       buffers
   * - ``sge_dedup``
     - core
     - on the final pass: marks line boundaries, writes the map and the list
       of distinct lines
   * - ``sge_read_issue``
     - core
     - reads the line list, inverts each key to its line address, fills the
       address FIFO
   * - ``sge_ar_fifo``
     - core to mc
     - 16 line addresses in flops, Gray pointers
   * - ``sge_mc_read``
     - mc
     - issues AR, takes R, writes two beats per line, counts reads in flight,
       drives the ``mc_clk`` gates
   * - ``sge_return_fifo``
     - mc to core
     - 64 beats of 256 bits in four two-clock register files, Gray pointers,
       error side bits
   * - ``sge_scatter``
     - core
     - joins two beats into a line, walks the map entries of the line, writes
       each element to its position in the permutation buffer
   * - ``sge_packer``
     - core
     - reads the permutation buffer in position order and sends the block
   * - ``sge_block_ctrl``
     - core
     - tracks the two block slots, holds the block descriptors, drives the
       ``core_clk`` unit gates

The wrappers ``sge_run_ram``, ``sge_map_ram``, ``sge_return_ram`` and
``sge_perm_ram`` hold the macros, ``sge_clock_gate`` the clock-gate cell, and
``sge_sync`` and ``sge_reset_sync`` the synchronizers.

Sort key
--------

The sort key is a permutation of the 34 line-address bits: the bank field, the
row field and the column field from the most significant key bit down, then the
remaining bits in their own order (:doc:`interface`, Addresses and the sort
key). The permutation is a bijection, so equal keys mean the same line and the
line address is recovered from the key by the inverse permutation.

Both are held as tables of 34 six-bit selects. Key bit k is line-address bit
``key_select[k]``, and line-address bit a is key bit ``addr_select[a]``. The
ingress builds both tables from each valid configuration before it accepts the
next block, and every block carries its own copy, so a configuration packet
never changes a block already accepted.

A run-buffer entry is 46 bits, {pad, key, offset, position}, four to a word
(184 live bits of each 256-bit word). Positions beyond the received indices are
padding, which sorts after every real key and is never read or sent. The
merger compares {pair number, pad, key}, so the run pairs of one pass follow
each other without bubbles. Entries with equal keys may leave in any order,
because the output does not depend on it.

Block sequencing and memories
-----------------------------

Two blocks at most hold a slot, slots 0 and 1 in turn, from ingest until the
read issue and the scatter have taken them. The map and the permutation buffer
keep up to two more, so up to four accepted blocks can wait for output.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - memory
     - instances
     - kit macro
     - use
   * - run buffers
     - 4
     - ``fakeram7_64x256``
     - four regions of 64 words; slot s owns regions s and 2 + s
   * - map
     - 2
     - ``fakeram7_128x64``
     - one per slot, 64 words of four 16-bit entries
   * - return FIFO
     - 4
     - ``fakeregfile_64x64``
     - 64 beats, one 64-bit slice of each beat per macro
   * - permutation buffer
     - 4
     - ``fakeregfile_128x64``
     - bank = position bits 1:0, address = {slot, position bits 7:2}

Region r's word w lives in run buffer 2 x (r / 2) + (w mod 2), so the words of
a region alternate between the two macros of a pair and no reader waits on one
macro for long. Each merge pass reads one pair and writes the other, so one
read and one write can proceed in every cycle. The merger has priority on each
single port. The run former's writes and the read issue's line-list reads use
the free cycles through short queues.

A slot's run-buffer regions are taken at ingest and freed when the read issue
has read the last line-list word of the block. Its map macro is written on the
final pass and freed when the scatter has finished the block. Its permutation
slot is written by the scatter and freed when the packer has sent the last
beat. :doc:`front_end` gives the ownership of each resource in each phase.

Throughput
----------

A line is two beats, so a block of 160 distinct lines holds the R channel for
320 ``mc_clk`` cycles, which is 400 ns or 440 ``core_clk`` cycles. The target
of 448 ``core_clk`` cycles a block leaves 8 cycles for every bubble on R.

Two loops must not starve R. The AR side keeps enough reads in flight to cover
the round trip (up to 40 cycles of latency, two beats, the FIFO write, the
pointer synchronizers and the count update), and that count does not depend on
the return FIFO's free space. RREADY falls only when the return FIFO is full,
so the FIFO's 32 lines absorb the scatter's backlog. The scatter must average
at most 440 / 160 = 2.75 ``core_clk`` cycles a line, and queues its work by
bank so that bank conflicts hold the banks and not the FIFO
(:doc:`return_path`).

The sort side keeps ahead of that. The merger makes log2(256 / ``RUN_WIDTH``)
passes of 64 words at one word a cycle, and each pass costs one more cycle
(:doc:`sorter`). With ``RUN_WIDTH`` 8 that is five passes and at most 342
cycles from the start of the sort to the last map word; with ``RUN_WIDTH`` 4 it
is six passes and at most 408 cycles. Both fit within one block interval, so
the merger is never the bottleneck. A slot's run-buffer regions are busy from
ingest to the last line-list word that the read issue takes. The read issue
reads the list only as fast as the 16-entry address FIFO drains, so that is
about 16 lines before the end of the block's reads, and the regions are free
again before the next block of the same slot starts ingest.

``RUN_WIDTH`` is 4. The requirements accept 4 to 8 and ask for the width that
comes nearest the planned 48,000 instances while keeping 448 cycles. With the
merger above, both widths keep it: the workload run measured 437.7 cycles a
block at 8 and 437.8 at 4, and synthesis gave 65,155 cells at 8 and 61,396
at 4 (Size, below). The estimate of 512 cycles at width 4 in the requirements
assumed a merger that adds a drain of several cycles to every pass.

Size
----

The requirements plan about 48,000 instances. The measured size replaces that
figure: synthesis of the frozen RTL at ``RUN_WIDTH`` 4, the lowest accepted
width, gave 61,396 cells at RTL freeze (runs place-5 to route-4), of which 23,385
are flops and 14 are macros. With the stage margins measured on the routed
layouts, synthesis gives 61,327 cells and 10,922 um2 of standard cells (runs
route-6 on), the netlist of the table below. ``RUN_WIDTH`` 8 gave 65,155
cells, so no accepted width comes nearer the plan. No logic was added or
removed to reach a size.

The flat netlist keeps the path only in the names of registers and
instantiated cells. The counts below therefore come from a second synthesis of
the same RTL and constraints with every module kept but optimised across its
borders (``tools/unit_cells.tcl``), whose cells are the same, master by
master, as those of the flat netlist. The top level holds the four unit clock
gates and the cells that the grouping leaves between units.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 16 16

   * - instance
     - cells
     - flops
     - macros
     - cell area (um2)
     - share of cells
   * - ``u_scatter``
     - 19,696
     - 7,949
     - 0
     - 3,838
     - 32.1%
   * - ``u_merger`` without ``u_merger.u_dedup``
     - 9,215
     - 3,829
     - 0
     - 1,717
     - 15.0%
   * - ``u_return_fifo``
     - 4,606
     - 1,991
     - 4
     - 837
     - 7.5%
   * - ``u_addr_unit``
     - 4,414
     - 487
     - 0
     - 608
     - 7.2%
   * - ``u_run_ram``
     - 4,020
     - 1,531
     - 4
     - 669
     - 6.6%
   * - ``u_ingress``
     - 2,939
     - 1,019
     - 0
     - 483
     - 4.8%
   * - ``u_read_issue``
     - 2,837
     - 608
     - 0
     - 428
     - 4.6%
   * - ``u_run_former``
     - 2,762
     - 1,356
     - 0
     - 519
     - 4.5%
   * - ``u_merger.u_dedup``
     - 2,144
     - 781
     - 0
     - 358
     - 3.5%
   * - ``u_mc_read``
     - 2,122
     - 1,383
     - 0
     - 477
     - 3.5%
   * - top level
     - 1,940
     - 0
     - 0
     - 110
     - 3.2%
   * - ``u_packer``
     - 1,560
     - 611
     - 0
     - 259
     - 2.5%
   * - ``u_perm_ram``
     - 1,153
     - 554
     - 4
     - 189
     - 1.9%
   * - ``u_ar_fifo``
     - 722
     - 584
     - 0
     - 184
     - 1.2%
   * - ``u_block_ctrl``
     - 674
     - 483
     - 0
     - 159
     - 1.1%
   * - ``u_map_ram``
     - 477
     - 197
     - 2
     - 76
     - 0.8%
   * - ``u_reset_ctrl``
     - 46
     - 22
     - 0
     - 9
     - 0.1%
   * - total
     - 61,327
     - 23,385
     - 14
     - 10,922
     - 100%

The 13,400 cells above the plan are not in one unit, but half of the block is
in two. The scatter holds 19,760 cells. Its 7,949 flops are mostly the six
512-bit line registers (3,072) and the queues and write registers of the four
banks (3,952). The merger and the dedup inside it hold 11,376 cells, and 3,150
of the merger's 3,829 flops are in its two streams, mostly the seven-word
prefetch queues.

Clocks and crossings
--------------------

``core_clk`` (909 ps) drives every unit and macro but the AR and R ports and
the write side of the return FIFO, which run on ``mc_clk`` (1,250 ps). The two
clocks are asynchronous. These are the crossings, and there are no others:

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - crossing
     - direction
     - scheme
   * - address FIFO pointers
     - both
     - Gray code, two-flop synchronizers
   * - address FIFO storage (flops)
     - core to mc
     - held, read after the synchronized pointer shows it
   * - return FIFO pointers
     - both
     - Gray code, two-flop synchronizers
   * - return FIFO error side bits (flops)
     - mc to core
     - held, read after the synchronized pointer shows it
   * - each reset into the other domain
     - both
     - asynchronous assertion, synchronized release, then two more stages
   * - memory-side ready and drained status
     - mc to core
     - level, two-flop synchronizer

The lines-lost event is not a crossing of its own. The core side takes it from
the memory-side reset as that reset enters the core domain.

Every crossing path is bounded at 800 ps, below the faster period, with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. A Gray
pointer from ``core_clk`` steps every 909 ps, so a bound of one ``mc_clk``
period would let its bits skew by more than one step. :doc:`memory_side`
details each crossing.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in each domain. Every flop but the reset synchronizers has a
synchronous reset, since no ASAP7 scan flop has an asynchronous one. Each reset
also enters the other domain through a reset synchronizer followed by two more
flops, so that it asserts there on a clock edge. Logic that must survive the
other domain's reset then never sees that reset change inside its setup window.

The crossing logic on both sides is held in reset while either reset is
asserted. Up to release 1.2 each side stays in reset until the other side's
pointer reads zero through its synchronizer; from release 1.3 it waits for
the other side's pointers-cleared status instead (Release 1.3). Every unit clock gate of a domain is forced
open while either reset is asserted in that domain and until its crossing
logic has left reset, and the gates behind it while their unit's reset is
asserted (Clock gating and test), so that a synchronous reset reaches every
flop, including the crossing logic of a domain whose own reset is not
asserted.

What each reset alone does is given in :doc:`interface`, Resets. The minimum
length of either reset is 16 cycles of each clock. It covers, in the slower
domain, two cycles of the release synchronizer, two further assertion stages,
one cycle for the gate enable register and one for the gate's latch, and one
edge of synchronous reset at every gated flop, seven cycles in all, with more
than a factor of two to spare for the pointer handshake that follows. The
drain after a core reset and the pointer handshake happen after release, with
``s_axis_tready`` low, so they do not add to the minimum length.

Clock gating and test
---------------------

Clock gates are instantiated through ``sge_clock_gate``, whose test enable is
``scan_en``, at two levels: one gate per unit, placed at the unit, and one per
pipeline stage or register bank behind it. ``sge_block_ctrl`` drives the
``core_clk`` unit gates and ``sge_mc_read`` the ``mc_clk`` one, each from its
own domain only. The synchronizers, the port handshake registers and the wake
terms stay on the ungated clock. At least 90% of the flops sit behind a gate.

Each enable is combinational and the gate's latch takes it while the clock is
low, so a gate passes the edge that ends the cycle in which its enable rises.
Every unit gate opens in the cycle in which a valid toward its unit rises, so
the unit's first register load after an idle period happens on the first edge
that its gate passes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - unit gate
     - instance
     - open while
   * - ingress
     - ``u_ingress.u_unit_gate``
     - a beat is in the port registers, or the parser is in a packet, padding,
       dropping or computing tables
   * - address unit
     - ``u_addr_unit.u_unit_gate``
     - the ingress gate is open, or an entry is in the address lanes
   * - run former
     - ``u_former_gate``
     - an entry is in the address lanes, or the run former is busy
   * - merger
     - ``u_merger_gate``
     - a sort start is offered, or the merger is busy
   * - read issue
     - ``u_read_issue.u_unit_gate``
     - a block is offered to the read issue, or it is busy
   * - scatter
     - ``u_scatter_gate``
     - a block is offered to the scatter, or it is busy
   * - packer
     - ``u_packer_gate``
     - the scatter or the packer is busy
   * - memory side
     - ``u_mc_read.u_unit_gate``
     - an address waits in the address FIFO, a read is in flight or being
       dropped, a beat is in the capture or skid registers, a zero beat is
       pending, or a return FIFO write is in progress

Every ``core_clk`` unit gate is also forced open from the second ``core_clk``
edge after either reset reaches the core domain until the core crossing logic
leaves reset, and the ``mc_clk`` unit gate likewise in its domain. The gates
behind the unit gates are forced open by the reset of their own unit, except
those of the address FIFO and R skid entries (:doc:`memory_side`, Clock
gating).

With no block in flight, no read outstanding and no transfer on any port for
125 ns, every unit gate is closed and no macro clock pin toggles, except those
of the run buffers, which run on the free-running clock. This is what keeps
idle power within 15% of full load.

The macro clock pins follow the gates in front of them, and the rules can be
seen there. Counting the edges of the pin's clock, and with an edge in the same
instant as the reset's change not counted, each pin below receives every edge
of its clock from the fourth edge after a reset that reaches it is asserted to
the third edge after that reset is released.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - macro pin
     - clock
     - resets
     - gate in front
   * - map ``clk``
     - ``core_clk``
     - ``core_rst_n``
     - the macro's own gate
   * - permutation buffer ``wclk``
     - ``core_clk``
     - either
     - scatter unit gate
   * - permutation buffer ``rclk``
     - ``core_clk``
     - either
     - packer unit gate
   * - return FIFO ``wclk``
     - ``mc_clk``
     - either
     - memory-side unit gate and the slice's write gate
   * - return FIFO ``rclk``
     - ``core_clk``
     - either
     - return FIFO read gate and the slice's read gate

Macro enables
~~~~~~~~~~~~~

No macro port is enabled (``ce_in``, ``wen_in`` or ``ren_in`` high at an
edge of its clock) from the fourth edge after a reset that reaches the port
is asserted to the fourth edge after that reset is released. The run buffers,
the map and both ports of the permutation buffer are reached by
``core_rst_n`` alone, both ports of the return FIFO by either reset.

No read port reads a word that has not been written since that reset, in the
run buffers, the map and the return FIFO, because none of them holds anything
of use across a reset. The permutation buffer is exempt, because the packer
reads every position of a block, including those of beats that a short block
never sent, which the scatter does not write and the packer replaces with zero
elements.

All flops but the reset synchronizers become scan flops after the floorplan.
Sixteen chains are stitched by location after the first global placement. No
chain crosses a clock domain, and none ends on a synchronizer's first stage.
The shift mode runs both clocks at 10 ns with ``scan_en`` high.

Floorplan
---------

:doc:`floorplan` derives the outline and places the macros. The outline is 1.5
wide to 1 high, sized so that the synthesized cell area, with every flop
counted as its scan twin, plus the macro area fills 52% of the core. Both
streams sit on the west edge and the AXI read channels on the east edge.
Signals route on M1 to M7, and M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The outline is
frozen with it: a die of 252.072 by 168.750 um (42,537 um2) and a core of
249.91 by 166.59 um (41,633 um2), which the synthesized cell area with scan
flops (12,637 um2) and the macros (9,007 um2) fill to 52.0%.

Release 1.1
-----------

Release 1.1 changes one rule at the ports: a returned beat whose response is
not OKAY is delivered as zero (:doc:`interface`, Read errors). The frozen
RTL stays as it is. The change is a patch in ``eco/``, applied to a copy, and
the layout of release 1.0 takes it by the ECO of :doc:`eco1`, which adds two
cells and moves five pins, so the outline, pins, clock tree and placement of
release 1.0 stand.

Release 1.2: DDR5-8000 grade
----------------------------

Release 1.2 adds a second part of the block for controllers on DDR5-8000
memory, signed off as the level ``sge_ddr5_8000``. It is release 1.1's RTL,
netlist and testbench run at ``core_clk`` 800 ps and ``mc_clk`` 1,000 ps, so
it does at its ports what release 1.1 does (:doc:`interface`). Release 1.1
remains the DDR5-6400 part at 909 and 1,250 ps.

The grade keeps release 1.1's footprint. Its outline, pins and pin order are
held to the 1.1 final layout by sign-off, and the same floorplan script
places the macros and the power grid, so the controller takes either part in
the same place. The cells, clock tree and wiring are laid out afresh from
release 1.1's synthesized netlist (:doc:`flow`, Stages). A synthesis at
800 ps would add cell area in the kept outline and start above the 52%
utilization of the specification, whereas the 1.1 netlist starts at 52.0%.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.1 (DDR5-6400)
     - release 1.2 (DDR5-8000)
   * - ``core_clk`` in functional mode
     - 909 ps
     - 800 ps
   * - ``mc_clk`` in functional mode
     - 1,250 ps
     - 1,000 ps
   * - both clocks in scan shift
     - 10 ns
     - 10 ns
   * - setup uncertainty, hold uncertainty
     - 27 and 38 ps, 8 ps
     - 27 and 38 ps, 8 ps
   * - input delay of the index stream and ``m_axis_tready``
     - 365 ps
     - 365 ps
   * - output delay of the gathered stream and ``s_axis_tready``
     - 410 ps
     - 410 ps
   * - input and output delay of the AXI read channels
     - 625 ps
     - 625 ps
   * - bound of the crossings and reset inputs, both modes
     - 800 ps
     - 704 ps
   * - power for IR of each ``fakeram7_64x256``
     - 4 mW
     - 4.55 mW
   * - power for IR of each ``fakeram7_128x64`` and ``fakeregfile_128x64``
     - 2 mW
     - 2.28 mW
   * - power for IR of each ``fakeregfile_64x64``
     - 1.5 mW
     - 1.88 mW
   * - block interval
     - at most 448 ``core_clk`` cycles
     - at most 448 ``core_clk`` cycles (358.4 ns)

The port budgets are release 1.1's in picoseconds and are not scaled with
the period. They stand for the host fabric's and the memory controller's own
clock-to-output and wire, which do not become shorter when this block's
clocks run faster. The block's own share of each port path shrinks by the
whole change of period instead.

The crossings and the reset inputs keep release 1.1's share of the core
period. A ``core_clk`` Gray pointer steps every 800 ps, so every crossing path
and both reset inputs are bounded at 704 ps in both modes, with
``set_false_path -hold`` as before (:doc:`constraints`, DDR5-8000 grade). The
minimum length of either reset stays 16 cycles of each clock.

The macro powers for the drop analysis are release 1.1's estimates scaled by
the rate at which each macro is clocked: 13.6% more for those on
``core_clk`` and 25% more for the return FIFO, which is written on
``mc_clk``. They remain estimates.

At the grade's clocks the sort side sets the block interval, not the reads.
The workload takes 403.9 ``core_clk`` cycles a block (323.1 ns), bound by
the six merge passes with their pass changes and the merger's fill and drain
(run grade-1). A 160-line block holds the R channel for 320 ``mc_clk``
cycles, which at 1,000 ps are 400.0 ``core_clk`` cycles. The merger, which
never sets the rate at release 1.1's clocks (Throughput), thus sets it here,
44 cycles inside the limit of 448.

Every other target is release 1.1's: setup at SS and hold at SS and FF with
5% on-chip variation, skew within 80 ps in each domain, SLVT at most 35% of
the cells, idle power at most 15% of full load, at least 90% of the flops
behind clock gates, 16 scan chains, static IR drop at most 3% per rail,
signals on M1 to M7, DRC and LVS, and the RC correlation and stage margins,
which are measured again on the grade (:doc:`flow`).

Release 1.3: reset release
--------------------------

Release 1.3 changes how the crossing logic leaves reset after either reset,
in both parts: ``sge-eco2`` is release 1.1 with the change, at 909 and
1,250 ps, and ``sge_ddr5_8000-eco2`` is the DDR5-8000 grade with it, at 800
and 1,000 ps. Nothing else changes, at the ports or inside.

Up to release 1.2, each side left its crossing hold when the other side's
pointers read zero through its pointer synchronizers. Those synchronizers
have no reset. In the first cycles after the release they can still hold a
pointer sampled before the other side cleared its pointers, a stale pointer
after a reset in traffic or a random one after power-up, and a hold and the
gate enables behind it were then decided from it. Four-state simulation of
the final netlists of releases 1.0, 1.1 and 1.2 shows the fault where the
memory side samples the core's pointers less than one ``core_clk`` cycle
before they are cleared (runs xprop-1 and xprop-2). RTL simulation does not,
because an ``if`` on an unknown takes its else branch. Releases 1.0 to 1.2
pass the sign-off command at their levels, but with this fault none of them
is signed off. Release 1.0 gets no ECO of its own, and ``sge-eco2`` replaces
it as well as release 1.1, with release 1.1's rule for read errors.

From release 1.3, no hold and no gate enable reads a pointer synchronizer
before that synchronizer has sampled the other side's cleared pointers. Each
side sends a pointers-cleared status instead, and each hold is released on
the other side's status. A pointer that has crossed is used as it stands and
never tested for zero.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - status
     - direction
     - behaviour
   * - ``core_status``
     - core to mc
     - Rises one ``core_clk`` edge after the core clears its pointers, and
       falls at the edge after either reset reaches the core domain. It
       crosses through ``u_status_sync``, a two-flop synchronizer whose
       stages the memory side's crossing reset clears.
   * - ``mc_ready``
     - mc to core
     - The memory side's ready level, as before. It rises only after the
       memory side has cleared its pointers, left its hold and drained, and
       it falls at the edge after either reset reaches the memory side, so
       it serves as the memory side's status. Its synchronizer
       ``u_ready_sync`` is now cleared by the core's crossing reset.

The release order is kept. The memory side leaves its hold first, on
``core_status``, and the core leaves its own hold only once it sees
``mc_ready``. Neither side writes a crossing pointer before the other side
has left its hold: the core pushes a line address only after it has left
its hold, and the memory side pops one or returns a beat of a new read only
after the core has pushed.

After a release, each domain's crossing logic goes through these steps
(``cN`` and ``mN`` are the Nth edges of ``core_clk`` and ``mc_clk`` after the
release, an edge in the same instant not counted):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - ``core_rst_n`` alone
     - ``mc_rst_n`` alone
     - both
   * - core crossing reset ends
     - c3
     - c4
     - c4
   * - core pointers cleared, ``core_cleared`` set
     - c4
     - c5
     - c5
   * - ``core_status`` rises
     - c5
     - c6
     - c6
   * - memory-side crossing reset ends
     - m4
     - m3
     - m4
   * - memory-side pointers cleared, ``mc_cleared`` set
     - m5
     - m4
     - m5
   * - first stage of ``u_status_sync`` takes the status (S)
     - first ``mc_clk`` edge after c5, not before m5
     - first after c6, not before m4
     - first after c6, not before m5
   * - ``mc_hold`` falls
     - S + 2
     - S + 2
     - S + 2
   * - ``m_axi_rready`` and ``mc_ready`` rise (memory side ready)
     - S + 3
     - S + 3
     - S + 3
   * - core leaves its hold
     - third ``core_clk`` edge after the memory side is ready
     - the same
     - the same

At both pairs of clocks S falls on m5 after ``core_rst_n`` alone, on m5 or m6
after both, and on m4, m5 or m6 after ``mc_rst_n`` alone (m4 only at 909 and
1,250 ps). ``m_axi_rready`` therefore rises at ``mc_clk`` edge 8 after
``core_rst_n`` alone, 8 or 9 after both, and 7, 8 or 9 after ``mc_rst_n``
alone, against 7, 7 and 6 up to release 1.2. In silicon each synchronizer
can take one edge more. The core side after the memory side is ready is unchanged
(:doc:`interface`, Ready after a reset).

The minimum length of each reset is derived again. A reset must reach the
other domain, open every unit gate there and give every gated flop one edge
of synchronous reset: two further assertion stages, one cycle for the gate
enable register and one for the gate's latch, and one edge of reset, which
with the release synchronizer is seven cycles of the slower clock, as before.
The statuses add no length. A status falls at the third edge of its own
clock after the assertion at most (the two assertion stages and the status
register), and the receiving synchronizer is held clear until at least the
third edge of its clock after the release, so a stale status can never be
taken. That needs a reset of at least three ``mc_clk`` less three
``core_clk`` cycles, 1.0 ns at 909 and 1,250 ps and 0.6 ns at 800 and
1,000 ps, far inside the seven cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - reset
     - what sets its length
     - 909 / 1,250 ps
     - 800 / 1,000 ps
   * - ``core_rst_n`` alone
     - seven ``mc_clk`` cycles in the memory side
     - 8.75 ns
     - 7.0 ns
   * - ``mc_rst_n`` alone
     - seven ``mc_clk`` cycles
     - 8.75 ns
     - 7.0 ns
   * - both
     - seven ``mc_clk`` cycles
     - 8.75 ns
     - 7.0 ns
   * - specified minimum, each reset
     - 16 cycles of each clock
     - 20 ns
     - 16 ns

The specified minimum stays 16 cycles of each clock, and 160 ns in scan
shift. The drain after a core reset and the status handshake happen after
the release, with ``s_axis_tready`` low, so they do not add to it.

The change adds three flops, ``u_reset_ctrl.core_status`` on ``core_clk`` and
the two stages of ``u_reset_ctrl.u_status_sync`` on ``mc_clk``, and removes
the four peer-zero comparators. The three flops are scan flops, each in a
chain of its own domain, and none of those chains ends on the synchronizer's
first stage. Their clock pins join existing leaf nets of the ungated tree of
their domain. The new crossing is bounded as every crossing of its part is,
800 ps in release 1.1's part and 704 ps in the grade's, and it is listed in
each part's sign-off configuration as a synchronizer whose stages the
memory side's crossing reset clears. How the change is made on the two
routed databases is given in :doc:`eco2`.

Release 1.4: compact derivative
-------------------------------

Release 1.4 adds a second footprint of release 1.3's DDR5-6400 part for
controllers that need the four engines in less area, signed off as the level
``sge_compact`` (configuration ``signoff/sge_compact.toml``, limits
``signoff/sge_compact.limits.toml``, build folder ``build/compact``). Its
function, synthesized netlist, clocks (909 and 1,250 ps), modes, ports, port
budgets, pin sides and pin order are those of ``sge-eco2``, so it does at its
ports what release 1.3 does (:doc:`interface`). It is a new layout of that
netlist, not an ECO, and releases 1.0 to 1.3 stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3 (DDR5-6400)
     - release 1.4 (compact)
   * - die
     - 252.072 x 168.750 um, 42,537 um2
     - 228.96 x 153.36 um, 35,113 um2 (goal at most 35,200 um2)
   * - core
     - 249.912 x 166.59 um, 4,628 sites by 617 rows
     - 226.8 x 151.2 um, 4,200 sites by 560 rows
   * - starting utilization (netlist with scan flops, and macros)
     - 52.0%
     - 63.1%
   * - netlist
     - release 1.3's synthesis
     - the same netlist
   * - run buffer cluster and merge channel
     - 111.5 x 97.6 um, channel 45 um, at most 65% at placement
     - the same
   * - return FIFO macros
     - a row along the south edge
     - a column along the east edge by the R pins
   * - every region outside the channel, at placement
     - 37 to 44%
     - at most 65%, budgeted at about 60%
   * - pins
     - release 1.0's places
     - the same edge, share of the edge and order, places scaled to the
       outline (:doc:`integration`, Compact derivative)
   * - power grid, routing layers, halos, scan chains
     - M8 and M9 mesh, signals M2 to M7, 2 um, 16 chains
     - the same

Every other target is release 1.3's: setup at SS and hold at SS, TT and FF
in both modes, skew within 80 ps in each domain, SLVT at most 35% of the
cells, idle standard-cell power at most 15% of full load on the part's own
workload, at least 90% of the flops behind clock gates, 16 scan chains
(15 on ``core_clk``, 1 on ``mc_clk``), static IR drop at most 3% per rail
with the locked macro powers, signals on M1 to M7, DRC and LVS, the
four-state reset check at every 25 ps of ``mc_clk`` phase with its
gate-level counterexample, the timing models within 2 ps of the part's own
timing, and the RC correlation and stage margins, measured again on this
layout because its wires are shorter and denser (:doc:`flow`). The
floorplan, with the budget of each region and the place of each macro
group, is given in :doc:`floorplan`, Compact derivative.

Release 1.5: spare cells
------------------------

Release 1.5 adds groups of spare cells to the compact's routed layout, so
that a logic fix after the controller's tape-out can be made in the metal
and via layers alone, without a new set of base masks. It is signed off as
the level ``sge_compact-eco3`` (configuration
``signoff/sge_compact_eco3.toml``, which includes the compact's locked
limits, build folder ``build/compact/eco3``). The spares serve no function
now: their inputs are tied low and their outputs are open, so the block
does at its ports exactly what release 1.4 does, and its function,
synthesized netlist, clocks, ports, pins, outline, macro places and every
cell and wire of release 1.4 are unchanged. The first metal-only fix is a
later release. The plan, the ECO and how a fix uses the spares are given in
:doc:`eco3`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - release 1.5
   * - group
     - 2 ``SDFHx1``, 4 ``INVx2``, 2 ``BUFx4f``, 4 ``NAND2x1``, 4 ``NOR2x1``,
       2 ``AOI22x1``, 2 ``OAI22x1``, 1 ``XOR2x1``, all LVT, with 4
       ``TIELOx1`` for their 48 inputs: 25 cells, 2.829 um2
   * - groups
     - 70, every point of the rows within 25 um (Manhattan) of a whole
       group's farthest cell
   * - spare cells and area
     - 1,750 cells, 198.0 um2, 0.58% of the core and 1.4% of the standard
       cells' area; not counted as logic in the size figures
   * - density added in each region
     - at most 1 point over release 1.4's final layout (channel, west, east
       and band)
   * - starting utilization with the spares
     - 63.7% (release 1.4: 63.1%)
   * - scan chains
     - 16, as before; the 140 spare flops are on none of them

Every other target is release 1.4's, and the frozen figures against its
final layout are 1,750 cells added, none removed or moved and no net
rerouted.

Release 1.6: first-beat error
-----------------------------

Release 1.6 changes how the compact delivers a poisoned line, for memory
controllers that give an uncorrectable line's error response on its first
beat and may give OKAY on its second. A line whose first beat has an error
response is delivered as zero in full. A line whose first beat is OKAY and
whose second is not keeps release 1.1's outcome, because its first beat has
already been written to the return FIFO. ``m_axis_tuser[0]`` is set on the
same blocks as before, and nothing else changes at the ports. The outcome of
every case is in the read error table of the interface description
(:doc:`interface`, Read errors).

The change is made on release 1.5's routed layout as a fix after tape-out
would be made, on its spare cells and in the metal and via layers M2 to M5
alone. It is signed off as the level ``sge_compact-eco4`` (configuration
``signoff/sge_compact_eco4.toml``, which includes the compact's locked
limits, build folder ``build/compact/eco4``). The mapping onto the spares
and the layers that change are given in :doc:`eco4`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - release 1.6
   * - new register
     - ``first_error`` in ``sge_mc_read``: at every take, the beat's error on
       a first beat and 0 on a second; cleared by the memory side's reset
   * - zeroed beat
     - a fill, a beat with an error response, or the second beat of a line
       whose first beat had an error response
   * - spare cells used
     - 10 of two groups (``spare_55_46`` and ``spare_54_31``), each group
       keeping at least one free cell of every kind
   * - cells added, removed, moved or resized
     - none
   * - scan chains
     - 16; the ``mc_clk`` chain is one flop longer (1,789), and 139 spare
       flops are on none
   * - mask layers changed
     - M2 to M5 and V1 to V4

The DDR5-6400 and DDR5-8000 parts of release 1.3, and every older release,
keep release 1.1's rule.
