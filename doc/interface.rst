Winneba-SGE interface
=====================

The sorting gather engine ``sge`` takes blocks of 32-bit indices on a 128-bit
AXI4-Stream, reads every distinct 64-byte line that the block touches exactly
once over an AXI4 read channel, in bank, row and column order, and returns the
8-byte elements in the original index order on a 256-bit AXI4-Stream. This
document specifies everything that can be seen at the ports. The internal
structure is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 909 ps
   * - ``mc_clk``
     - in
     -
     - memory-side clock, 1,250 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``mc_rst_n``
     - in
     - async
     - memory-side reset, active low
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs
   * - ``s_axis_tdata[127:0]``
     - in
     - core
     - index stream data
   * - ``s_axis_tvalid``
     - in
     - core
     - index stream valid
   * - ``s_axis_tready``
     - out
     - core
     - index stream ready
   * - ``s_axis_tlast``
     - in
     - core
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - core
     - high on the beat of a configuration packet
   * - ``m_axis_tdata[255:0]``
     - out
     - core
     - gathered stream data, four elements a beat
   * - ``m_axis_tvalid``
     - out
     - core
     - gathered stream valid
   * - ``m_axis_tready``
     - in
     - core
     - gathered stream ready
   * - ``m_axis_tlast``
     - out
     - core
     - last beat of a block
   * - ``m_axis_tuser[1:0]``
     - out
     - core
     - block status on the last beat, zero on every other beat
   * - ``m_axi_araddr[39:0]``
     - out
     - mc
     - read address, 64-byte aligned
   * - ``m_axi_arvalid``
     - out
     - mc
     - read address valid
   * - ``m_axi_arready``
     - in
     - mc
     - read address ready
   * - ``m_axi_arlen[7:0]``
     - out
     - mc
     - constant 1 (two beats)
   * - ``m_axi_arsize[2:0]``
     - out
     - mc
     - constant 5 (32 bytes a beat)
   * - ``m_axi_arburst[1:0]``
     - out
     - mc
     - constant 1 (INCR)
   * - ``m_axi_rdata[255:0]``
     - in
     - mc
     - read data
   * - ``m_axi_rresp[1:0]``
     - in
     - mc
     - read response
   * - ``m_axi_rlast``
     - in
     - mc
     - last beat of a read
   * - ``m_axi_rvalid``
     - in
     - mc
     - read data valid
   * - ``m_axi_rready``
     - out
     - mc
     - read data ready

All stream and AXI ports follow the AXI4-Stream and AXI4 handshake rules. A
transfer happens on a rising clock edge at which both valid and ready are
high. Once ``m_axis_tvalid`` or ``m_axi_arvalid`` is asserted, it stays
asserted with stable payload until the transfer. The read channel has no ID
port, so every read uses one ID and data returns in issue order.

Input packets
-------------

The index stream carries two kinds of packet, told apart by ``s_axis_tuser``
on the first beat of the packet. A packet ends at the beat with
``s_axis_tlast`` high.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with ``s_axis_tuser`` and ``s_axis_tlast``
both high. Its fields replace the configuration for every block whose first
beat follows it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - bits
     - field
     - reset
     - meaning
   * - 39:0
     - ``table_base``
     - 0
     - byte address of element 0 of the table; bits 2:0 are ignored and taken as zero
   * - 45:40
     - ``bank_pos``
     - 0
     - lowest bit of the bank field in the 34-bit line address
   * - 51:46
     - ``bank_width``
     - 0
     - width of the bank field, 0 to 34
   * - 57:52
     - ``row_pos``
     - 0
     - lowest bit of the row field
   * - 63:58
     - ``row_width``
     - 0
     - width of the row field
   * - 69:64
     - ``col_pos``
     - 0
     - lowest bit of the column field
   * - 75:70
     - ``col_width``
     - 0
     - width of the column field
   * - 84:76
     - ``block_len``
     - 256
     - indices a block, N
   * - 127:85
     -
     -
     - ignored

A configuration is valid when every field with a non-zero width lies inside
the line address (position plus width at most 34), no two fields share a bit,
and N is a multiple of 4 from 4 to 256. An invalid configuration is discarded,
the configuration in force is kept, and ``m_axis_tuser[1]`` is set on the next
block that is accepted after it. The reset configuration has no fields, so the
sort key equals the line address, and N is 256.

Block packet
~~~~~~~~~~~~

A block packet carries N indices in N/4 beats with ``s_axis_tuser`` low on its
first beat. Index 4b + l is in bits 32l + 31 to 32l of beat b, so index 0 is in
bits 31:0 of the first beat. The configuration in force when the first beat is
accepted applies to the whole block, whatever configuration packets follow.

Addresses and the sort key
~~~~~~~~~~~~~~~~~~~~~~~~~~

