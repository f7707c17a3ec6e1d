Return path
===========

The return path takes the read data of a block from the return FIFO and
sends the block's elements in input order on the gathered stream. The
scatter (``sge_scatter``) joins the two beats of each line, walks the map
entries of that line and writes every element into the permutation buffer
(``sge_perm_ram``) at its original position. The packer (``sge_packer``) then
reads the buffer in position order and emits N/4 beats of 256 bits. All
three units run on ``core_clk`` through the unit gates of ``sge_block_ctrl``.

Scatter
-------

The scatter accepts a block descriptor from the block control, reads the
block's map words from ``sge_map_ram`` and takes the block's lines from the
return FIFO in the order in which they were read, which is the order of the
map. It works on at most two blocks, one in each slot, and finishes them in
the order in which it accepted them.

Line registers
~~~~~~~~~~~~~~

Six line registers of 512 bits hold lines whose elements are not yet all
written. The first beat of a line is written into bits 255:0 of a free
register and the second beat into bits 511:256, so element offset k is bits
64k + 63 to 64k. A beat in error sets the block's read error. A register is
free again once the walker has passed the line's last map entry and every
element that refers to it has passed the element mux. The scatter takes one
beat a cycle while a register is free, so the return FIFO is never held by a
bank conflict unless all six registers are in use.

Walker and bank queues
~~~~~~~~~~~~~~~~~~~~~~

The walker takes the map entries of one line from one map word each cycle,
from the entry after the previous line's ``last_of_line`` up to and including
the next one. These entries, at most four, form a group. A group is split by
bank (position bits 1:0) and queued as items of {slot, line register,
offset, position bits 7:2}, so the queues carry no element data.

Each bank has two queues:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - queue
     - depth
     - takes
   * - bulk
     - 64
     - every item of a group that puts two or more elements into the bank
   * - lane
     - 4
     - the item of a group that puts exactly one element into the bank

Each bank writes one element a cycle and serves the lane first. The order
within a bank does not matter, because every address of a slot is written
exactly once per block. The lane lets a line used once pass a long run of
another line in the same bank, and so frees its line register within about
eight cycles. The walker stops while any bulk queue has fewer than 8 free
items or any lane fewer than 2, because the group in the compaction stage is
not yet counted.

An item takes two cycles from the queue head to the write register. The first
cycle registers the item, the second selects the element from the line
registers (a 48 to 1 mux of 64 bits in each bank). The wrapper registers the
write again, and the macro writes it in the next cycle.

Blocks and slots
~~~~~~~~~~~~~~~~

A descriptor for slot s is accepted only when the packer has sent the last
beat of the previous block in slot s (``pack_done`` for s), so the scatter
never overwrites a block that is still being read. ``scat_done`` is pulsed
one cycle after the block's last element has left the write register, and
carries the block's beat counts and status to the packer. ``scat_busy`` is
registered and is high from the cycle after an accept until the cycle after
the block's ``pack_done``.

Cycle budget per line
~~~~~~~~~~~~~~~~~~~~~

A line is two R beats at 1,250 ps, that is 2,500 ps or 2.75 core cycles.
The scatter takes one beat a cycle, so it needs 2 cycles a line and gains
0.75 cycles on every line. A backlog of B lines in the return FIFO therefore
clears in about B / (1/2 - 1/2.75), or 7.3 B cycles. The walker places one group a cycle and does not limit the rate. Each bank
writes at most 64 elements of a block, one a cycle, against the 440 cycles
in which 160 lines arrive, so the banks fall behind only where a conflict
bunches their elements.

A bank conflict holds the walker only when a bulk queue fills. While it is
held, lines go on into free line registers and then into the return FIFO,
whose 32 lines must absorb the rest. RREADY falls, and R cycles are lost,
only when the FIFO is full.

Conflict case
~~~~~~~~~~~~~

Blocks of 160 lines alternate between two layouts. In block A line Y sorts
first and line X last. In block B, X and Y sort first. X is used at all 64
positions of bank 0, Y at 34 positions of bank 1, and the other 158 lines
once each.

