Front end and block control
===========================

The front end turns the index stream into sort entries and, once a block is
sorted, turns its list of distinct lines back into read addresses. The
ingress (``sge_ingress``) takes packets from ``s_axis``, keeps the
configuration and its permutation tables, and hands each block to the
address unit (``sge_addr_unit``) as 64 beats of four indices. The address
unit computes each element's line, offset and sort key. The read issue
(``sge_read_issue``) reads the sorted line list and fills the address FIFO.
The block control (``sge_block_ctrl``) follows both block slots through
every unit and drives the ``core_clk`` unit gates. The map wrapper
(``sge_map_ram``) holds the position and offset map of each slot between the
final merge pass and the scatter.

Ingress
-------

Port registers
~~~~~~~~~~~~~~

Every beat accepted on ``s_axis`` is registered at the port and then waits
in a skid register if the parser cannot take it. ``s_axis_tready`` comes
from a register and is high only when at least one of these two entries will
be free in the next cycle. It is also held low in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - held until
   * - core reset
     - ``mem_drained`` has been seen high after the reset
   * - crossing logic in reset (either reset)
     - the crossing logic leaves reset
   * - a configuration beat is being checked, or its tables computed
     - the tables are complete
   * - the parser is between packets and the next slot is in use
     - the block control frees the slot

The port registers and their valid flags stay on the free-running clock, so
the first beat after an idle period is taken while the ingress gate is
still closed.

Packets
~~~~~~~

The parser takes one beat a cycle. A first beat with ``s_axis_tuser`` high
is a configuration packet, and any other first beat starts a block packet.
A block claims the next slot when its first beat is taken, and the
configuration in force at that moment (base, N and both tables) applies to
the whole block. The block is closed at its last beat (N/4 - 1), or earlier
at ``s_axis_tlast``, and the framing outcomes follow the interface
specification (Interface, Malformed input). When a block packet runs past
beat N/4 - 1, its remaining beats up to ``s_axis_tlast`` are dropped while
the pad beats are sent.

After a block closes, the ingress sends pad beats until 64 beats have left
for the address unit. Their entries have ``pad`` set and carry index zero,
so every block occupies 256 entries in the run buffers. On the 64th beat the
ingress reports the index of the last received beat and the frame error to
the block control. The frame error also covers an invalid configuration
seen since the previous block was claimed.

Configuration and tables
~~~~~~~~~~~~~~~~~~~~~~~~

A configuration beat is registered and checked in the following cycle
against the rules of Interface, Configuration packet: each field with a
non-zero width ends at or below bit 34, no two such fields overlap, and N is
a multiple of 4 from 4 to 256. An invalid configuration only sets the
pending frame error. A valid one waits until the address unit is empty, then
replaces the base and N and rebuilds both tables, because the address unit
reads them directly.

The tables describe the key as a permutation of the 34 line-address bits.
The select table gives, for key bit k, the line bit that it takes. The
inverse table gives, for line bit i, the key bit that holds it. With the
widths w\ :sub:`b`, w\ :sub:`r`, w\ :sub:`c` and positions p\ :sub:`b`,
p\ :sub:`r`, p\ :sub:`c`, the inverse entry of line bit i is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line bit i
     - inverse entry
   * - in the bank field
     - i + 34 - w\ :sub:`b` - p\ :sub:`b`
   * - in the row field
     - i + 34 - w\ :sub:`b` - w\ :sub:`r` - p\ :sub:`r`
   * - in the column field
     - i + 34 - w\ :sub:`b` - w\ :sub:`r` - w\ :sub:`c` - p\ :sub:`c`
   * - outside the fields
     - the number of line bits below i that lie outside the fields

The ingress walks the line bits upwards, two a cycle. It shifts each pair of
inverse entries into the inverse table and, one cycle later, writes the two
line bit numbers into the select table at those entries. The walk takes 19
cycles, and ``s_axis_tready`` stays low from the check until the walk ends. Both tables reset to the identity, which is the key of the reset
configuration.

Address unit
------------

The address unit takes one beat of four indices a cycle and produces one
run-buffer word of four entries. All stages advance together and stop only
when the run former holds ``ent_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - 1
     - base bits 18:3 plus index bits 15:0, with the carry kept
   * - 2
     - base bits 39:19 plus index bits 31:16 and the carry, giving byte
       address bits 39:3 modulo 2\ :sup:`40`
   * - 3
     - key bit k = line bit ``select[k]`` for each of the 34 key bits, a
       34 to 1 mux per bit

Base bits 2:0 are ignored. An entry is 46 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - content
   * - 45
     - ``pad``
     - set for every position past the last received beat
   * - 44:11
     - ``key``
     - sort key
   * - 10:8
     - ``offset``
     - element offset in the line, byte address bits 5:3
   * - 7:0
     - ``position``
     - index position, 4 x beat + lane

Block sequencing
----------------