For index i the element's byte address is ``table_base + 8 * i``, modulo
2\ :sup:`40`. Bits 39:6 of it are the line address and bits 5:3 the element's
offset in the line. The read for a line has ``m_axi_araddr`` equal to the line
address followed by six zero bits.

The sort key is a permutation of the 34 line-address bits. From the most
significant key bit down, it holds the bank field, then the row field, then
the column field, each with its own bits in their original order, then every
line-address bit outside the three fields, from bit 33 down to bit 0. Equal
keys mean equal lines.

Normal operation
----------------

For each block the engine issues one read for every distinct line among its N
indices, in ascending order of sort key, and no other read. Reads of one block
are issued before any read of a later block. A read has ``m_axi_arlen`` 1,
``m_axi_arsize`` 5 and ``m_axi_arburst`` INCR, so a line returns as two beats.
The first beat carries bytes 0 to 31 of the line and the second bytes 32 to 63.
Element offset k is bits 64k + 63 to 64k of the 512-bit line formed as
{second beat, first beat}.

The engine then sends the block on the gathered stream as N/4 beats in input
order. Bits 64l + 63 to 64l of output beat j hold the element of index 4j + l.
``m_axis_tlast`` is high on beat N/4 - 1. Blocks leave in the order in which
they arrived. Duplicate indices, and several indices in one line, each get
their element from the single read of that line.

``m_axis_tuser`` is zero on every beat but the last of a block, where:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - set when
   * - 0
     - a read error touched the block: a response other than OKAY on either
       beat of one of its reads, an early or missing RLAST, or lines lost to
       a memory-side reset
   * - 1
     - a framing error in the block's input packet, or an invalid
       configuration discarded since the previous accepted block

Throughput
~~~~~~~~~~

With ``m_axi_arready`` and ``m_axis_tready`` held high, a read latency of up
to 40 ``mc_clk`` cycles from the AR handshake to the first R beat, and R beats
on consecutive cycles, the engine sustains one block every 448 ``core_clk``
cycles while every block touches at most 160 distinct lines. This holds for
any placement of the elements in the lines, including one line whose eight
elements all fall at positions that are equal modulo 4, and one element that
is repeated at every fourth position.

Back-pressure
~~~~~~~~~~~~~

``s_axis_tready`` is low while the engine cannot take a beat: after a reset
until it rises as given under Resets, while the configuration tables of a new
configuration are being computed, and while both block slots are in use.
``m_axis_tready`` may be held low for any time. The engine then holds the beat
and, once its internal buffers fill (four blocks and the first beats of a
fifth), stops taking new blocks. ``m_axi_arready`` may be held low for any
time. ``m_axi_rready`` is low only while the return buffer is full (64 beats),
for at most one cycle for each early RLAST, whose zero beat takes a write
slot, and while a reset holds it low (Resets). Back-pressure never changes the
data, the order of the reads or the status bits.

Malformed input
---------------

Every case below leaves the engine in step with the input. Later blocks are
unaffected.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - outcome
   * - block packet ends (``s_axis_tlast``) before beat N/4 - 1
     - the block is closed at that beat; positions of the missing beats are
       not read and are sent as zero elements; the block still has N/4 output
       beats, with ``m_axis_tuser[1]`` set
   * - block packet has no ``s_axis_tlast`` on beat N/4 - 1
     - the block is closed after N/4 beats with ``m_axis_tuser[1]`` set;
       the beats that follow, up to and including the next beat with
       ``s_axis_tlast``, are dropped
   * - ``s_axis_tuser`` high on a beat after the first of a block packet
     - the beat is taken as index data of the block, and the block has
       ``m_axis_tuser[1]`` set
   * - ``s_axis_tuser`` high on a first beat whose ``s_axis_tlast`` is low
     - the configuration is discarded as invalid, the beats up to and
       including the next ``s_axis_tlast`` are dropped, and the next block
       has ``m_axis_tuser[1]`` set
   * - invalid configuration fields
     - as above, without dropped beats

Read errors
-----------

A read ends at its first beat when RLAST is high there (early RLAST), and
otherwise at its second beat, whatever RLAST says there, so that a line never
takes data from another line's beats. The engine issues no exclusive read, so
EXOKAY counts as an error response like SLVERR and DECERR. Every index that
falls on a zeroed offset, a duplicate too, gets zero.