At the end of A and the start of B, bank 0 gets 128 elements from two lines
that arrive four cycles apart. Writing them takes 128 cycles, in which the R
channel delivers about 46 lines. The walker places the 64 items of X in A in
16 cycles and then waits on the bulk queue of bank 0 until the last group of
X in B fits, about 55 cycles. Four line registers fill while it waits (X in A
and X in B hold the other two), and the FIFO fills to 55 of its 64 beats. Y's
34 items go to the bulk queue of bank 1, and the 30 lines used once in bank 1
go to its lane, so they do not wait behind Y. The backlog then clears at
0.136 lines a cycle, well before the next pair of blocks.

Simulated at unit level with a return FIFO model of 64 beats, two-flop
pointer synchronizers and R beats on every ``mc_clk`` cycle, the return path
gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - case (160 lines a block)
     - cycles a block
     - FIFO peak (beats)
     - RREADY low (``mc_clk`` cycles)
   * - X and Y alternating, lines used once in random order
     - 440
     - 55
     - 0
   * - as above, bank-1 lines used once sorted right after Y
     - 440
     - 55
     - 0
   * - one element repeated at every fourth position
     - 440
     - 55
     - 0
   * - eight lines, each at 8 positions of bank 0
     - 440
     - 3
     - 0
   * - random placement
     - 440
     - 3
     - 0
   * - X and Y, bulk queues of 16 items
     - 468
     - 64
     - 40 a pair
   * - X and Y, bank-1 lines used once after Y, no lane
     - 448
     - 64
     - 11 a pair

The bulk queue depth and the lane are therefore both needed. The margin that
remains is 9 beats of FIFO space. With four-flop pointer synchronizers the
case still gives 440 cycles a block. With a FIFO of 56 beats it gives 441,
with RREADY low for 10 cycles in 12 blocks. The top-level workload run with
40 cycles of read latency remains the test of record for the interval.

Lost lines
~~~~~~~~~~

A block accepted with ``scat_lost`` takes nothing from the return FIFO. It
is walked as usual against zero lines, made up at one a cycle, and has its
read error set. When ``lines_lost`` pulses, every accepted block is marked.
No beat is taken in the cycle of the pulse, because the FIFO is cleared then.
Lines of a marked block that were fully taken keep their data. A line of
which only the first beat was taken is zero in full, as is every later line
of the block. The read error is set on every block that
gets a zero line.

Permutation buffer
------------------

``sge_perm_ram`` holds the four ``fakeregfile_128x64`` macros. Bank b holds
positions 4i + b at address {slot, i}. Every macro input is driven from a
register in the wrapper and every output is registered there, so a read
issued in cycle t returns data in cycle t + 3 with ``rd_valid``. The write
port runs on the scatter's clock and the read port on the packer's. The
write mask is tied to all ones, because whole words are written. A read and a
write of one address never meet, because of the slot interlock, and the model
returns the old word if they do.

Packer
------

The packer takes the blocks that the scatter has finished, in order, and
reads beat j of a block at address {slot, j} from all four banks at once.
Element 4j + l is bits 64l + 63 to 64l of the beat. Beats past the received
beats (above ``scat_real_beats``) are sent as zero. ``m_axis_tlast`` is high
on beat N/4 - 1, and ``m_axis_tuser`` is {frame error, read error} on that
beat and zero on every other.

The outputs are driven from an output register, backed by one skid register.
``m_axis_tready``, masked by ``held`` (below), drives only the load terms
of these two registers and a few control flip-flops (the expected beat, the
block pointer and ``pack_done``), so its 365 ps input budget is met without reaching the read
pipeline. Reads are issued one a cycle while the skid
register is empty. A beat that arrives when both registers are full is
dropped, and the read address goes back to that beat, because the buffer
still holds the block. With ``m_axis_tready`` held high the packer sends one
beat a cycle. The next block starts after the last beat of the current one
has been taken into the output or skid register, which costs four cycles a
block. ``pack_done`` is pulsed one cycle after the last beat is transferred,
and frees the slot for the scatter.

A core reset clears both registers, so no beat of a discarded block is sent
after the reset has reached the packer.

