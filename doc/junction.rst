=============
Junction unit
=============

``bts_junction`` owns the junction store (one ``bts_sram_256x64``) and runs everything that
touches it. At step start it clears S and s and writes the junction and G records from the
assembly link. After the forward sweep it runs the junction phase: for every pipe that ends in a
junction it streams G, S_jj, S_jk and s_j to the pipe's lane and merges the lane's results back,
then it copies S and s into lane 0's Jacobian banks, starts lane 0's dense solve and collects y.
The unit runs on its own gated clock with the synchronous, active-high reset ``rst``, and every
register of it is reset.

The unit has four modules. ``bts_junction`` holds the store, the phase sequence, the dispatch of
pipes and the store port. ``bts_junction_load`` does the clear and the records,
``bts_junction_exchange`` (one a lane) does the exchange of one pipe at a time with its lane, and
``bts_junction_copy`` does the copy into lane 0.

Ports
=====

``P = 4 x LANES`` is the number of pipes. Per-pipe and per-lane fields are packed with pipe or lane
0 in the lowest bits. The ``cfg_*`` inputs are the active configuration and must be stable from
the end of the clear until ``jn_done``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - gated core clock, synchronous reset (high)
   * - ``test_enable``
     - in
     - 1
     - test enable of the store's clock gate (``scan_en`` or ``test_mode``)
   * - ``cfg_used``
     - in
     - P
     - pipe is used
   * - ``cfg_lane``, ``cfg_local``
     - in
     - 2P
     - lane of the pipe and its local index in that lane
   * - ``cfg_inlet``, ``cfg_outlet``
     - in
     - 3P
     - end codes, 0 to 5 a junction, 7 a boundary
   * - ``clear_start``
     - in
     - 1
     - pulse, starts the clear and a new record sequence
   * - ``clear_done``
     - out
     - 1
     - pulse in the cycle after the last clear write
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 256
     - junction and G beats from ``bts_asm_in``
   * - ``busy``
     - out
     - 1
     - work left outside the junction phase (`Control <control.rst>`_, clock gates)
   * - ``jn_start``
     - in
     - 1
     - pulse after the forward sweep, taken only when the unit is idle
   * - ``jn_done``
     - out
     - 1
     - pulse when y is held on ``y_bus`` and written to the store
   * - ``schur_start``
     - out
     - LANES
     - pulse, one pipe starts on that lane
   * - ``schur_pipe``, ``schur_inlet_kind``
     - out
     - 2 LANES
     - local index of the pipe, and 0 boundary, 1 other junction, 2 loop pipe
   * - ``schur_in_valid``, ``schur_in_ready``, ``schur_in_data``
     - out, in, out
     - LANES, LANES, 64 LANES
     - input stream to each lane
   * - ``schur_out_valid``, ``schur_out_ready``, ``schur_out_data``
     - in, out, in
     - LANES, LANES, 64 LANES
     - result stream from each lane
   * - ``jw_valid``, ``jw_bank``, ``jw_addr``, ``jw_data``
     - out
     - 1, 2, 8, 128
     - writes into lane 0's banks J0 to J3, taken in the cycle they are valid
   * - ``dense_start``
     - out
     - 1
     - pulse to lane 0 once S and s are in its banks
   * - ``dense_done``
     - in
     - 1
     - pulse from lane 0 after its last y value
   * - ``y_out_valid``, ``y_out_index``, ``y_out_data``
     - in
     - 1, 5, 32
     - y values from lane 0, once each, in any order
   * - ``y_bus``
     - out
     - 576
     - y_i in bits [32i+31:32i], straight from registers, held until the next y arrives

Every output except ``schur_in_valid`` comes straight from a register, and ``schur_in_valid`` is
a small AND of registers.

Store map
=========

The store has 256 words of two values, value v of a word in bits [32v+31:32v].

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Contents
     - Words
     - Placement
   * - S
     - 0 to 161
     - S[r][c] in word 9r + floor(c/2), half c mod 2. Row r is words 9r to 9r+8.
   * - s
     - 162 to 173
     - word 162+2j holds s_j0, s_j1, word 163+2j holds s_j2, 0
   * - y
     - 174 to 182
     - word 174+m holds y[2m], y[2m+1]
   * - G of pipe p
     - 184+5p to 188+5p
     - values 0 to 8 row-major, value 9 zero

Because a row of S is exactly nine words, no word holds values of two rows, and a junction's three
rows (words 27j to 27j+26) belong to it alone. Within a row, block k covers columns 3k to 3k+2,
which start at word offset floor(3k/2). An even block takes both halves of its first word and half
0 of its second, and an odd block takes half 1 of its first word and both halves of its second. The
two blocks of a pair {2m, 2m+1} therefore have the middle word of the three words 3m to 3m+2 of
each row in common. For example row 6 (junction 2, row 0) is words 54 to 62, block 2 is word 57 and
half 0 of word 58, and block 3 is half 1 of word 58 and word 59.

