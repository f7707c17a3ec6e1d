Memory side
===========

The memory side carries line addresses from the read issue to the AXI read
address channel and the returned beats back to the scatter. It holds four
units. ``sge_ar_fifo`` passes addresses from ``core_clk`` to ``mc_clk``.
``sge_mc_read`` drives the AR and R ports on ``mc_clk``, frames every line as
two beats, counts the reads in flight and drives the ``mc_clk`` clock gates.
``sge_return_fifo``, with the four register files in ``sge_return_ram``,
passes beats from ``mc_clk`` back to ``core_clk``. ``sge_reset_ctrl``
synchronizes both resets into both domains and holds the crossing logic in
reset until both sides agree.

Address path
------------

The address FIFO holds 16 line addresses of 34 bits in flops on ``core_clk``.
Its write and read pointers are 5-bit Gray counters, each passed to the other
domain through a two-flop ``sge_sync``. The core side takes a push
(``ar_push_valid`` and ``ar_push_ready``) while the FIFO is not full and its
crossing logic is out of reset. The memory side reads an entry only after the
synchronized write pointer shows it, so the entry has been stable for at
least one ``mc_clk`` period when it is used.

``sge_mc_read`` takes an address from the FIFO while fewer than 32 lines are
in flight and its skid register is empty. The address goes to the port
register, or to the skid register when the port register waits for
``m_axi_arready``. ``m_axi_arvalid`` and ``m_axi_araddr`` come straight from
the port register, and ``m_axi_arready`` reaches only that register and the
skid register, which meets the 625 ps port budgets. ``m_axi_arlen`` is 1,
``m_axi_arsize`` 5 and ``m_axi_arburst`` INCR.

The count of reads in flight rises when an address leaves the FIFO, so an
address in the port or skid register is already counted. It falls when the
last beat of a line has been framed, and when a reset drops an address from
the skid register.

Read data path
--------------

``m_axi_rready`` is a register. A beat taken on an edge is held in a capture
register and then framed, either at once or from a skid buffer of four beats
when the framing stage is stalled. RREADY stays high while the skid buffer
has room for the beat that may be taken on the current edge and one more on
the next. It falls while the return FIFO is full and the skid buffer has
filled behind it, for at most one cycle for each early RLAST, whose zero beat
takes a write slot, and while the memory-side crossing logic is in reset.

The framing stage writes exactly two beats a line into the return FIFO,
whatever RLAST says.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - returned beat
     - written to the return FIFO
     - error bit set when
   * - first beat, RLAST low
     - the beat, or zero if RRESP is not OKAY
     - RRESP is not OKAY
   * - first beat, RLAST high
     - the beat, or zero if RRESP is not OKAY, then a zero beat
     - RRESP is not OKAY, and always on the zero beat
   * - second beat, RLAST high
     - the beat, or zero if RRESP is not OKAY
     - RRESP is not OKAY
   * - second beat, RLAST low
     - the beat, or zero if RRESP is not OKAY
     - always

The zero for an error response is new in release 1.1. The framing stage
selects zero data for the zero beat of a short line, and from release 1.1 also
for a beat whose response is not OKAY (``eco/rtl.patch``). Release 1.0 wrote
such a beat as returned.

From release 1.6 the compact also writes the second beat of a line as zero
when the line's first beat had an error response, whatever the second beat's
own response (``eco/eco4_rtl.patch``). The register ``first_error`` holds the
first beat's error from its take to the second beat's take. It loads at every
take, with 0 at a second beat, and the memory side's reset clears it. The
error bits written to the return FIFO do not change.

The zero beat of a short line takes one extra write cycle, which the skid
buffer absorbs. Two short lines in one unbroken burst of R beats leave
RREADY high, and a third can take it low for one cycle.

Return FIFO
-----------

Each beat of 256 bits is stored in four ``fakeregfile_64x64`` macros, one
64-bit slice each, at one of 64 addresses. Every macro input is driven from a
register and every macro output is registered. A beat is written into the
input registers on one ``mc_clk`` edge and into the macros on the next, and
the 7-bit Gray write pointer is published on that same edge, so the core side
never sees a beat before it is stored. The error bit of each beat is kept in
one of 64 flops on ``mc_clk``, written with the beat and read on ``core_clk``
together with the macro read.

