Sorter
======

The sorter turns the 256 entries of a block into the sorted position and
offset map and into the list of distinct line keys. It is built from four
units: the run former (``sge_run_former``), the merger (``sge_merger``)
with its dedup stage (``sge_dedup``) and the run buffers
(``sge_run_ram``). The run former sorts groups of ``RUN_WIDTH`` entries and
writes them to the run buffers as sorted runs. The merger then doubles the
run length in each pass through the run buffers until the block is one run,
and on the final pass the dedup stage writes the map and the line list
instead of a run.

An entry is 46 bits, ``{pad, key[33:0], offset[2:0], position[7:0]}``, and
a run-buffer word holds four entries, entry k in bits 46k+45 to 46k. Every
comparison in the sorter orders ``{pad, key}``, so padding sorts after
every real key. The order of equal keys is free.

Run buffers
-----------

The run buffers are four ``fakeram7_64x256`` macros. A word uses the low 184
data bits, and the other data pins are tied to zero. Every write is a whole
word. The 256 words form four regions of 64 words. Word w of region r is
held in macro ``{r[1], w[0]}`` at address ``{r[0], w[5:1]}``, so the words
of a region alternate between the two macros of one pair. Slot s owns
regions s and 2+s.

Every macro input comes from a register beside the macro, and the read data
is registered there too. A request presented in cycle t is in the input
registers after the edge that ends t, the macro reads at the next edge and
the output register captures the word at the one after, so the data is at
the wrapper outputs in cycle t+3. A tag travels with each read through the
same three registers and steers the word to its client.

Each macro serves one request a cycle, chosen in this order:

#. the merger's write and its two reads, which the merger issues so that they
   never meet on one macro and which are never refused,
#. a run-former write, unless a line-list read was refused in the previous
   cycle,
#. a line-list read.

A refused line-list read also asserts ``merge_hold_valid`` with its macro
for one cycle, and the merger issues no read to that macro in the
following decision. In simulation a line-list read waited at most three
cycles.

Run former
----------

Each accepted beat of four entries passes through an input register and
the three levels of a four-input sorting network, one compare-exchange level
a cycle. With ``RUN_WIDTH`` 8 the even beat of each pair waits in a holding
register, and an odd-even merge of the two sorted fours follows in three
more levels. Its last level writes both words straight into a four-word
write queue. With ``RUN_WIDTH`` 4 the last level of the four-input network
writes one word into the queue. The queue count alone decides whether the
pipeline advances (at most two words held), so ``ent_ready`` never
depends on the run buffers in the same cycle.

The queue presents its head word to the run buffers. After word 63 of a
block has been written, ``formed_valid`` pulses for one cycle with the
slot. The merger must not be started on that slot before this pulse.

Merger
------

Runs and pairs
~~~~~~~~~~~~~~

A pass with runs of L entries merges run 2j with run 2j+1 for every pair j.
The merger reads the even runs of the source region as stream A and the odd
runs as stream B, each 32 words in ascending run order. Word q of a stream
is region word ``{q[4:m], stream, q[m-1:0]}``, where 2\ :sup:`m` is the run
length in words. Every entry carries its pair number q >> m into the
merger, and the merger orders ``{end, pair, pad, key}``. The whole pass is
then one two-way merge of stream A with stream B, and the output comes out
pair after pair with no gap between pairs. With ``RUN_WIDTH`` 8 the pair
number has 4 bits and the comparison 40 bits. With ``RUN_WIDTH`` 4 they are
5 and 41 bits.

.. list-table::
   :header-rows: 1

   * - pass
     - ``RUN_WIDTH`` 8 source, destination
     - ``RUN_WIDTH`` 4 source, destination
   * - 0
     - s, 2+s
     - s, 2+s
   * - 1
     - 2+s, s
     - 2+s, s
   * - 2
     - s, 2+s
     - s, 2+s
   * - 3
     - 2+s, s
     - 2+s, s
   * - 4
     - s, 2+s (final)
     - s, 2+s
   * - 5
     -
     - 2+s, s (final)