Two rules are in use. Under release 1.1's rule each beat is judged by its own
response, and a beat with an error response is delivered as zero. Under
release 1.6's rule a line whose first beat has an error response is delivered
as zero in full, at offsets 0 to 7, whatever its second beat returns. This
suits a memory controller that gives an uncorrectable line's error response
on the line's first beat only. A second beat with an error response is zero
under both rules. Release 1.0 used a beat with an error response as returned.
``m_axis_tuser[0]`` is set on the same blocks under every rule, and nothing
else at the ports differs between them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part
     - rule
   * - DDR5-6400 part, releases 1.1 to 1.3
     - release 1.1
   * - DDR5-8000 part, releases 1.2 and 1.3
     - release 1.1
   * - compact, releases 1.4 and 1.5
     - release 1.1
   * - compact, from release 1.6
     - release 1.6

The table gives the elements of one line at offsets 0 to 3 (first beat) and 4
to 7 (second beat). In every case the line's block, if it is sent, has
``m_axis_tuser[0]`` set.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - returned beats
     - release 1.1's rule
     - release 1.6's rule
   * - error response on the first beat, OKAY on the second
     - offsets 0 to 3 zero, 4 to 7 as returned
     - offsets 0 to 7 zero
   * - OKAY on the first beat, error response on the second
     - offsets 0 to 3 as returned, 4 to 7 zero
     - offsets 0 to 3 as returned, 4 to 7 zero
   * - error response on both beats
     - offsets 0 to 7 zero
     - offsets 0 to 7 zero
   * - RLAST high on the first beat of a read (early RLAST), first beat OKAY
     - offsets 0 to 3 as returned, 4 to 7 zero, and the next beat is the
       first beat of the next read
     - as under release 1.1's rule
   * - early RLAST on a first beat with an error response
     - offsets 0 to 7 zero, and the next beat is the first beat of the next
       read
     - as under release 1.1's rule
   * - RLAST low on the second beat of a read (missing RLAST)
     - the beat is taken as the second beat and judged as above
     - the beat is taken as the second beat and judged as above
   * - missing RLAST, error response on the first beat, OKAY on the second
     - offsets 0 to 3 zero, 4 to 7 as returned
     - offsets 0 to 7 zero
   * - a line with an error response on its first beat, then an OKAY line
     - the OKAY line as returned
     - the OKAY line as returned
   * - beats of either kind taken just before ``m_axi_rready`` falls, and
       delivered after it rises again
     - as when returned without back-pressure
     - as when returned without back-pressure
   * - ``mc_rst_n`` asserted between the two beats of a line
     - the line is lost and delivered as zero at offsets 0 to 7 (Resets),
       and the first line read after the reset is judged on its own beats
     - as under release 1.1's rule
   * - ``core_rst_n`` alone while a line with an error response on its first
       beat is in flight
     - the line's block is discarded and its beats are dropped (Resets), and
       the first line read after the reset is judged on its own beats
     - as under release 1.1's rule

Resets
------

Both resets are active low and may be asserted at any time, independently of
each other and of either clock. Each must be held low for at least 16 cycles
of ``core_clk`` and 16 cycles of ``mc_clk`` (20 ns with both clocks at their
functional periods, 160 ns in scan shift mode). That length covers the two-flop
release synchronizer and the two further assertion stages in the other
domain, the opening of every clock gate, and one edge of synchronous reset at
every flop behind a gate. Both resets must be asserted at power-up. A reset
alone starts from the state that earlier resets and traffic left in the other
domain.

The logic resets synchronously, so a port reaches its reset value at the
second edge of its own clock after its own domain's reset is asserted, and at
the third edge after the other domain's reset is asserted. From then on,
``s_axis_tready`` and ``m_axis_tvalid`` are low until the core leaves its
hold, at the third ``core_clk`` edge after the memory side is ready (Ready
after a reset). ``m_axis_tvalid`` can rise from the next edge, before
``s_axis_tready``. ``m_axi_arvalid`` and ``m_axi_rready`` are low while
``mc_rst_n`` is in progress, so no port accepts a transfer while the logic
behind it is in reset. During a core reset alone, ``m_axi_rready`` is low too
while the reset is in progress, and ``m_axi_arvalid`` stays high only for an
address already presented. Once the core reset ends, the memory side takes
and drops the beats of every read already issued before ``s_axis_tready``
rises. Beats taken at the first two ``core_clk`` edges after ``core_rst_n`` is
asserted are dropped.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome
   * - ``core_rst_n`` alone
     - Every block in flight is discarded, and no further beat of it is sent.
       The configuration returns to its reset value, and a pending
       invalid-configuration flag is cleared. The memory side stops
       taking addresses, keeps an address that it already presents until
       ``m_axi_arready`` and counts it as issued, and, once the reset ends,
       accepts and drops the beats of every issued read.
       ``s_axis_tready`` rises only after the last of those beats has been
       taken.
   * - ``mc_rst_n`` alone
     - The memory side and the AXI slave are taken to be reset, so every read
       in flight is lost. Every block past its last merge pass (that is, with
       its reads issued or being issued) is completed on the gathered stream
       and issues no further read. A line keeps its data if both its beats
       had left the return buffer (64 beats) when the reset reached the core.
       Every other line of the block is zero, and ``m_axis_tuser[0]`` is set
       if any line is zero. Blocks that had not reached that point are
       processed normally once the memory side is out of reset.
   * - both
     - Everything is discarded, and the engine starts as from power-up.