The ``hold`` input, driven from ``core_xing_rst``, keeps the gathered stream
quiet during either reset without a gate after the output register. Two
flops follow the output register's state. ``out_valid`` marks a beat in the
register, and ``port_valid`` drives ``m_axis_tvalid``. Both take the same
next value, with ``hold`` masked into ``port_valid``, and ``held`` is a copy
of ``hold`` from the same edge. While ``held`` is set the packer ignores
``m_axis_tready``, so the beats in the output and skid registers stay there
unchanged, later reads are dropped and read again as under back-pressure,
and ``m_axis_tvalid`` rises with the same beat in the cycle after ``held``
clears. A memory-side reset alone thus delays the beat in flight and never
loses or repeats it. ``m_axis_tvalid`` falls at the second ``core_clk``
edge after ``core_rst_n`` falls, and at the third after ``mc_rst_n`` falls.

Clock gating
------------

Every register bank and pipeline stage in the three units has its own
``sge_clock_gate``, with ``scan_en`` on the test enable and the enable forced
high while ``rst`` is high. The handshake, pointer and count registers stay on
the unit clock. In synthesis 95% of the scatter's flip-flops, 91% of the
packer's and 99% of the wrapper's sit behind these gates.

The unit gate of the packer must stay open while ``scat_busy`` or
``pack_busy`` is high, because ``scat_done`` can come in any cycle while the
scatter is busy. ``pack_busy`` is also set in the cycle after ``hold``, so
that ``held`` is cleared after the reset no longer forces the gate open. The
unit gate of the scatter must open a cycle before ``scat_valid`` rises and
stay open while ``scat_busy`` is high.

Ports
-----

Core-domain ports of the three units, beside ``clk`` (``wr_clk`` and
``rd_clk`` in the wrapper), ``rst`` and ``scan_en``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - unit
     - port
     - dir
     - function
   * - scatter
     - ``scat_valid``, ``scat_ready``
     - in, out
     - descriptor handshake
   * - scatter
     - ``scat_slot``, ``scat_entries[8:0]``, ``scat_lines[8:0]``,
       ``scat_beats[6:0]``, ``scat_real_beats[6:0]``, ``scat_frame_error``,
       ``scat_lost``
     - in
     - descriptor
   * - scatter
     - ``lines_lost``
     - in
     - lines lost to a memory-side reset
   * - scatter
     - ``scat_done_valid``, ``scat_done_slot``, ``scat_done_beats[6:0]``,
       ``scat_done_real_beats[6:0]``, ``scat_done_status[1:0]``
     - out
     - block scattered, to the block control and the packer
   * - scatter
     - ``pack_done_valid``, ``pack_done_slot``
     - in
     - slot freed by the packer
   * - scatter
     - ``map_rd_en``, ``map_rd_slot``, ``map_rd_addr[5:0]``,
       ``map_rd_valid``, ``map_rd_data[63:0]``
     - out, in
     - map read port
   * - scatter
     - ``ret_valid``, ``ret_ready``, ``ret_data[255:0]``, ``ret_error``
     - in, out
     - return FIFO, first word fall through
   * - scatter
     - ``perm_wr_en[3:0]``, ``perm_wr_addr[27:0]``, ``perm_wr_data[255:0]``
     - out
     - one write a bank, bank b in field b
   * - scatter
     - ``scat_busy``
     - out
     - registered busy
   * - wrapper
     - ``wr_en[3:0]``, ``wr_addr[27:0]``, ``wr_data[255:0]``
     - in
     - write port
   * - wrapper
     - ``rd_en``, ``rd_addr[6:0]``, ``rd_valid``, ``rd_data[255:0]``
     - in, out
     - read port, three cycles
   * - packer
     - ``hold``
     - in
     - hides the gathered stream, from ``core_xing_rst``
   * - packer
     - ``scat_done_*``
     - in
     - as above
   * - packer
     - ``perm_rd_en``, ``perm_rd_addr[6:0]``, ``perm_rd_valid``,
       ``perm_rd_data[255:0]``
     - out, in
     - read port of the wrapper
   * - packer
     - ``m_axis_tdata[255:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser[1:0]``
     - out, in
     - gathered stream
   * - packer
     - ``pack_done_valid``, ``pack_done_slot``, ``pack_busy``
     - out
     - last beat sent, registered busy