Blocks use slots 0 and 1 alternately, and every unit takes them in order,
so the block control keeps one pointer per step and a set of progress flags
per slot. A slot is free for a new block once its read issue has freed the
run-buffer regions and the scatter has taken its descriptor.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - phase
     - run-buffer regions s and 2 + s
     - map macro s
     - permutation slot s
   * - ingest
     - run former writes region s
     - scatter of the block two before
     - packer of the block two before
   * - merge passes
     - merger
     - scatter of the block two before
     - packer of the block two before
   * - final pass
     - merger, dedup writes the line list
     - dedup writes
     - packer of the block two before
   * - read issue
     - read issue reads the line list
     - scatter reads
     - scatter writes
   * - scatter
     - free after the last list word
     - scatter reads
     - scatter writes
   * - pack
     - free
     - free after the scatter
     - packer reads

The block control grants each step only when its resource is free:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - condition
   * - claim (first beat)
     - slot not in use
   * - merge start (``sort_start``)
     - block ingested, 64 words written by the run former (``formed``)
   * - final merge pass
     - map macro of the slot released by the scatter of the block two
       before (``map_free``, held in the merger)
   * - read issue
     - ``sort_done`` seen for the block
   * - scatter
     - ``sort_done`` seen, permutation slot released by the packer
       (``pack_done``) of the block two before

The map macro is written only on the final pass, so the block control
gives the merger one ``map_free`` bit a slot instead of holding
``sort_start``. The bit of slot s falls at the slot's ``sort_done`` and
rises at its ``scat_done``, and the merger holds its final pass until the
bit is high (Sorter, Final pass and the map). The earlier passes of block
k + 2 therefore overlap the scatter of block k.

Each slot holds a descriptor for the read issue and the scatter:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - field
     - written at
     - use
   * - last beat (N/4 - 1)
     - claim
     - ``scat_beats``
   * - inverse table, 34 x 6 bits
     - claim
     - read issue
   * - last received beat, frame error
     - 64th beat
     - ``scat_real_beats``, ``scat_entries``, ``scat_frame_error``
   * - lines, line-list region
     - ``sort_done``
     - read issue, ``scat_lines``
   * - lost
     - ``lines_lost`` after ``sort_done``
     - ``issue_lost``, ``scat_lost``

A memory-side reset reaches the core as one ``lines_lost`` pulse. Every
block that has had ``sort_done`` by then is marked lost. A pulse in the
cycle of a scatter hand-over also marks that block.

Read issue
----------

The read issue takes one descriptor at a time and reads the block's line
list, ceil(lines / 4) words, from the region named by ``sort_done``. At most
two words are requested or held at once, which covers the three-cycle run
buffer read at the rate of the address FIFO. Each key goes through two
registers: the first holds the key taken from the word, and the second the
line address, whose bit i is key bit ``inverse[i]``. ``list_free`` pulses
when the last word arrives. The read issue copies the inverse table at the
start of each block, because the slot can be claimed again before its last
keys have been pushed.

A block that is lost before the read issue takes it sends no address and
frees its regions at once. If ``lines_lost`` pulses during a block, the read
issue pushes nothing more, waits for the list words still in flight and
then frees the regions.

Map
---

``sge_map_ram`` holds the two ``fakeram7_128x64`` map macros, one per slot,
with address bit 6 tied low. The write port comes from the dedup stage and
the read port from the scatter, and slot ownership keeps them on different
macros. Every macro input and output is registered, so a read requested in
cycle t returns in cycle t + 3 with ``map_rd_valid``. Each macro's clock is
gated by its own enable register, so a macro sees an edge only in a cycle
with an access or while ``core_rst`` is high.

Clock gating
------------

The block control drives seven unit gates from the wake and busy terms of
the units. Each enable is combinational, so a gate opens in the same cycle
as the valid toward its unit. Every enable is also forced high while the
core reset or the core crossing reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit gate
     - enable
   * - ingress
     - ingress busy (port registers or parser not empty)
   * - address unit
     - ingress busy or address unit busy
   * - run former
     - address unit busy or run former busy
   * - merger and dedup
     - merge start pending or merger busy
   * - read issue
     - read issue descriptor pending or read issue busy
   * - scatter
     - scatter descriptor pending or scatter busy
   * - packer
     - scatter busy or packer busy

With no block in flight every term is low and every unit gate is closed.
:doc:`specification`, Clock gating and test, gives the rules that every
gate and macro enable keeps.

Behind the unit gates, each register bank has its own gate: the port data
and skid registers, the parser output, the configuration and the tables in
the ingress, each stage of the address unit, the word buffer, inverse
table, key and line registers of the read issue, the descriptor registers of
each slot, and the input and output registers of each map macro. The run
buffers and the map wrapper run on the free-running clock with only these
register-bank gates, because several units use them.

The top drives the packer's ``hold`` input from ``core_xing_rst``, which
hides the gathered stream during either reset (Return path, Packer).