Clear and records
=================

On ``clear_start`` the unit writes zero to words 0 to 173, one a cycle, and pulses ``clear_done``.
``rec_ready`` stays low until then. After the clear the unit expects the records described under
Assembly link in `Interface <interface.rst>`_: two beats for each junction 0 to 5, then two beats
for each used pipe that ends in a junction, in increasing pipe number. The pipe of each G record
is found from ``cfg_used`` and ``cfg_outlet`` at the end of the clear.

A beat that is offered is written in four slots, one store write a cycle straight from
``rec_data``, and is taken in the fourth slot, so ``rec_ready`` is high for one cycle in four. This
works because the source holds valid and data until the beat is taken. K rows go in whole words
together with the zero of the neighbouring block, which the clear has just written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Writes in slots 0 to 3
   * - junction j, beat 0
     - K rows 0 and 1, two words each
   * - junction j, beat 1
     - K row 2 (with K_j20 and K_j21 kept from beat 0), then words 162+2j and 163+2j
   * - G of pipe p, beat 0
     - words 184+5p to 187+5p
   * - G of pipe p, beat 1
     - word 188+5p in slot 0, slots 1 to 3 idle

The unit takes no further beat after the last record, and ``rec_ready`` stays low until the next
``clear_start``.

Junction phase
==============

Exchange with a lane
--------------------

For a pipe p with outlet j and inlet k the unit reads, in this order, the five G words, the two
words of each S_jj row, the two words of each S_jk row (inlet kind 1 only) and the two s_j words.
Each word gives one or two values, and the values go to the lane two a beat in the order G (9),
S_jj (9), S_jk (9), s_j (3). Kind 1 makes 30 values in 15 beats. Kinds 0 and 2 make 21 values
in 11 beats, the last padded with zero in bits [63:32].

The lane answers with S_jj' (9), S_jk' (9, kind 1 only) and s_j' (3), two a beat, 11 beats for
kind 1 and 6 for the others. The unit writes them back to the same words. The half of a word
that belongs to the neighbouring block was kept from the read and goes back unchanged, and
word 163+2j gets s_j2' and a zero. A pipe takes 19 reads and 14 writes for kind 1, and 13 reads
and 8 writes otherwise.

Each lane has its own exchange engine with a read side and a lane side. The read side fetches a
pipe into an eight-beat FIFO. The lane side starts the lane on that pipe (``schur_start``), feeds
it the beats and writes the results. The read side may take the next pipe of the same lane while
the lane is still working, but it stops after the G words until the previous pipe's writes are
done, because the kept halves have only one set of registers.

Which pipe runs when
--------------------

A pipe may start only when it is the lowest unfinished pipe into its junction. A pipe is finished
when its last write has gone to the store port. Among the pipes that may start, a lane takes one
that another pipe into the same junction is waiting for, else the lowest. So the store sees, for
every junction, the exchanges of its pipes in increasing pipe number and one at a time. Pipes into
different junctions touch disjoint words and may overlap in any order.

Store port
----------

The store has one port, used one access a cycle. Its address, data and enables come from registers,
and its read data is registered in the cycle after the read, so a read granted in cycle t is used
in cycle t+3. The store's clock passes a gate of its own, beside the macro's clock pin, that opens
with the chip enable register, so the macro sees a clock edge only for an access. In the junction phase the engines take turns on the port. A write, or a read for a
pipe that its lane already works on, goes before a read that fetches ahead. Among equals the lane
with more pipes left goes first, then the lower lane. With equal priority the two lanes would read
and compute in step and leave the port idle while both wait for their lanes.

Copy into lane 0
----------------

For each junction j the copy reads words 162+2j and 163+2j, then the 27 words of rows 3j to 3j+2,
174 reads in all. Store words 9r+2m and 9r+2m+1 become one bank word, and the ninth word of row r
goes out with s[r].

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Slot word
     - Bank
     - Address
     - Data, value 0 in bits [31:0]
   * - 3
     - J3
     - 2r
     - S[r][0..3] (store words 9r, 9r+1)
   * - 4
     - J0
     - 2r+1
     - S[r][4..7] (9r+2, 9r+3)
   * - 5
     - J1
     - 2r+1
     - S[r][8..11] (9r+4, 9r+5)
   * - 6
     - J2
     - 2r+1
     - S[r][12..15] (9r+6, 9r+7)
   * - 7
     - J3
     - 2r+1
     - S[r][16], S[r][17], s[r], 0 (9r+8 and the s word)

That is 90 bank writes, at most one a cycle and with no ready. Words 0 to 2 of each slot (J0 to
J2 at even addresses) are never written.

Dense solve and y
-----------------