The core side issues up to five reads ahead. A read passes the address
register, the macro and the output register in three cycles and then enters
a first-word-fall-through output, a head register with a queue of four beats
behind it. Five reads in flight cover the loop from issue to the freed slot,
so the output sustains one beat each ``core_clk`` cycle. The read pointer is
published on the edge that reads the macros.

.. list-table:: Signals between the memory side and the core units
   :header-rows: 1
   :widths: 26 10 64

   * - signal
     - dir
     - meaning
   * - ``ar_push_valid``, ``ar_push_ready``, ``ar_push_line[33:0]``
     - in
     - line address from the read issue
   * - ``ret_valid``, ``ret_ready``, ``ret_data[255:0]``, ``ret_error``
     - out
     - first-word-fall-through beats to the scatter, two a line, first beat first
   * - ``mem_drained``
     - out
     - level, high when the crossing logic of both sides is out of reset and no
       read is in flight
   * - ``lines_lost``
     - out
     - one-cycle pulse when a memory-side reset reaches ``core_clk``
   * - ``core_xing_rst``
     - out
     - high while the core-side crossing logic is held in reset, and the term
       that forces every ``core_clk`` gate open
   * - ``core_rst``
     - out
     - synchronous reset of the core units, from ``core_rst_n`` alone

Clock gating
------------

``sge_mc_read`` drives the ``mc_clk`` unit gate, which clocks everything on
``mc_clk`` except the wake terms. The gate is open while a read is in flight
or being dropped, the address FIFO is not empty, a beat is in the capture
register or the skid buffer, a zero beat is pending, a write to the return
FIFO is in progress, or the memory-side crossing logic is in reset. The
synchronizers, ``m_axi_arvalid``, ``m_axi_rready``, the capture valid bit, the
count of reads in flight and the drop flag run on the free-running clock.
Behind the unit gate, and on ``core_clk`` for the core side of both FIFOs, a
gate serves each register bank and pipeline stage.

Every gate is forced open while the crossing logic of its domain is in reset,
with two exceptions. The gates of the address FIFO entries and of the R skid
buffer entries follow only their write enables, because these entries have
no reset and hold live data while the other domain is being reset. The
memory side can still read an address entry before a core reset reaches
``mc_clk``, and it still frames and drops the beats in the skid buffer during
a core reset.

Crossings
---------

These are all the crossings. Every one of them is bounded at 800 ps with
``set_max_delay`` and has its hold check removed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - source
     - direction
     - scheme
   * - address FIFO write pointer (``u_ar_fifo.write_gray``)
     - core to mc
     - Gray code, two-flop synchronizer ``u_ar_fifo.u_write_sync``
   * - address FIFO read pointer (``u_ar_fifo.read_gray``)
     - mc to core
     - Gray code, two-flop synchronizer ``u_ar_fifo.u_read_sync``
   * - address FIFO entries (``u_ar_fifo.g_entry*.entry``)
     - core to mc
     - held, loaded into ``u_mc_read.address_q`` or ``address_skid`` only after
       ``u_ar_fifo.u_write_sync`` shows the entry
   * - return FIFO write pointer (``u_return_fifo.write_gray``)
     - mc to core
     - Gray code, two-flop synchronizer ``u_return_fifo.u_write_sync``
   * - return FIFO read pointer (``u_return_fifo.read_gray``)
     - core to mc
     - Gray code, two-flop synchronizer ``u_return_fifo.u_read_sync``
   * - return FIFO error bits (``u_return_fifo.error_store``)
     - mc to core
     - held, loaded into ``u_return_fifo.error_first`` only after
       ``u_return_fifo.u_write_sync`` shows the beat
   * - memory side ready and drained (``u_reset_ctrl.mc_ready``)
     - mc to core
     - level, two-flop synchronizer ``u_reset_ctrl.u_ready_sync``
   * - ``core_rst_n``
     - into both
     - reset synchronizer ``u_reset_ctrl.u_core_own`` on ``core_clk``, and
       ``u_reset_ctrl.u_core_into_mc`` followed by two flops on ``mc_clk``
   * - ``mc_rst_n``
     - into both
     - reset synchronizer ``u_reset_ctrl.u_mc_own`` on ``mc_clk``, and
       ``u_reset_ctrl.u_mc_into_core`` followed by two flops on ``core_clk``