The final region, ``sort_done_region``, holds the line list.

Select loop
~~~~~~~~~~~

Each stream is kept in four lanes, and lane a holds the stream entries
whose index is a modulo 4. The eight lane heads are therefore always the
next four entries of A and the next four of B. Head a of A is compared with
head 3-a of B, for the four pairs in parallel. The smaller of each pair is
taken, and the four taken entries are the four smallest of the eight. This
is the first level of a bitonic merge of the two windows, and because the
stream indices of the two windows always add up to a multiple of 4, lane a
of A meets lane 3-a of B whatever the merge has consumed. A lane whose head
is taken loads its next entry from its prefetch queue.

Each pair has a select register that holds the result of comparing its two
heads, and the comparison is made one cycle ahead. Three comparators of the
pair work on the heads that the next edge can leave: the next entry of lane
a of A against the present head of lane 3-a of B, the present head of A
against the next entry of B, and the two next entries. The load enables of
the two lanes choose one result at the edge, and the register keeps its
value when neither lane loads. Every lane loads during reset, so the
register matches its heads from the first reset edge on.

The loop therefore makes one decision a cycle with no comparator in it. It
runs from the select register through the take term to the enable of the
lane's clock gate, and through the choice of the next result back to the
select register. The gate replaces the head multiplexer, so no select signal
fans out to the 51 head bits (52 with ``RUN_WIDTH`` 4). A second copy of the
select register drives the 46 selects of the first output register, which
keeps that load off the loop. The heads hold ``{end, pair, entry}``, and the
select registers run on the unit clock. The comparators sit on feed-forward
paths, the longest of which starts at a lane's read pointer and passes the
queue multiplexer.

The four taken entries form a cyclic rotation of a bitonic sequence. Two
feed-forward levels of compare-exchange (pairs 0-2 and 1-3, then 0-1 and
2-3) sort them into one output word, so the output pipeline is three
registers deep.

After the 32nd word of its stream, a lane presents a sentinel with the end
bit set, so that the other stream drains. The merger counts 64 output
cycles a pass. The cycle after the last one is a pass change, in which every
lane drops its sentinel and loads the first entry of the next pass from its
queue.

Read issue and prefetch queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a prefetch queue of seven words, with one read pointer per
lane. A word is freed when lane 3 loads its entry into the head, because
entry 4w+3 is the last of word w to enter the window. The read issue counts the words in
flight and in the queue, and issues the next word of a stream while that
count is below seven. Reads run ahead into the next pass, so a new pass
starts from full queues.

One word travels round the loop in six cycles: the issue decision, three
cycles of read latency, the queue write, and the lane load that frees it.
A stream that supplies all four entries of every output word consumes a word
a cycle, so six words keep it running. The seventh word covers one read
slot lost to the other stream, to a merge write or to a held macro. In
simulation a block took up to 342 cycles with seven words, up to 349 with
six, and 373 with five on ascending keys.

Two reads in one cycle must go to different macros. The emptier queue
wins a clash. A read is also held back from the macro that the merge write
of the next cycle will use, and from a macro named by ``merge_hold_valid``.
A read of a pass other than the first waits until the previous pass has
written that word. With seven-word queues this rule never binds, because a
stream cannot finish its 32 reads of a pass before the previous pass has
passed the word that the next pass reads first. It is kept so that the
order does not depend on that margin.

Final pass and the map
~~~~~~~~~~~~~~~~~~~~~~

Only the final pass writes the map macro of the slot, and the scatter of the
block two before may still be reading it. The merger therefore runs every
earlier pass as soon as it has accepted ``sort_start_valid``, and holds the
first output cycle of the final pass until ``map_free`` is high for its
slot. The block control drives ``map_free``, one bit a slot, low from the
slot's ``sort_done`` to its ``scat_done``.