After the last bank write the unit pulses ``dense_start``. Each ``y_out_valid`` beat is registered
and lands on ``y_bus`` two cycles after it arrives. Two cycles after ``dense_done`` the unit starts
to write y to words 174 to 182, one word a cycle, and then pulses ``jn_done``. Nothing reads these
words back, and ``y_bus`` is what the lanes use.

Accesses that meet on one address
=================================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two pipes into one junction
     - the higher pipe makes its first read after the lower pipe's last write has gone to the port.
       The result is exactly the chains of the specification, in increasing pipe number.
   * - pipes into different junctions
     - their words are disjoint (rows and s words of their own junctions, G words of their own
       pipes), so the order is free and the result is the same.
   * - S_jj and S_jk in one word (j and k in one pair, such as 0 and 1)
     - all reads of the pipe return before its first write. The common word is written twice,
       first with S_jj' and the old S_jk half, then with S_jk' and the new S_jj' half, so it ends
       with both new values.
   * - loop pipe (inlet equals outlet)
     - S_jj is read and written once, and the lane forms the G C' and G E terms in one chain.
   * - records and the clear
     - no record is taken before the last clear write, and the zero halves next to K are written
       by the records themselves.
   * - accumulation and copy
     - the copy starts after every exchange has made its last write, and the store is read in
       order after its writes.
   * - write and read of one word in consecutive cycles
     - the read returns the new word.

Cycle counts
============

The counts below were measured in the unit testbench under Verilator, with lane stand-ins that
never stall and answer 24 cycles after a pipe's last input beat. The real lane's Schur latency is
not known yet, and the accumulation moves with it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Phase
     - From, to
     - Cycles
   * - clear
     - ``clear_start`` to ``clear_done``
     - 175
   * - records
     - per beat, offered without gaps
     - 4
   * - accumulation, benchmark network (7 exchanges, 6 with S_jk)
     - ``jn_start`` to the copy's start
     - 255
   * - accumulation, 8 exchanges with S_jk, two pairs into one junction
     - ``jn_start`` to the copy's start
     - 304
   * - copy
     - copy start to ``dense_start`` (first bank write after 8 cycles)
     - 179
   * - y
     - ``dense_done`` to ``jn_done``
     - 11

With 12, 18, 36 and 48 cycles of lane latency the benchmark accumulation took 235, 247, 281 and
329 cycles. The store port carries 219 accesses in the benchmark and 264 in the eight-pipe case, so
the accumulation is mostly bound by the port.

What the lane must do
=====================

* Take the whole input stream of a pipe without waiting for its results to be taken. The unit
  accepts results only while it has room for them, and it writes them back after all reads of the
  pipe have returned.
* Return exactly 11 or 6 result beats in the order above. The pad value after s_j2' is ignored.
* Expect the first input beat at least one cycle after ``schur_start``, and the next
  ``schur_start`` only after its last result beat has been taken.

Verification
============

``tests/unit/junction_tb.sv`` drives the unit through twelve steps and one cut short by a reset:
the benchmark network, eight pipes with S_jk, a network with a loop pipe, pipes of both lanes into
one junction and S_jj next to S_jk in both orders, one pipe of one lane, no pipe into a junction, a
full step after a reset in the middle of the exchanges, and six random networks. Its lane
stand-ins check each input stream against the bench's own copy of the store and answer with
rotations and XORs of their inputs with G, so a lost or reordered merge changes later streams and
the final S. The copy is compared with that copy word for word, each bank word must be written
once and nothing else written, and y on ``y_bus`` must match what lane 0 sent. The bench also
checks that no record beat is taken before the clear ends and that beats are at least four cycles
apart. The store's macro may be clocked only with ``ce_in`` high and must see one edge for every
cycle in which it is, and ``busy`` must be high from the clear to the last record taken and low
while the unit is idle, after the records and after ``jn_done``. ``tests/unit/run_junction.sh``
runs it in the four-state simulator and in Verilator (``+seed=N`` draws other data and networks,
``+latency=N`` sets the stand-ins' latency).

Copies of the RTL with one fault each made the bench fail in both simulators: the S_jj' value for
the kept half of an S_jk row left out, the one-pipe-per-junction rule left out, the bank numbers of
the copy shifted by one, the record slots shifted by one, records taken while the clear runs, the
store's gate held open, the store clocked on writes only, ``busy`` stuck high, and ``busy``
without the load unit's term.

The unit alone was synthesized with the project's synthesis settings at the SS corner and 709 ps,
with 200 ps assumed outside each port and 100 ps on ``rst``. It has 14,293 cells, 3,549 of them
registers (2,747 um2, 1.9% SLVT), and the layout estimate met the clock with 2 ps to spare. Static
timing of that netlist with ideal wires leaves at least 17 ps on every path, the tightest being
``schur_in_ready`` into the beat register. The gate netlist was not simulated, and the real lanes
and the ports' timing in the top were not available.