After a reset ends, the first beat of each stream may be presented in the
first cycle. It is taken as soon as ``s_axis_tready`` is high.

Ready after a reset
~~~~~~~~~~~~~~~~~~~

The edge at which ``m_axi_rready`` and ``s_axis_tready`` rise after a reset
follows from the synchronizer depths: two release stages in each domain, two
further stages where a reset enters the other domain, two stages for every
pointer and status crossing, and one register for each hold and ready flag.
Edges are counted from the release, an edge in the same instant as the release
is not counted, and each synchronizer takes a value at the first edge of its
own clock after the source register changed. In silicon a synchronizer can
take one edge more, so each crossing can add one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - reset released
     - ``m_axi_rready``
     - ``s_axis_tready``
   * - ``core_rst_n`` alone
     - ``mc_clk`` edge 7
     - ``core_clk`` edge 5 after the memory side is ready
   * - ``mc_rst_n`` alone
     - ``mc_clk`` edge 6
     - ``core_clk`` edge 4 after the memory side is ready
   * - both in the same instant
     - ``mc_clk`` edge 7
     - ``core_clk`` edge 5 after the memory side is ready

The core side clears its FIFO pointers at the fourth ``core_clk`` edge after
the release of ``core_rst_n`` alone, and at the fifth after the release of
``mc_rst_n`` or of both. If a line address or a returned beat has crossed
since the previous reset, the pointers are not yet zero, and ``m_axi_rready``
rises at the later of the edge above and the fourth ``mc_clk`` edge after
that clear.

From release 1.3 the memory side leaves its hold on the core's
pointers-cleared status instead of a zero test of the core's pointers
(:doc:`specification`, Release 1.3), so ``m_axi_rready`` rises later, and
the pointers' values before the reset no longer matter. The paragraph above
holds up to release 1.2 only. In release 1.3 ``m_axi_rready`` rises at the
third ``mc_clk`` edge after S, the first ``mc_clk`` edge after the status
rises at ``core_clk`` edge 5 (``core_rst_n`` alone) or 6 (``mc_rst_n`` alone
or both), but not before ``mc_clk`` edge 5 (``core_rst_n`` alone or both) or
4 (``mc_rst_n`` alone).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset released, release 1.3
     - ``m_axi_rready``
     - ``s_axis_tready``
   * - ``core_rst_n`` alone
     - ``mc_clk`` edge 8
     - ``core_clk`` edge 5 after the memory side is ready
   * - ``mc_rst_n`` alone
     - ``mc_clk`` edge 7, 8 or 9 (8 or 9 at 800 and 1,000 ps)
     - ``core_clk`` edge 4 after the memory side is ready
   * - both in the same instant
     - ``mc_clk`` edge 8 or 9
     - ``core_clk`` edge 5 after the memory side is ready

Each synchronizer can take one edge more in silicon, as above. Where an
``mc_clk`` edge falls in the same instant as the ``core_clk`` edge at which the
status rises, S is that edge or the next. From release 1.3, when
``mc_rst_n`` is asserted after a core reset and before the memory side is
ready, ``s_axis_tready`` rises at ``core_clk`` edge 5 after the memory side is
ready. When it is asserted later, but before ``s_axis_tready`` has risen, it
rises at edge 4 or 5. In every other case of resets that overlap and are
released apart, or of a reset asserted before the engine is ready after
another, the ready edges are not specified beyond ``m_axi_rready`` rising
before ``s_axis_tready``.

The memory side is ready at the ``mc_clk`` edge at which ``m_axi_rready``
rises or, when reads issued before a core reset are still returning, at the
second ``mc_clk`` edge after its return path has finished their last beat.
The return path finishes one beat in each ``mc_clk`` cycle, a returned beat
or the zero beat that completes a line after an early RLAST, at the first edge
after the beat is taken at which it is free. For each beat taken at edge k in
the drain, the finishing edge F becomes the later of F and k, plus one, and
one more when the beat has an early RLAST. The memory side is ready at edge
F + 1. With no early RLAST in the drain, that is the second edge after the
last beat is taken. Each early RLAST delays it by one edge unless a cycle
without a beat follows it before the drain ends. This holds in every
release.
``s_axis_tready`` can rise later than the table says after ``mc_rst_n``
alone, when one of the other conditions under Back-pressure holds it low.

Registers
---------

The engine has no register interface. Its only programmable state is the
configuration above, written in-band, which is also what a block snapshots
when its first beat is accepted.