While the final pass waits, the lane heads hold its first entries and the
read issue fills both prefetch queues and then stops, so no word is lost and
the pass starts at full rate. The wait is the register ``final_held``, set
when the pass number is the final one and ``map_free`` is low. It adds one
flop input to the term that enables the select loop, and nothing to the
comparison. Because the select loop is idle in the pass-change cycle, the
register costs no cycle on entry. The final pass starts two cycles after the
``scat_done`` that frees the map.

Dedup
-----

On the final pass every output word goes to the dedup stage. A word is held
until the first entry of the next word arrives (word 63 is released
without one). An entry is the last of its line when it is real and the next
entry is a pad or has another key. The marked word is written to the map at
``map_wr_addr`` w as four 16-bit entries ``{4'b0, last_of_line, offset,
position}``. All 64 map words are written, pads included.

The keys of the marked entries are then packed to the left, joined to up to
three keys left over from earlier words, and written four to a word into
the final region at consecutive words from 0. After word 63 the leftover
keys are written as a last word, padded with zero entries.
``sort_done_valid`` pulses in the cycle in which that last word is
presented to the run buffers. ``sort_done_lines`` then gives the number of
distinct real lines. A list word holds ``{1'b0, key, 11'b0}`` in each
entry.

Clock gating and reset
----------------------

All three units run on their unit clocks from the block control. The run
buffers need a clock while any client may present a request or expect a
response. Inside the units, every register bank has its own
``sge_clock_gate``: each pipeline stage, each queue word, each lane of the
merger, and the input and output registers of each macro. Every gate enable
includes ``rst``, so that a synchronous reset reaches every flop. About 99%
of the sorter flops are behind these gates. Only the valid bits, counters,
handshake registers and the eight select registers of the merge loop stay on
the unit clock.

The run former and the merger each have a registered ``busy`` output that
is high from the cycle after a transfer is accepted until the unit is
empty. For the merger, ``busy`` is high from the cycle after
``sort_start_valid`` is accepted through the cycle of ``sort_done_valid``.
The block control must keep a unit's gate open while its ``busy`` or its
input valid is high. The merger accepts ``sort_start_valid`` only while it
has no block (``sort_start_ready`` low otherwise).

Cycle budget
------------

The figures in this section leave out any wait for the map macro before the
final pass. A pass takes 64 output cycles and one pass-change cycle, because
the queues already hold the next pass. A block takes 8 cycles from the
acceptance of ``sort_start_valid`` to the first output. Stream B's first
word meets stream A's on one macro, so it arrives one cycle later. After the
last output it takes 7 cycles to ``sort_done_valid``: three output
registers, the held word, the map write, the packing and the last list
word.

.. list-table::
   :header-rows: 1

   * - figure
     - ``RUN_WIDTH`` 8
     - ``RUN_WIDTH`` 4
   * - passes
     - 5
     - 6
   * - cycles a pass, derived
     - 65
     - 65
   * - start to ``sort_done_valid``, derived
     - 8 + 5 x 65 - 1 + 7 = 339
     - 8 + 6 x 65 - 1 + 7 = 404
   * - start to ``sort_done_valid``, simulated worst
     - 342
     - 408
   * - limit (64 cycles a pass plus 8 of drain)
     - 360
     - 432
   * - first beat to formed, run buffers otherwise idle
     - 72
     - 68
   * - first beat to ``sort_done_valid``, simulated worst
     - 414
     - 474
   * - limit (64 + merge limit)
     - 424
     - 496

The simulated worst cases come from blocks with random, repeated, equal,
ascending, descending and extreme keys, random block lengths, gaps on the
entry stream, line-list reads at every pace, and core resets in mid-block.
When ingest overlaps the merge of the other slot, the run former's writes
wait for free macro cycles, and a block then took up to 114 cycles to form
with the entry stream running without gaps.