The beats themselves cross inside the register files, which are written on
``mc_clk`` and read on ``core_clk``. The Gray pointers guarantee that a slot
is never read and written in the same period. No enable of one domain reaches
a clock gate of the other.

Resets
------

In each domain the domain's own reset passes ``sge_reset_sync`` and one
register, and the other domain's reset passes ``sge_reset_sync`` and two more
flops, so both assert on a clock edge of the domain. Either of them holds the
domain's crossing logic in reset (``core_xing_rst``, ``mc_xing_rst``). While
the crossing logic is held, no push, pop, write, read or pointer update takes
place, so the pointers keep the values that the other side last saw. When
neither reset is asserted any longer in the domain, the pointers are cleared.
The hold then ends once the other side's pointers read zero through the
synchronizers. On ``core_clk`` it also waits for the memory side's ready bit,
which is high when ``mc_xing_rst`` is low and no read is in flight. The memory
side therefore leaves reset first, and it cannot move a pointer before the
core side follows, because it has nothing to read and no read to return.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - ``core_clk`` domain
     - ``mc_clk`` domain
   * - ``core_rst_n``
     - Core units are reset. The crossing logic is held, the address FIFO
       entries are discarded and the read side of the return FIFO is emptied.
       The hold ends when the memory side reports ready, and
       ``mem_drained`` rises with it.
     - The crossing logic is held from the second ``mc_clk`` edge after the
       assertion. No further address is taken, and an address in the skid
       register is dropped. An address already presented stays until
       ``m_axi_arready`` and counts as issued. RREADY is low while the
       crossing logic is held. Then the beats of every counted read are
       taken and dropped until the count is zero.
   * - ``mc_rst_n``
     - ``lines_lost`` pulses once when the reset reaches ``core_clk``. The
       crossing logic is held and both FIFO core sides are cleared. Core
       units are not reset.
     - Everything on ``mc_clk`` is reset. ARVALID and RREADY are low, the
       count of reads in flight is zero, and every read in flight is lost.
   * - both
     - as for ``core_rst_n``
     - as for ``mc_rst_n``

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both reset synchronizers of a reset assert as soon as the reset input falls,
so even a short pulse reaches both domains and lasts there for at least the
two release stages. The forced gates and one edge of synchronous reset at
every flop are then covered by any pulse.

The length matters for one handshake. After a core reset the core side must
see the memory side's ready bit low, for this reset, before its own hold can
end. The memory side holds its crossing logic at most two ``mc_clk`` edges
after the assertion, the ready register falls on the next edge, and the
synchronizer adds two ``core_clk`` edges and one more when it resolves late,
which is at most 3 x Tmc + 3 x Tcore after the assertion. The core side
checks the ready bit no earlier than 4 x Tcore after the release (two
synchronizer edges, the reset register and the pointer clear). A core reset
must therefore last longer than 3 x Tmc - Tcore, plus one ``core_clk`` period
of synchronizer uncertainty, which is 3 x Tmc: 3.75 ns in functional mode
and 30 ns in shift mode. A memory-side reset sets no bound of its own.
The ready bit falls two ``mc_clk`` edges after the assertion, and the core
side checks it no earlier than six ``core_clk`` edges after the release,
since the reset passes four stages on its way into ``core_clk``.

The 16 cycles of each clock that :doc:`interface` specifies (20 ns in
functional mode, 160 ns in shift mode) are therefore enough, with a margin of
more than five times in both modes.

Reads in flight
~~~~~~~~~~~~~~~

The count of reads in flight must cover the loop from taking an address to
taking the next one on the slot that the first line frees. At 40 ``mc_clk``
cycles of read latency the loop is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ``mc_clk`` cycles
   * - address loaded into the port register, handshake on the next edge
     - 1
   * - read latency, handshake to first beat
     - 40
   * - second beat
     - 1
   * - second beat framed, count falls
     - 1
   * - next address loaded
     - 1
   * - total
     - 44

A line is two beats, so 22 lines keep R busy at one beat each cycle. The
count does not depend on the return FIFO's free space, because it is
released when a line is framed, ahead of the FIFO write (two cycles), the
pointer synchronizers (three) and the credit update (one). Adding these six
cycles would need 25 lines. The limit is 32 lines (64 beats, the size of the
return FIFO), which covers a read latency of up to 60 cycles.
