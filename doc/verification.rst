Winneba-SGE verification
========================

The engine is verified at its ports by one self-checking testbench,
``sge_tb``, written from the interface specification and not from the RTL.
It drives the index stream, plays the memory behind the AXI4 read channel,
and compares every read address and every output beat with a reference
model. The same bench runs on the RTL and on the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/sge_ref_model.sv``
     - package ``sge_ref_model``: configuration decoding and validity, the
       sort key, the memory contents, the block and the packet parser
   * - ``tb/sge_tb_pkg.sv``
     - the read fault kinds, the stimulus generator and the record that
       the scoreboard keeps for each block
   * - ``tb/sge_axi_slave.sv``
     - AXI4 read slave on ``mc_clk``
   * - ``tb/sge_protocol_checker.sv``
     - handshake and reset rules on every port
   * - ``tb/sge_tb.sv``
     - clocks, resets, the stream driver and monitor, the scoreboard and
       the runs
   * - ``models/*.sv``
     - the macro models, with the macro checks, and the package
       ``sge_macro_check`` through which the bench publishes the reset and
       idle windows

``core_clk`` takes its period from ``+period_ns`` (0.909 ns by default) and
``mc_clk`` from ``+mc_period_ns`` (1.25 ns by default), with an offset of
0.37 ns, so the two clocks sweep through every phase relation. Reset
lengths, settle times, the return buffer lag, the reset sweep, time-outs and
the watchdog are multiples of the slower period, so the times below hold at
the default periods. ``make bench-clocks CORE_PERIOD_NS=0.8
MC_PERIOD_NS=1.0`` runs every run of the release 1.1 bench at another pair
(``DESIGN_BENCH=design.json`` for release 1.0). A reset assertion or
release that would fall in the same time step as a rising edge of either
clock is moved on by 1 ps, so that no result depends on the order of events
within one instant. The bench drives every input 100 ps
after the clock edge and samples every output at the edge. Stimulus comes
from a xorshift generator seeded by ``+seed`` (1 by default), so a run
repeats exactly on any simulator. Nothing is read from or written to files.

Both resets are low from time zero. The checks are armed once the resets
have been held for 16 cycles of the slower clock, so a netlist that starts
from random state is judged only after the reset has acted. A watchdog
ends every run after 150 us of simulated time, and every wait in a run has
its own time-out.

Reference model
---------------

The model is a transaction-level description of the interface
specification. ``model.accept`` takes each accepted input beat. It decodes
configuration packets, keeps the configuration in force and the pending
invalid-configuration flag, and follows the framing rules for short and long
blocks, ``s_axis_tuser`` inside a block and multi-beat configuration
packets. When a beat closes a block it returns a ``block`` object that
holds the configuration snapshot, the index, line and offset of each
position, the positions that were never sent, and the distinct lines in
ascending order of sort key, which is the expected read order.

The memory contents are a function of the byte address (a 64-bit mixing
hash of the element address and a salt taken from the seed), held in a
``memory`` class whose ``element`` method can be overridden. Given the
outcome of each read (an error response, an early RLAST or a missing RLAST),
the block returns every expected output beat and the expected
``m_axis_tuser``. An early RLAST zeroes offsets 4 to 7 of that line. In the
release 1.1 bench a beat whose response is not OKAY is delivered as zero as
well, so an error on the first beat zeroes offsets 0 to 3 of the line and one
on the second beat zeroes offsets 4 to 7.

At start-up every run checks a few results of the model against values
worked out by hand: sort keys for three address maps, the validity of field
and block-length corner cases, the address wrap at 2\ :sup:`40` and the bit
layout of a configuration packet.

Read slave
----------

The slave accepts any number of reads and returns each as two beats after a
fixed latency in ``mc_clk`` cycles from the address handshake, in issue
order, with an optional random spread. ``ARREADY`` is high, random with a
given percentage, or held low. ``RVALID`` can be given random gaps. A read
can be given a fault, either by a plan keyed on its address or at random:
SLVERR on the first beat, DECERR on the second, EXOKAY on the first, an
early RLAST (the read ends after one beat) or a missing RLAST. A second plan
keyed on the address delays the second beat of a read by a given number of
cycles. The slave drops ``RVALID`` as soon as ``mc_rst_n`` falls, forgets
every read in flight and accepts nothing while in reset, as the
specification takes the AXI slave to be reset with the memory side. It logs
every accepted address with its fault for the scoreboard, and counts the
beats that the engine must store, which is two for a read with an early
RLAST and one for every other beat taken.

Scoreboard
----------

Every read address is compared, in order, with the next line of the oldest
block that still has reads to issue. A block thus reads each of its
distinct lines exactly once, in ascending key order, and before any read of
a later block. Every output beat is compared with the model in full: data,
``m_axis_tlast`` and ``m_axis_tuser``. At the last beat of each block the
number of reads seen must equal its number of distinct lines. At the end of
a run nothing may be left: no input, no block, no outstanding read.

``m_axi_rready`` may be low outside a reset only while the return buffer is
full, or for one cycle for each zero beat that fills a short line. The
bench bounds the buffer from the ports. It counts the beats that the slave
says the engine has stored since the buffer was last emptied, which is when
``m_axi_rready`` first rises after a core reset, and takes off the beats of
every read of a block whose last output beat has been sent, because they
have all left the buffer by then. A block end counts only 40 ns after it,
to allow for the pointer crossing and the ready register. Once
``m_axi_rready`` has risen after the last reset, every cycle in which it is
low while this bound is below 64 beats must be excused by a zero fill not
yet used for another cycle.

Resets are only partly deterministic, and the scoreboard checks what the
specification fixes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - check
   * - ``core_rst_n``
     - The model returns to its reset configuration and every block in
       flight is discarded, so any output beat before the next accepted
       block fails. Reads that are still issued must continue the discarded
       blocks' read order. When ``s_axis_tready`` first rises again, no read
       may be outstanding at the slave and ``m_axi_arvalid`` must be low.
   * - ``mc_rst_n``
     - Every block not yet out is marked uncertain. A block that had
       issued reads may issue no more, and each of its elements must be
       correct or zero (zero for every line not read), with
       ``m_axis_tuser[0]`` set if any element is lost. A line counts as
       received only whole, so the elements of one line are either all
       correct or all zero. The first read after the reset must start one
       of the uncertain blocks that had issued nothing, and only uncertain
       blocks may be skipped. A block that then issues all its reads, and
       every later block, is checked exactly. A block whose last beat is
       taken after ``mc_rst_n`` falls cannot have passed its last merge
       pass, so it is never marked and is checked exactly.
   * - both
     - As for ``core_rst_n``, with the slave reset as well.

Protocol checks
---------------

``sge_protocol_checker`` applies these rules at every edge once armed:

* ``m_axis_tvalid`` and ``m_axi_arvalid`` stay high with stable payload
  until the transfer, except across a reset (``m_axi_arvalid`` must also be
  kept across a core reset).
* Every read has ``ARLEN`` 1, ``ARSIZE`` 5, ``ARBURST`` INCR and a
  line-aligned address.
* While a reset is asserted, ``s_axis_tready``, ``m_axis_tvalid``,
  ``m_axi_rready`` and ``m_axi_arvalid`` are low. A reset is asserted
  asynchronously but reaches the port registers through synchronous resets,
  so a port is judged from the third edge of its own clock after its own
  reset falls, and from the fifth edge after the other domain's reset
  falls. An edge in the same time step as the assertion is not counted.
* After a core reset no new read address is presented until
  ``s_axis_tready`` is high again. Only an address already presented may
  stay.
* The bench's own stream and read data beats obey the same stability rule.

Reset timing, clock gates and macros
------------------------------------

The bench does not reach inside the design, so the clock gate and macro
enable rules of the specification (Clock gating and test) are checked where
they can be seen in every run, on the RTL and on both netlists: at the macro
pins, in the macro models. The macro models read the
package ``sge_macro_check``, which the protocol checker and the bench set
between clock edges, and report a breach with ``$error``. With the package
unarmed, as in a simulation without the bench, the models check nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - where and what
   * - enable in reset
     - every model: no ``ce_in``, ``wen_in`` or ``ren_in`` at an edge from
       the fourth edge after a reset that reaches the port is asserted to the
       fourth edge after its release
   * - read of an unwritten word
     - run buffer, map and return FIFO models: every read hits a word
       written since the last reset that reaches the macro, counted from
       the start of that reset's window
   * - clock open in reset
     - map, permutation buffer and return FIFO models: the pin's clock
       edges inside each reset window, counted by the model, equal the
       edges of that clock inside the window, counted by the bench. The
       comparison is made at the pin's first edge after the window.
   * - clock closed at idle
     - the same models: no edge while no block is in flight, no read is
       outstanding and no port has made a transfer for 125 ns. This sees the
       scatter and packer unit gates and the gates in front of each macro.
   * - ready after a reset
     - ``sge_tb``: after every release the edge at which ``m_axi_rready``
       rises, counted from the release, and the edge at which
       ``s_axis_tready`` rises, counted from the memory side's ready, are
       those of :doc:`interface`, Ready after a reset. Where a line or beat
       may have crossed since the previous reset, the later edge that the
       pointer clear gives is accepted too. After ``mc_rst_n`` alone the
       ``s_axis_tready`` edge is exact only with at most one block in
       flight and no configuration in the last 200 ns, and is otherwise
       only a lower bound.

The idle run ends with each reset twice in a row, with nothing crossing in
between, so that the second of each pair is checked to the exact edge. The
workload's 3,000 idle cycles and the idle run's gaps exercise the idle check.

Mutants
-------

With these checks, ``signoff run signoff/sge.toml --only mutants`` catches
26 of the 30 mutants of the default draw and 18 of the 20 in control logic.
The release 1.1 configuration draws the same mutants from the patched RTL and
its patched bench catches the same ones (run signoff-2), so no survivor lies
in the changed logic.
The survivors change nothing that a port or a macro pin shows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run sees it
   * - ``sort_here`` of slot 0 inverted (``sge_block_ctrl``)
     - the slot's descriptor is loaded again in every cycle in which the
       merger still points at slot 0, always with the same count and region,
       so only the descriptor gate's activity changes
   * - ``wr_busy`` inverted (``sge_return_ram``)
     - holds the memory-side unit gate open, which no macro pin follows
   * - the last-word term of ``busy_next`` inverted (``sge_run_former``)
     - holds the run former's unit gate open, which no macro pin follows
   * - ``lane_credit`` update stuck (``sge_scatter``)
     - equivalent: the credit never falls below 2, where the walker would
       stop (Lane credit, below)
   * - ``ent_last`` stuck at 0 (``sge_addr_unit``)
     - redundant beside the beat counter, which wraps at the block end by
       itself
   * - reset term of one write enable of ``select_table`` lost
       (``sge_ingress``)
     - the reset writes the same entry on the same edge and takes
       priority, so the table never differs

Lane credit
~~~~~~~~~~~

The lane credit of each bank never holds the walker back. The walker places
at most one group a cycle, and a group puts at most one item into a bank's
lane. The lane is served before the bulk queue and gives up one item in every
cycle in which it holds one, because the permutation buffer takes a write
from every bank in every cycle. The lane is empty after reset, so it never
holds more than one item. The credit is charged in the cycle before the push,
so it equals four less the item in the push register and the item in the
lane, and its lowest value is 2. The walker stops only below 2.
Back-pressure on the gathered stream holds the packer and, through the slot
interlock, the start of the next block in the scatter, but never a lane.

``make prove-lane-credit`` copies the scatter unit into
``build/formal/lane_credit``, adds the properties of
``tests/formal/lane_credit.patch`` and proves by k-induction (depth 8, z3)
that each lane holds at most one item and that its credit equals four less the
pending push and the lane's item, and so never falls below 2. It fails unless
the proof ends PASS, and it was seen to fail on a property that asks for a
credit of at least 3 (``tests/cases/lane_credit_three.patch``, a
counterexample at step 7) and on the mutant. The proof takes the unit's clock
gates as plain clocks, so registers behind a gate load in every cycle. Every
signal that the properties count (the lane pointers, the credit, the push
register) is on the free-running clock, which is why the result is taken to
hold for the gated design, but that step is an argument and not part of the
proof. The lane credit therefore does no work: its four 3-bit registers and
their compares could go, but the 1.0 RTL is frozen and release 1.1 leaves them
in place. A run that held ``m_axis_tready`` low for 4,000
cycles three times, with reads returned after one cycle and six blocks
queued each time, was tried as well: the lowest credit seen was 2 and no lane
held more than one item, with and without the mutant. It was not added to the
bench, since it cannot catch the mutant and the bench already has the twelve
runs that sign-off takes.

Runs
----

The runs below are the bench's plusargs entries. Each passes only with
``BENCH PASS`` as its last line.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - plusargs
     - stimulus and checks
   * - ``+test=workload``
     - Sixteen 256-index blocks of 160 distinct lines each at 40 cycles of
       read latency, with ``m_axi_arready`` and ``m_axis_tready`` high.
       The blocks alternate the pair A and B (line X at every position
       4k, line Y at 34 positions 4k + 1, 158 lines once, with Y first and
       X last in key order in A and the reverse in B), and include both
       bank-conflict patterns (eight lines whose elements all fall at
       positions 4k, and one element at every position 4k). Fails if any
       steady-state interval between block ends exceeds 560 cycles. Then
       3,000 idle cycles with clocks running.
   * - ``+test=lines``
     - Reset configuration, 256 distinct lines, one element repeated 256
       times, one line used 256 times, heavy duplication, N = 4 blocks with
       a table base off the line grid and indices 0 and 2\ :sup:`32` - 1,
       byte addresses wrapping at 2\ :sup:`40` with the bank field in the
       top bits, and bank bursts (32 lines read in a row, the first eight
       with every element in bank 0, the next eight in bank 1, and so on),
       also with a throttled ``m_axis_tready``.
   * - ``+test=config``
     - Valid corner configurations (a field ending at bit 33, one field of
       34 bits, empty fields at any position, ignored bits set, N = 4, 252
       and 256), fourteen invalid ones (each field past bit 33, widths of
       35 and 63, each pair of fields overlapping, N of 0, 2, 6, 257, 260
       and 511), a multi-beat configuration, two invalid ones in a row, an
       invalid one before a valid one, and configurations right behind a
       block and while a block is in flight. Then one field of s bits at
       bit 0, which rotates the key by s, under a random table base with a
       32-line block each time: the bank field for every s from 1 to 33 and
       the row and column fields for every third s, so that each key bit is
       taken from each line bit.
   * - ``+test=malformed``
     - Short blocks (closed at the first and at a middle beat), long blocks
       with a ``s_axis_tuser`` beat and a configuration-like beat among the
       dropped ones, ``s_axis_tuser`` inside a block and on its last beat,
       multi-beat configuration packets, each followed by normal blocks.
   * - ``+test=read_errors``
     - SLVERR, DECERR and EXOKAY responses, early RLAST on the first, a
       middle and the last read of a block, missing RLAST, and mixtures on
       consecutive reads, each flagged block followed by clean blocks that
       must have ``m_axis_tuser[0]`` clear.
   * - ``+test=backpressure``
     - ``m_axis_tready`` low for 5,000 cycles with eight blocks queued (the
       engine must stop taking input), then drained with a throttled
       ``m_axis_tready`` and ``RVALID`` gaps. Eighteen blocks of four and
       eight indices behind a held stream. Random ``m_axis_tready``,
       ``s_axis_tvalid`` gaps, random ``m_axi_arready`` and ``RVALID`` gaps
       with a spread latency. ``m_axi_arready`` low for 3,000 cycles with
       six blocks waiting. Two one-line blocks held at the gathered stream
       with a 120-line block behind them, whose lines fill the return buffer
       while little else counts against it. A 2,500-cycle gap inside a block
       packet.
   * - ``+test=idle``
     - 4,000 idle cycles, then a block. A block of 160 lines, 3,000 idle
       cycles, ``core_rst_n`` alone, then a block that must complete. An
       ``mc_rst_n`` alone at idle, then a block.
   * - ``+test=reset_alone``
     - Each reset alone at its minimum length in mid-traffic, with the
       next beat presented from the first cycle after it ends.
       ``mc_rst_n`` and ``core_rst_n`` each while ``m_axis_tready`` is
       held low with a beat waiting. ``mc_rst_n`` while the third of three
       held blocks has all its reads issued but waits for the scatter slot
       of the first, twice so that the block takes each slot. A four-index
       block presented as ``mc_rst_n`` falls, so that it is taken after
       the assertion, with the reset held for 1,500 ns while the block is
       sorted. It must come out exact. Six blocks in which the slave holds
       back the second beat of read k (k from 0 to 5) for 200 cycles and
       ``mc_rst_n`` falls in that gap, between the two beats of the line.
       The k lines read before it have all their elements at positions 4m
       (one permutation bank), and the cut line has all eight offsets.
       ``m_axi_arready`` held low across a core reset, then a block
       checked in full. ``core_rst_n`` 0 to 5 cycles after a configuration
       is taken, then a block under the reset configuration. Both resets
       together in mid-traffic.
   * - ``+test=reset_sweep +reset=core``
     - Three blocks in flight and a ``core_rst_n`` pulse of minimum length
       at ten offsets 0.6 ns apart after each of three events: the first
       address handshake, the first data handshake, and the first read of
       the second block while the first is still returning (blocks of 256
       indices and 160 lines). Every other offset throttles
       ``m_axis_tready`` to 30%. A block is checked in full after each
       reset.
   * - ``+test=reset_sweep +reset=mc``
     - The same with ``mc_rst_n``.
   * - ``+test=reset_sweep +reset=both``
     - The same with both resets together.
   * - ``+test=random +seed=1``
     - Forty random steps: configurations (valid and invalid), blocks of
       random length, locality and duplication, malformed packets, random
       back-pressure, latency and read faults, and a reset between packets
       every ten steps.

Figures
-------

The workload run prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``block_interval_cycles``
     - mean ``core_clk`` cycles between successive block ends, leaving out
       the first two blocks (the specification's limit is 448)
   * - ``load_start_ns``, ``load_end_ns``
     - from the end of block 2 to the end of block 13, with every unit busy
   * - ``idle_start_ns``, ``idle_end_ns``
     - 3,000 cycles with clocks running and no block in flight, starting
       500 cycles after the last block

``make throughput`` runs the release 1.1 workload at several clock pairs
inside ``tests/throughput_probe_tb.sv``, which wraps the unchanged bench and
reads the units' state to count each unit's busy cycles a block over the
same window. It shows which unit sets the block interval: the read beats at
the release clocks, the merge passes at ``core_clk`` 800 ps with ``mc_clk``
1,000 ps (run grade-1). It is an analysis and not one of the bench's runs.

Release 1.1 bench
-----------------

Release 1.1 delivers a beat with an error response as zero (:doc:`interface`,
Read errors). Its bench is the bench above with ``eco/bench.patch`` applied,
which changes only ``tb/``. The reference model keeps the error of each beat
of a read and zeroes the offsets of a failed beat. The read slave gains six
fault kinds: SLVERR on the second beat, DECERR on the first, EXOKAY on the
second, errors on both beats, an early RLAST whose only beat is SLVERR, and a
missing RLAST whose second beat is DECERR. Random faults draw from all eleven
kinds.

``+test=read_errors`` keeps its 1.0 cases and adds lines whose two beats
carry different responses (OKAY then SLVERR, SLVERR then OKAY, DECERR then
OKAY, OKAY then DECERR), EXOKAY on either beat, errors on both beats, error
beats on both neighbours of an early RLAST, an error on the last read of a
block, on its first and last read together, and three blocks of four indices
into one line (offsets 1, 6, 6 and 3). Each line that carries an error is
used at 10 to 20 positions, which cover all eight offsets and repeat some, so
every element of a zeroed beat and of the other beat of its line is compared.
The run fails if a planned fault never meets its read.

The patched bench passes every run on the patched RTL. On the 1.0 RTL it
fails ``+test=read_errors`` and ``+test=random +seed=1``, at the first element
of an error beat that the 1.0 engine passes as returned.

DDR5-8000 grade
---------------

The DDR5-8000 grade runs release 1.1's bench unchanged at its own clocks. Its
design description (``build/ddr5_8000/design.json``, written by
``flow/grade_design.py`` from release 1.1's) sets the periods to 0.8 and
1.0 ns and adds ``+mc_period_ns=1.0`` to each of the 12 runs, and sign-off
adds ``+period_ns=0.8`` itself. Every run prints both periods before its
stimulus, so the workload's log shows the pair that its figure was measured
at. ``make grade-bench`` runs ``signoff run`` on the grade's configuration
(``signoff/sge_ddr5_8000.toml``) with the lock, design and bench checks. The
workload gives 403.9 cycles a block against 448 (run grade-2). The grade's
whole sign-off also ran the bench on the netlists, 24 of 24 items, and caught
26 of the 30 mutants and 18 of the 20 in control logic, the same as release
1.1 (run grade-2).

The four-state reset check (``check-xprop``) runs on the grade's final
netlist at 800 and 1,000 ps through ``make grade-checks``, and it fails
there: ``m_axi_rready``, ``m_axi_arvalid`` and ``s_axis_tready`` are unknown
from 37.4, 38.4 and 40.8 ns, 7 to 10 ns after both resets are released
together (run grade-3). The same check fails on release 1.1's final netlist
at 800 and 1,000 ps and at 833 and 1,111 ps, and passes on it at 909 and
1,250 ps. The RTL passes at all three pairs. From release 1.3 the checks of
release 1.1 run it on 1.1's final netlist, where it fails (run xprop-1).
``make signoff-1.0`` runs it on release 1.0's RTL only. On release 1.0's
final netlist at 909 and 1,250 ps it fails in the same 21 of 66 runs as on
release 1.1's (run xprop-2), so release 1.0 passes the sign-off command but
is not signed off, as releases 1.1 and 1.2 are not.

The unknown comes from the pointer synchronizers of the address and return
FIFOs, which have no reset and start unknown. Released together, the memory
side leaves reset on its 4th ``mc_clk`` edge and samples the core's pointers
there, and at 800 and 1,000 ps that edge comes 130 ps before the core clears
them on its 5th edge. The synchronizers pass an unknown pointer into the
``mc_hold`` term, which makes the memory-side gate enables unknown for one
cycle, and the gated pointers stay unknown. The RTL passes because its
``if`` takes the unknown compare as false. Run grade-3 read this as a miss
of four-state simulation, since the netlist passes with those inputs forced
to zero or to a non-zero pointer. That reading was wrong: in silicon the
synchronizers hold a stale or random pointer at that edge, and the hold is
decided on a value that the reset has not cleared. It is a fault of the
reset release, which release 1.3 mends (below).

The grade has these steps, all in CI but ``grade-bench``. ``make signoff``
runs the grade's bench within the grade's whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - what it checks
   * - ``grade-bench``
     - the bench on the RTL at the grade's clocks, through sign-off's lock,
       design and bench checks
   * - ``grade-place``
     - release 1.1's synthesized netlist laid out through placement in
       ``build/ddr5_8000``
   * - ``grade-equivalence``
     - the grade's placed netlist against release 1.1's RTL
   * - ``grade-early``
     - sign-off's early checks on the grade's placed DEF
   * - ``grade-floorplan-check``
     - the floorplan targets on the placed grade (starting utilization
       52.0%, run grade-3)
   * - ``grade-check-scan``
     - shift through the 16 chains of the placed grade

Release 1.3
-----------

Release 1.3's bench is release 1.1's with ``eco/eco2_bench.patch``, written
from the specification's Release 1.3 section. Its ready check holds
``m_axi_rready`` to the third ``mc_clk`` edge after the status synchronizer
takes the core's status, and three runs replace the three reset sweeps and
add two, so that the bench keeps sign-off's twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``reset_sweep +reset=all``
     - the three reset sweeps of release 1.1 in turn
   * - ``release_phase +reset=all``
     - each reset kind released at ``mc_clk`` phases stepped by 25 ps over
       one period (50 rounds at 1,250 ps, 40 at 1,000 ps), each round with
       stale non-zero pointer synchronizers from an odd count of crossed
       lines and every other round with reads in flight, the reset at the
       minimum length in most rounds, and one block checked in full after
       each release; then the three kinds again with ``mc_clk`` at three
       times its given period and phases 250 ps apart, where the
       specification's lower bound on the ready edge (``mc_clk`` edge 5, or 4
       after ``mc_rst_n`` alone) binds instead of the core's status
   * - ``reset_release``
     - 32 resets of each domain alone in mid-traffic, each followed by a
       block checked in full; then a second reset of either domain at 14
       delays up to 15 ``mc_clk`` cycles after the release of a first one,
       watched for a deadlock (``s_axis_tready`` back within 3,000 cycles)
       and followed by a block checked in full; then four core resets while
       a block's reads still return, with an early RLAST in the middle of
       the drain, two of them, one on the last read, and one whose backlog
       a gap in the beats absorbs, each followed by a block checked in full

The bench takes no signal from inside the design. At 909 and 1,250 ps every
run passes on the 1.3 RTL in 19 s in all, and at 800 and 1,000 ps in 16 s.

After a core reset the ready check finds the memory side's ready edge by the
rule in :doc:`interface`, Ready after a reset. It ends a read at the port
as the engine does, at an early RLAST or else at the second beat, so that an
early RLAST is told from the RLAST of a second beat, and adds one cycle of the return path
for each early RLAST's zero beat. The four drains at the end of
``reset_release`` also check that the expected backlog formed: with the
early RLAST term taken out of the rule, the first three fail (``s_axis_tready``
seen at ``core_clk`` edge 6 to 8 after the memory side's ready, not 5) in
RTL simulation, in the four-state simulator and on the 1.3 final netlist at
both pairs of clocks (run drain-1).

Two calls in the random run drew two numbers inside one argument list, whose
order of evaluation the language leaves open, so one seed gave different
runs in Verilator and in the four-state simulator. Both now draw into locals
first, in the order Verilator used, so that every Verilator run keeps its
stimulus and both simulators run the same scenario from one seed.
On release 1.1's RTL every run fails on the ready check, and with that check
turned off all pass, as the plan expects: the fault does not show in RTL
simulation.

The slow part of ``release_phase`` was added after the first mutant draw of
both 1.3 levels (run eco2-1) left a survivor that takes the reset from the
first stage of the memory side's own reset synchronizer. That ends the
memory-side reset one edge early, which no port shows while the core's
status arrives after the memory side's own chain. At three times the
``mc_clk`` period the lower bound binds, and with that mutant in a copy of
the RTL every slow ``mc_rst_n`` round fails ("rose at ``mc_clk`` edge 6, not
7") at both pairs of clocks. The clock's period changes only while both
resets are held, so the two clocks stay asynchronous throughout.

The fault shows at gate level. The four-state reset check runs on the final
netlists of release 1.1, the grade and both 1.3 parts (run xprop-1). It fails
on the first two, 21 of 66 runs and 38 of 56, and passes on both 1.3 final
netlists and on the synthesized 1.3 netlist at both pairs of clocks. Release
1.0's final netlist fails the same 21 runs as release 1.1's (run xprop-2). The
gate-level counterexample, ``check-reset-block``, runs the workload from an
unknown start on a final netlist: both 1.3 netlists pass with 16 blocks
checked exactly, and release 1.1's and the grade's never raise
``s_axis_tready``. A mutant that gave the holds back their 1.1 form would
survive every RTL run, so the netlist checks are its test.

Release 1.4 compact derivative
------------------------------

The compact lays out release 1.3's DDR5-6400 netlist afresh, so its
function is checked as release 1.3's is, with the locked 1.3 bench and the
same configuration items, on its own layout. The table gives what runs on
the compact and where; the figures are those of run compact-4 unless a row
names another.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - on
     - result
   * - sign-off bench, gate-level simulation, mutants, equivalence with the
       1.3 netlist and RTL
     - ``signoff/sge_compact.toml``: the 1.3 bench at 909 and 1,250 ps, the
       final netlist
     - sign-off, runs compact-4 and signoff-6
   * - frozen ports and pin order
     - release 1.3's final layout as the start
     - 2 of 2 items passed
   * - four-state reset, every 25 ps of ``mc_clk`` phase
     - the compact's final netlist, 66 runs
     - 0 failed
   * - gate-level counterexample (``check-reset-block``)
     - the compact's final netlist from an unknown start, the 1.3 workload
     - 16 blocks checked exactly
   * - scan shift
     - every chain of the final netlist
     - 16 of 16
   * - placed netlist against the RTL (``make compact-equivalence``)
     - ``build/compact/layout/6_place.v``, in CI
     - passed
   * - floorplan check, every region at most 65%
     - the placed compact, in CI; ``make compact-region-case`` must fail on
       the band
     - 52 passed; the case fails on the band at 70.2%
   * - timing models against the part's own timing
     - ``make compact-handoff``, SS, TT and FF
     - within 2.0 ps
   * - pins against release 1.3's abstract
     - ``make compact-compare-pins``; ``make compare-pins-cases`` fails on a
       swapped pair and a pin on another edge
     - the same pins, edges and order

``checks/compare_pins.py`` and the region case are the project's own checks
written for this release; each was seen to fail on its bad input. The
bench itself is unchanged and locked, so no bench run was added: the
compact changes no function, and its layout is what the checks above read.

Release 1.6 bench
-----------------

Release 1.6 delivers a line whose first beat has an error response as zero
in full (:doc:`interface`, Read errors). Its bench is release 1.3's with
``eco/eco4_bench.patch`` on top, in the patched copy under
``build/eco4/src``. The reference model zeroes all eight offsets of such a
line. The read slave gains one fault kind, an error on the first beat and
OKAY on a second beat that lacks RLAST, which the random run also draws.

A new test, ``poisoned_lines``, runs inside ``+test=read_errors``, because
the sign-off command takes at most 12 runs of a bench, and alone as
``+test=poisoned_lines``.
Each case is checked at the ports against the model:

* an error then OKAY, for SLVERR, DECERR and EXOKAY, each line read at all
  eight offsets, with OKAY then an error, errors on both beats, a first-beat
  error with early RLAST and one with a missing RLAST
* a poisoned line followed by an OKAY line, within a block, across a block
  boundary and after an early RLAST, with late second beats and random gaps
  between the beats
* beats from the skid buffer: four rounds with ``m_axis_tready`` held low,
  so that the return FIFO fills and ``m_axi_rready`` falls; the bench fails
  unless a poisoned first beat and its OKAY second beat are among the last
  three beats taken before the fall in at least one round (two of four in
  the run below)
* ``mc_rst_n`` between a poisoned line's two beats, then a block checked in
  full, three rounds
* ``core_rst_n`` alone with a poisoned line in flight (the second beat
  dropped after the release, both beats taken before the reset, no beat yet
  returned), then a block checked in full, three rounds

The bench passes all 12 runs on the patched RTL, with the workload at 437.8
cycles a block, as release 1.3's. On release 1.3's RTL (release 1.5's
function) it fails ``+test=read_errors``, ``+test=random +seed=1`` and
``+test=poisoned_lines`` at an element of a poisoned line's second beat that
comes through as returned. The ``mc_rst_n`` case cannot tell the two rules
apart, since the line is lost and zero under both; it checks the block
after it.

The sign-off command's mutant draw on the patched RTL caught 26 of 30 and
18 of 20 in control logic, the same lines surviving as in
``signoff/pending`` (numbered 0, 6, 13, 25, 92 and 94 in this draw). No mutant
of the draw fell on the new lines, so ten were made by hand in a scratch copy
and run with ``+test=read_errors``. Eight were caught: the bit stuck at 0,
loaded at every cycle instead of at a take, each response bit compared
alone, the second-beat state inverted in either line, and the second-beat
state dropped from the zero term or standing alone in it. The load at every
cycle is caught only by the late second beats. Two survive and are
equivalent at the ports: the ``!second`` term of the next state, since the
bit is read only at a second beat and is reloaded at the next first beat,
and the reset of the bit, since the first beat taken after any reset reloads
it. The ``!second`` term is there for the register by register equivalence
(review finding M1).

What is not checked
-------------------

* The unused spare cells. They serve no function, so no bench drives them,
  and the router's access to a spare pin was seen only for the tie
  connections of release 1.5 and the pins that release 1.6 uses.

* Whether the spare groups' coverage serves every later fix. From release
  1.6 the spare check holds every point of the rows within 25 um of a group
  that has at least one free cell of every kind, but a fix that needs two
  cells of one kind may have to reach a farther group.

* The unit areas behind the compact's region budgets. ``flow/unit_areas.tcl``
  gives a cell with a flat name to the unit that most named cells on its nets
  belong to, a rule that was not checked against the netlist's hierarchy, so
  the budgets per unit are estimates; the floorplan check's region densities
  do not depend on it.

* The ready edge after a core reset's drain in the benches of releases 1.0
  to 1.2. Their check counts the memory side ready at the second ``mc_clk``
  edge after the drain's last beat, one edge early for each early RLAST
  that leaves a backlog, so such a drain fails their check although the
  design behaves as :doc:`interface` gives. Every run of theirs passes in
  Verilator, so none meets such a drain there, but release 1.1's random run
  at seed 3 meets one in the four-state simulator and fails (run drain-1).
  The benches stay as they were signed off.

* The exact fill level at which ``m_axi_rready`` falls. The bound above
  counts the beats in the port registers, the reads of blocks held at the
  gathered stream and lines already scattered but not yet sent, so in the
  best case it is about ten beats above the true level. A design that
  drops ``m_axi_rready`` a few beats early is caught only by the workload's
  interval.
* The unit gates that drive no macro clock pin directly (ingress, address
  unit, run former, merger, read issue and memory side) and the
  register-bank gates. An enable that holds one of them open too long
  changes power and no port or macro pin, so only the gated-flop share and
  idle power checks on the layout see it.
* Which lines of the blocks that an ``mc_rst_n`` completes keep their data,
  and that ``m_axis_tuser[0]`` is clear on such a block with no zero line
  (:doc:`interface`, Resets). Both depend on the cycle at which the reset
  arrives.
* That a core reset clears the pending invalid-configuration flag
  (:doc:`interface`, Resets). No run asserts a core reset between an
  invalid configuration and the next block.
* How many blocks the engine holds while ``m_axis_tready`` is low, how soon
  ``s_axis_tready`` rises after a configuration, and after ``mc_rst_n``
  alone with two blocks in flight.
* Scan. ``scan_en`` and ``scan_in`` are held at zero.
* The exact cycle at which a port goes quiet after a reset is asserted,
  within the allowance given above.
