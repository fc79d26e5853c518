=======
Control
=======

The control units sit between the ports and the arithmetic. ``bts_cmd_port`` carries command
beats from ``fab_clk`` into the core and status packets back. ``bts_config`` parses the command
stream into a shadow configuration, checks it at STEP_START and builds the active tables that the
lanes and the junction unit read. ``bts_step_ctrl`` walks a step through its phases and opens the
clock gates. ``bts_asm_in`` and ``bts_asm_out`` terminate the assembly link. Everything but the
fabric half of ``bts_cmd_port`` runs on ``core_clk``. Port formats and what the host sees are in
`Interface <interface.rst>`_, and this page gives the implementation and its cycle counts.

Command port
============

Each direction is an asynchronous FIFO of eight 64-bit words with a write half in one domain and
a read half in the other (``bts_cmd_fifo_wr``, ``bts_cmd_fifo_rd``). The words are flops of the
write half. The reader picks its word with its own binary pointer, behind the Gray write pointer
that it sees through a two-flop ``bts_sync``, so the data is qualified by the synchronized pointer
and never sampled while it changes. The writer sees the Gray read pointer the same way for its
full test.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - FIFO
     - Writer
     - Reader
     - Reader output
   * - command
     - ``fab_clk``
     - ``core_clk``
     - a register in front of the parser. A word it holds is dropped when a fabric reset is seen.
   * - status
     - ``core_clk``
     - ``fab_clk``
     - ``sts_out_valid`` and ``sts_out_data`` straight from flops. A word it offers is held until
       taken, also across a core reset.

``cmd_in_ready`` is high when the command writer is open and not full. ``sts_out_valid`` is the
status reader's output flop gated by the synchronized fabric reset, which asserts with the pin.
Both are on ``fab_clk``, where the 400 ps port budgets leave room for that gate.

A writer stores a word whenever the word under its write pointer is free, whether or not the
port takes the beat, and only the pointer waits for the handshake. The reader never sees that
word before the pointer moves past it, so the reset and clear terms of the handshake stay off
the 64-bit word enables. A one-hot copy of the write pointer selects the word.

Status packets are written whole. The status writer takes a packet only when two words are free,
then writes beat 0 and beat 1 on consecutive core cycles. The room for two words is a flop, and
it counts a word written in the previous cycle as taken, which costs nothing because a packet is
never offered in the cycle after a write. If the writer is closed by a reset when a packet is
offered, or between its two beats, the packet is reported as dropped and counted.

Clearing after a reset
----------------------

A reset of one domain must empty both FIFOs without any reset wire crossing to the other domain.
Each half keeps its own pointer, and the two halves agree on zero through a four-phase handshake
whose signals all pass through two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - Half
     - Meaning
   * - ``clear_request``
     - writer
     - raised by the writer's own reset once ``clearing_ready`` is seen low, cleared once
       ``clearing_ready`` and ``clearing`` are both seen
   * - ``clearing``
     - reader
     - set by the reader's own reset or by a seen ``clear_request``. While it is high the read
       pointer is zero and nothing is offered.
   * - ``clearing_ready``
     - reader
     - ``clearing`` while the reader is out of its own reset and sees ``clear_request``
   * - ``clear_hold``
     - reader
     - ``clearing``, or a reset of the reader whose clear has not started yet
   * - ``clear_ack``
     - writer
     - the writer's synchronized view of ``clearing``. While it is high the writer holds its write
       pointer at zero.

The writer is closed while its own reset, ``clear_request``, ``clear_ack`` or its view of
``clear_hold`` is high, and while a reset of its own waits to raise ``clear_request``. The command
writer is also closed while ``u_cmd_reset_sync``, which brings the core's synchronized reset to
``fab_clk``, holds it. The reader ends ``clearing`` only when its own reset is off,
``clear_request`` is seen low, ``clear_ack`` is seen high and the synchronized write pointer reads
zero. The writer reopens when it sees ``clearing`` and ``clear_hold`` fall.

Three points go beyond a plain request and acknowledge. The writer never zeroes its pointer at its
own reset, only while it sees the reader clearing, because a reader that is not in reset would
otherwise compare its pointer with a write pointer that jumped back and take stale words. The
reader also waits for ``clear_ack`` as well as a zero pointer, because a write pointer that was
already zero (or had wrapped to zero) would let it end early while the writer still had to clear.

Last, every acknowledge that ends a step of the handshake must belong to the clear under way, not
to the one before it, which is still seen for two edges of each clock after that clear ends. The
writer raises ``clear_request`` only once it sees ``clearing_ready`` low, and ``clearing_ready``
answers a request alone. A reset of the reader that comes while ``clear_ack`` of the previous
clear is still seen waits for it to go, and only then raises ``clearing``. ``clear_hold`` closes
the writer from the reset on, so the wait costs no words. A reader clear that the writer requests
needs no wait, because the writer holds the request until it sees this clear answered. Without
these rules two resets a few nanoseconds apart could end a clear on the other reset's acknowledge,
so that the two FIFOs reopened at different times, or a late request closed the status writer
again just after it had reopened.

The status writer can also close between the two beats of the first packet after a clear. Its
pointer then reads 1 for one core cycle before it is zeroed, and a reader that samples the 1
together with ``clear_ack`` waits one more fabric edge for the zero. The FIFO therefore reopens at
the same edge as after any other write (see Status packets across a fabric reset in `Interface
<interface.rst>`_).
``clear_request`` is held until the reader is out of its own reset, so a fabric reset that falls
inside a longer core reset is still seen by the core after its reset ends, and the status flag
[46] is not lost. The core uses the command reader's synchronized ``clear_request`` as its
"fabric reset seen" signal.

The parser takes no command beat while the status writer is closed. A command taken after a
reset is therefore answered, whichever FIFO finishes its clear first. Without this rule a core
reset soon after a fabric reset could end the command FIFO's clear at once, and the answer to the
first command would be dropped while the status FIFO was still clearing.

Configuration
=============

Parser
------

``bts_config`` takes one command beat a cycle when it is in one of its receiving states. The
rules of the interface are applied in this order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Beats
   * - IDLE
     - a header starts a packet. A payload beat is dropped and counted as a partial packet.
   * - PAYLOAD
     - payload beats are collected in two holding registers, which follow ``cmd_data`` until
       their beat is taken. In the cycle after the last beat the whole packet is written into
       the shadow copy. A header counts the packet as partial and is taken as a new header in
       the same cycle.
   * - SKIP
     - after a malformed header, payload beats are dropped without counting until the next
       header, which is taken as usual.
   * - WALK, SUM, CHECK
     - STEP_START checks the shadow copy (see below). No beats are taken.
   * - STATUS
     - a refusal or packet error waits for the status sender. No beats are taken.

A malformed header is any beat with bit 63 set that does not have the marker 4'hD, a known opcode
and the payload count of the opcode table. When the fabric reset is seen, a packet in PAYLOAD is
counted as partial and the parser returns to IDLE, and SKIP also returns to IDLE. After a core
reset the parser starts in IDLE, so the tail of a packet cut by that reset arrives as stray
payload beats and each one counts as a dropped partial packet.

Note that a cell count above 128 marks a used pipe, and that pipe makes the step fail with error
bit 1. Fields of pipes at or above ``4*LANES`` are not stored. A PIPE_TABLE keeps one flag
(``shadow_unbuilt``) that is set when any of their cell counts is not 0.

The shadow write one cycle after the last beat is still ahead of any STEP_START behind the packet.
That header is taken in the same cycle as the write at the earliest, and the walk reads the shadow
from the next cycle on.

Step start and the active tables
--------------------------------

A STEP_START while a step runs gives STEP_REFUSED with the BUSY bit only. Otherwise the parser
walks pipes 0 to ``4*LANES-1``, one a cycle, through a fetch register. In the cycle after its
fetch a pipe is checked and, if it is used and fits, written into the active tables, so no
separate copy stage is needed. The local index of a pipe is the count of used pipes already placed
in its lane, and its base slot is the count of cells already placed there. For example, at two
lanes, with pipes 0 (3 cells), 1 (2 cells) and 4 (4 cells) in lane 0, pipe 4 gets local index 2
and base slot 5.

The cells of every used pipe are summed by its lane number, 0 to 3, built or not, in four 12-bit
sums. Each fetch decodes the lane into four addends, so the sums are plain adders. After the last
pipe a CHECK cycle sets error bit 1 for any sum over 128, bit 2 for ``shadow_unbuilt`` and bit 4
when no pipe at all is used, and joins them to the bits found in the walk (0, 2 and 3).

.. list-table:: Walk of a STEP_START taken at core edge 0
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - 1 to ``4*LANES``
     - pipe k is fetched at edge k+1 and placed at edge k+2
   * - ``4*LANES+1``
     - the last pipe is placed (SUM)
   * - ``4*LANES+2``
     - CHECK, ``step_start`` or the refusal
   * - ``4*LANES+3``
     - the LOAD phase begins
   * - ``4*LANES+4``
     - the ``asm_in_ready`` flop is set, so a beat offered at edge ``4*LANES+5`` is taken

At one lane a beat is first taken at core edge 9 after the parser's edge. Seen from the host, a
beat is first taken at core edge 13, counting from the fabric edge that takes the STEP_START beat,
whose first following core edge is edge 1, or at edge 14 when the first synchronizer flop misses
the new write pointer. The 4 edges between are the command FIFO crossing: the two synchronizer
flops of the write pointer, the reader's output register and the parser's edge.
In general the figure is ``4*LANES+9`` (17 at two lanes).

If any error bit is set at the check, the step is refused with every failing bit. The active
tables have then been partly rewritten, which is harmless because no step reads them until the
next successful walk has rewritten them again.

.. list-table:: Active configuration outputs
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Bits
     - Content
   * - ``lane_pipes``
     - 3 a lane
     - used pipes of the lane, 0 to 4
   * - ``lane_cells``, ``lane_base``
     - 8, 7 a local pipe
     - cell count and first slot, local pipes 0 to 3
   * - ``lane_inlet``, ``lane_outlet``
     - 3 a local pipe
     - end codes
   * - ``lane_rows``
     - 8 a lane
     - cells of the lane, which is also its number of back rows
   * - ``pipe_used``, ``pipe_lane``, ``pipe_local``
     - 1, 2, 2 a pipe
     - for the junction unit and ``bts_asm_in``
   * - ``pipe_inlet``, ``pipe_outlet``, ``pipe_cells``
     - 3, 3, 8 a pipe
     - the same, 0 cells for an unused pipe
   * - ``in_beats``
     - 11
     - input beats of the step, 4 a cell, 12 junction beats and 2 a pipe with an outlet junction
   * - ``out_beats``
     - 10
     - output beats of the step, the cells of the placed pipes

Status sender
-------------

One status packet is in flight at a time. When the sender is free it loads a snapshot of the
packet's kind, error bits, tag, flags, solve cycles and first-bad-pivot location, with STEP_DONE
ahead of a waiting parser packet. The STEP_DONE load ends the step (``done_ack``), so a STEP_START
that arrives after it is accepted. Beat 1 carries the two counters as they are in the cycle it is
written.

Each lane gives its first bad pivot on ``lane_pivot_first`` (13 bits: junction, local pipe, cell,
pivot and a valid bit). At the STEP_DONE load the sender turns each lane's local pipe into the
pipe number from the active tables, as the pipe whose ``pipe_used``, ``pipe_lane`` and
``pipe_local`` match, takes the smallest location over the valid ones, and snaps it into beat 1
[62:49]. A location with the junction bit set is not translated and keeps pipe 0. The tables are
still the step's own at that load, since no walk runs while a step is busy (a STEP_START then is
refused with BUSY). Bit 48 is PIVOT, and a refusal or packet error snaps 0 into [62:48].

A drop is counted one cycle after it happens, from a flop, to keep the parser's decode off the
counters, and each counter adds in two bytes, the upper one on the carry of the lower. A drop in
the cycle before beat 1 is written therefore goes into the next packet.

.. list-table:: Flags and counters
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Behaviour
   * - ``flag_core``
     - set by the core reset, cleared when a packet that carried it is sent
   * - ``flag_fab``
     - set once for each fabric reset seen, cleared when a packet that carried it is sent
   * - ``dropped_partial``
     - 16 bits, saturating, counts partial packets and stray payload beats. Cleared when a packet
       is sent (a drop counted in the same cycle is kept).
   * - ``dropped_status``
     - 16 bits, saturating, counts packets dropped while the status FIFO was closed. Cleared when
       a packet is sent (a drop counted in the same cycle is kept).

A dropped packet clears nothing, so the next packet that gets through reports the flags and
counters.

Step phases
===========

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Phase
     - Entered
     - Pulse on entry
   * - IDLE
     - after reset, and when the STEP_DONE packet is loaded
     -
   * - LOAD
     - ``step_start``
     - ``clear_start`` to the junction unit
   * - FORWARD
     - the junction unit has taken the last input beat (``in_done``)
     - ``fwd_start`` to every lane that holds a pipe, ``flags_clear`` to every lane
   * - JUNCTION
     - ``fwd_done`` has come from every lane that holds a pipe
     - ``jn_start``
   * - BACK
     - ``jn_done``
     - ``back_start`` to every lane
   * - DONE
     - the last ``asm_out`` beat has transferred
     - STEP_DONE request to ``bts_config``

The load window (``asm_in_ready`` may rise) is the LOAD phase. A lane without pipes is not waited
for in FORWARD. A core reset returns every unit to IDLE and aborts the step without a STEP_DONE.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Gate
     - Enable
   * - lane 0
     - core reset, or any phase but IDLE. Lane 0 also solves the junction system, so it runs in
       every step.
   * - lane 1, 2
     - core reset, the cycle of ``fwd_start``, or any phase but IDLE when the lane holds a pipe.
       The ``fwd_start`` cycle lets a lane without pipes take ``flags_clear``, so that it reports
       nothing of an earlier step.
   * - junction unit
     - core reset, LOAD, JUNCTION, or FORWARD while the unit is busy. It rests in BACK, where
       ``y_bus`` must stay still, and for most of FORWARD.

The enables are decoded from the phase register and the synchronized reset, which asserts with
the pin, so the gates are open throughout a reset and the gated registers see their synchronous
reset. The test enable of every gate is ``scan_en`` or ``test_mode``.

The junction unit reports ``busy`` while its load unit clears or takes records, while a record
write is on its way to the store, while a handshake pulse (``rec_ready``, ``clear_done``) is out,
while the store port holds an access and while its own phase is not IDLE. After the last record
of a step this drops within a few cycles of the start of FORWARD, and the unit then holds every
register until ``jn_start``, which arrives in the JUNCTION phase with the gate open.

Below these gates each SRAM has a gate of its own, open only in the cycles in which the bank is
accessed (`Sweep lane <lane.rst>`_ and `Junction unit <junction.rst>`_), and synthesis puts a
gate in front of every group of at least eight registers that share a load enable. Those gates
take the same test enable when scan is inserted.

Solve cycles
------------

The counter starts when the last input beat reaches the pin register and stops when the last
output beat has left. Both events reach ``bts_step_ctrl`` one cycle after the pin transfer, so
the counter starts at 1 and ends at t_out - t_in, where t_in and t_out are the edges of the last
input and output transfers. It saturates at 0xFFFF, and like the drop counters it adds in two
bytes.

Assembly link
=============

Input
-----

``asm_in_valid`` and ``asm_in_data`` go straight into flops without reset or enable, so only a
buffer can stand in front of them. ``asm_in_ready`` comes straight from a flop (see Link flops
and resets below). Because the block learns of a transfer one cycle after it, a three-word skid
buffer behind the pin flops absorbs the beats that may still arrive. Ready for the next cycle is
set when

* the skid, after this cycle's write and read, plus a beat that may transfer at this edge leaves
  at least one word free, and
* the beats still to come, a down-count loaded with ``in_beats`` at ``step_start``, exceed the
  one in the pin register plus the one that may transfer at this edge.

So the block never takes a beat beyond the step's count, and with a steady source and no
back-pressure it takes one beat a cycle. After the last beat ready may stay low for one cycle that
a slower source did not need, which is harmless.

Beats leave the skid in the step's order. A cell beat q of cell i of pipe p goes to lane
``pipe_lane[p]`` with ``ld_addr = 2s + q/2`` and ``ld_upper = q % 2``, where s counts the cells
already sent to that lane. Junction and G beats go to the junction unit's record port, whose
ready sets the pace (one in four cycles, after the store clear). The next pipe in each order and
the last cell of the current pipe are looked up a cycle ahead into flops, which is early enough
because the pipe changes at most once in four beats. The routing state restarts from a flop one
cycle after ``step_start``, still well ahead of the first beat. A cell beat that transfers at
edge t is on the lane's ``ld_*`` port in the cycle after edge t+3: one cycle in the pin register,
one in the skid, one in the common routing register and one in the register of its lane, which is
placed near that lane's banks.

Output
------

``bts_asm_out`` takes rows from the lanes in the interface's order. It keeps the lane in turn and
the row number k. After each row it moves to the next lane above with more than k rows, or else
to the first lane with more than k+1 rows. A merge register takes the chosen lane's row, and the
pins are driven by an output register with a skid register behind it. The lanes' ready and the
merge register's enable come from the merge and skid valid flops alone, so ``asm_out_ready``
never reaches a lane.

``asm_out_ready`` only selects between two next states of each flop it reaches, both prepared
from flops, because the next beat must be loaded at the same edge that takes the current one.

.. list-table:: Flops behind ``asm_out_ready``
   :header-rows: 1
   :widths: 22 39 39

   * - Flop
     - ``asm_out_ready`` high
     - ``asm_out_ready`` low
   * - ``main_valid``
     - skid or merge valid
     - as before, or skid or merge valid
   * - ``main_data``
     - skid data if the skid is valid, else merge data
     - held while ``main_valid``, else as if ready
   * - ``skid_valid``, ``skid_open``
     - empty
     - filled when ``main_valid`` and the skid or the merge register is valid
   * - ``beat_sent``
     - ``main_valid``
     - 0

``skid_open`` is the inverse of ``skid_valid`` in a flop of its own, which enables the skid data, so
that each of the two flops drives one 96-bit select. The skid data follows the merge register while
the skid is empty. The beats sent are counted from ``beat_sent``, one cycle after the pins, and
``out_last`` is ``beat_sent`` of the last one, so ``bts_step_ctrl`` sees it one cycle after the
transfer, as the solve-cycle count assumes. The number of rows still to merge and to send are
down-counts loaded with ``out_beats`` one cycle after ``step_start``.

Link flops and resets
---------------------

``asm_in_ready`` and ``asm_out_valid`` come straight from flops, with nothing between the flop and
the pin but the output buffer. Each flop is cleared asynchronously by the output of a core reset
synchronizer of its own (``u_link_reset_sync``), which asserts with the ``core_rst_n`` pin and is
placed beside the south pins. So both go low as the pin asserts, and no beat is taken at an edge
inside a core reset. The synchronized core reset is also folded into their next state, so that
they stay low while the main synchronizer holds the units in reset. The two synchronizers release
within one cycle of each other, and the registers behind both ports are held in reset by the main
one, so either order is safe.

These two flops have an asynchronous clear, and the kit has no scan flop with one. Like the
synchronizers, they stay out of the scan chains. In ``test_mode`` their clear is the raw pin,
which the tester holds inactive.

Resets
======

Both reset synchronizers assert at once with their pin and release at the second edge of their
own clock after the pin rises. A unit stays in reset for at least those two edges. In
``test_mode`` the raw pin replaces the synchronizer output.

The figures below were measured at one lane in the unit testbench with both clocks at their
rated periods, a host that offers its next beat from the first edge after a release, and releases
at several phases of the two clocks. Edges are rising edges of the named clock, counted from the
pin's rising edge (the first edge after it is edge 1). "Ready at edge N" means that a beat offered
at edge N is taken there, and valid at edge N means that the beat can be taken at edge N. Figures
that cross from one domain to the other move by one edge with the phase of the clocks, so they are
given as ranges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port, event
     - Both resets
     - Core reset alone
     - Fabric reset alone
   * - ``cmd_in_ready`` after the pin falls
     - low at once
     - low at once
     - low at once
   * - ``cmd_in_ready`` rises after the pin rises
     - fabric edge 8 to 11
     - fabric edge 4 to 6 (after ``core_rst_n``)
     - fabric edge 7 to 8
   * - ``sts_out_valid`` after a command that makes a status packet
     - 7 to 8 fabric edges after the beat is taken
     - the same
     - the same
   * - first ``sts_out_valid``, with a malformed header offered from edge 1
     - fabric edge 15 to 19
     -
     - fabric edge 14 to 16
   * - ``asm_in_ready`` after STEP_START
     - ready at core edge 13 after the fabric edge that takes STEP_START, or 14 when the first
       synchronizer flop misses the new write pointer
     - the same
     - no effect
   * - ``asm_in_ready`` and ``asm_out_valid`` after the pin falls
     - low at once
     - low at once
     - no effect

The both-resets column holds for pins that rise together. When they rise apart, edges count from
the later pin, with ``cmd_in_ready`` high again at fabric edge 7 to 11 and the first
``sts_out_valid`` at fabric edge 14 to 19 (measured for either pin first, up to six edges apart).
A core reset alone of under 4 core cycles ends before the command FIFO clear has gone round, and
``cmd_in_ready`` is then high again at fabric edge 4 to 9, edge 9 only after a pulse that falls and
rises between two fabric edges.

The fabric reset alone shows where the time goes. The fabric synchronizer releases at edge 2.
At edge 3 the command writer drops ``clear_request``, because the core reader, not in reset, has
been showing ``clearing_ready`` all along. The core sees the request fall two core edges later
and ends ``clearing`` one edge after that. The writer sees ``clearing`` fall two fabric edges
later and opens, at edge 7 or 8.

A core reset alone is shorter. The core synchronizer releases at the second core edge after the
pin rises, and the reader, which has seen ``clear_ack`` and a zero write pointer since early in the
reset, ends ``clearing`` one core edge later. The writer sees that two fabric edges later and opens
at edge 4 to 6. ``u_cmd_reset_sync`` follows the core synchronizer's output, so it asserts as the
pin falls and releases two fabric edges after the core does. The reader raises ``clear_hold`` at
its first edge in reset and keeps it until its clear has ended, at least one edge after its
release, so the writer sees ``clear_hold`` no later than the edge at which ``u_cmd_reset_sync``
releases. The two keep ``cmd_in`` closed without a gap at any ratio of the clocks, and the
synchronizer never sets the figure.

The parser takes the first command only once the status writer is open. After a core reset alone
the status FIFO's clear is a full round trip, request to the fabric side and back and the end of
``clearing`` back again, so a command taken at edge 4 to 6 can wait a few core cycles in the
command FIFO before the parser takes it.

``asm_in_ready`` only rises in a step's load window, so after a reset it needs a STEP_START and,
after a core reset, the configuration packets that the reset cleared. The 13 core edges split
into 4 for the command FIFO crossing (5 when the first synchronizer flop misses the write pointer)
and 9 (``4*LANES+5``) from the parser's edge, as Step start and the active tables shows.

A core reset during a step loses the step, in whichever phase it lands. The status reader goes on
offering beats until the clear reaches the fabric side, 2 to 3 fabric cycles after the pin. It
then finishes the beat it offers, so a status packet can end after beat 0, and the status words
still in the FIFO are lost. A fabric reset during a step lets the step finish. Its STEP_DONE is
dropped and counted if it is produced while the status FIFO is closed, which
`Interface <interface.rst>`_ defines to the edge.

Verification
============

``tests/unit/ctrl_tb.sv`` wires the control units as ``bts`` does and plays the lanes and the
junction unit itself. It checks every routed input beat (lane, address, half and data), the order
and data of every output beat, every status packet bit for bit including the solve cycles, and
the port rules around each reset. It follows the step phases on the start pulses and checks
``junction_clock_enable`` against them: high throughout reset, in LOAD and in JUNCTION, equal to
``junction_busy`` in FORWARD, and low from BACK to the next LOAD. The junction stand-in reports
busy from the clear until 2 to 4 cycles after its last record, and while it runs its own phase,
so the gate is seen both open and closed in FORWARD. Its parameter ``LANES`` is 1, as built, and
the networks and expected error bits follow it. Its scenarios are:

* the first steps after power-up, with gaps and back-pressure on all four streams, and a single
  pipe in the last lane (lane 0 empty at two lanes)
* a partial packet cut by a header, a stray payload beat, and malformed headers (wrong marker with
  payload, unknown opcode, wrong count)
* every configuration error alone and several together, STEP_START while busy, and configuration
  sent during a step that takes effect at the next start. At one lane these include pipes 0 to 4
  of 32 cells (0xD201040000000020), pipes 0 and 1 of 100 cells in lane 1 (0xD201060000000002), a
  pipe of 129 cells in lane 1 (bits 1 and 2), pipe 11 used alone, and pipe 11 of 200 cells with
  end code 6 next to a good pipe (bit 2 alone in both)
* a fabric reset alone in mid-packet with a command word in flight and non-zero FIFO pointers,
  held over the end of a running step, then a malformed header offered from the first edge after
  the release
* a core reset alone in mid-load with command beats streaming and a status beat held by the host,
  then ``asm_in`` beats offered from the first cycle after the release, which must wait for a new
  step
* both resets together, three times at different clock phases
* a second STEP_START 1 to 12 fabric edges behind a running one, with the host offering exactly
  the step's 132 records or 8 beats more. The second must be refused with BUSY and its own tag,
  and the running step must take exactly its beats and end with its own STEP_DONE.
* a fabric reset of 3 to 12 cycles that has ended, then a core reset before any status packet.
  The next PACKET_ERROR must carry [46] and [47].
* 300 resets of each kind at random clock phases for the reset figures (core reset alone, with a
  streaming host, held for 16 to 28 core cycles or under 4; fabric reset alone; both resets with
  the pins rising together or up to six fabric edges apart). At every fabric edge of the run,
  ``cmd_in`` must take no beat from the fall of ``core_rst_n`` until the parser is out of reset.

``tools/unit/run_ctrl.sh`` runs the bench in the four-state simulator and in Verilator, at
``LANES`` 1 and 2 (``CTRL_LANES``) for the given seeds, and prints the measured latencies. It
passes at both sizes with seeds 1 and 2 in both simulators (CI runs it), and passed at ``LANES`` 3
with seed 1 before the last three scenarios were added. Every
STEP_DONE is checked for the first bad pivot in beat 1 [62:48], against the smallest translated
location over the lanes and against values worked by hand (among them 0x082B, 0x4089, 0x4001,
0x0FFD, 0x0001 and the E-5 case 0x041D at two lanes). With ``CTRL_RTL`` it takes the units from
another folder, and it failed on each of these broken copies at one lane:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken copy
     - Failure
   * - the check ignores cell counts of pipes 4 to 11
     - pipes 0 to 4 of 32 cells: no status packet, the step started
   * - the lane sums cover built lanes only
     - bit 1 missing for the pipe of 129 cells in lane 1 and for pipes 0 and 1 of 100 cells in
       lane 1 (0xD201040000000002 for 0xD201060000000002)
   * - the ``asm_in_ready`` flop cleared synchronously only
     - ready high with ``core_rst_n`` low, and a beat taken in reset
   * - the junction gate open for all of FORWARD
     - ``junction_clock_enable`` 1 in FORWARD with ``junction_busy`` low
   * - the junction gate closed for all of FORWARD
     - ``junction_clock_enable`` 0 in FORWARD with ``junction_busy`` high
   * - the junction gate closed in JUNCTION
     - ``junction_clock_enable`` 0 in JUNCTION
   * - the junction gate not opened by the reset
     - ``junction_clock_enable`` 0 in reset
   * - BUSY on ``step_busy`` alone, not in the ``step_start`` cycle
     - a second STEP_START 1 to 5 fabric edges behind (1 to 8 at two lanes) is walked as a step:
       137 beats taken for 132, or no status packet
   * - ``flag_fab`` cleared by the core reset
     - PACKET_ERROR 0xD301800000000000 for 0xD301C00000000000 after a fabric reset that had ended
   * - the command writer closed by the FIFO clear alone
     - ``cmd_in`` takes beats at the 2 to 3 fabric edges after ``core_rst_n`` falls

Earlier broken copies, run on the units before the change to one lane, covered a parser that keeps
its partial packet across a fabric reset, and a status reader that loads a new word while a clear
is requested.

A copy that orders the lanes by local pipe failed every two-lane run, as did copies that translate
junction entries, ignore the valid bit, or snap a location into a refusal.

Not covered here: the lanes and the junction unit themselves, ``test_mode``, scan, the lanes' clock enables, and the gated clocks themselves (the bench checks the junction unit's enable, but
its stand-ins run on the core clock). The top-level testbench covers the whole block.

Timing and size
===============

The control paths are kept short enough that the synthesis estimate of the layout meets 709 ps at
SS, counting the buffers that layout adds on wide nets. The main measures:

* ``asm_in_ready`` and ``asm_out_valid`` come straight from flops, with the reset folded into the
  flops as described under Link flops and resets.
* ``asm_out_ready`` reaches one gate before each flop it feeds (see Output).
* Wide enables come from flops or from one gate of flops: the payload registers, the merge and
  skid data, and the FIFO words.
* Compares against a step's counts are replaced by down-counts loaded at the step start, the walk
  has a fetch register, the lane sums have decoded addends, and the 16-bit counters add in bytes.

To see the control paths apart from the lanes, the block was also synthesized with the lane and
the junction unit as black boxes, using the project's synthesis script, its SS settings and 2
threads. While any path of the block misses 709 ps by far, synthesis relaxes the whole clock, so
the whole-block run shows little about the control paths. Figures are the estimate of the layout,
before placement.

.. list-table:: Synthesis estimate at SS, 709 ps
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Earlier RTL
     - Present RTL
   * - control units, lane and junction unit as black boxes
     - missed by 34 ps, latest path ``asm_out_ready`` to ``u_asm_out.last_ahead``, then the link
       reset synchronizer through the reset gate to ``asm_out_valid`` (-4 ps)
     - met with 1 ps to spare. Worst paths: ``asm_out_data`` pins (4 ps), ``u_config.out_beats``
       (9 ps), ``asm_out_ready`` to ``u_asm_out.skid_open`` (9 ps)
   * - whole block, other units as committed
     - missed by 317 ps, latest path the link reset synchronizer to ``asm_out_valid``
     - missed by 190 ps, latest path ``u_asm_out.main_valid`` to ``asm_out_valid``
   * - cells and registers of the control units
     - 11,107 and 3,498
     - 11,990 and 3,859

In the whole block the latest path is now a flop, an inverter and the pin. The estimate places
that flop behind a clock tree of about 160 ps, which the 461 ps output budget, set against the
clock at the pin, cannot absorb. That is a matter of the link budgets and the clock tree, not of
this logic.

.. list-table:: Registers by unit, one lane
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Registers
     - Mostly
   * - ``bts_cmd_port``
     - 1,259
     - FIFO words and output registers
   * - ``bts_config``
     - 642
     - shadow and active tables, payload and fetch registers, lane sums
   * - ``bts_step_ctrl``
     - 26
     -
   * - ``bts_asm_in``
     - 1,643
     - pin register, skid, routing and lane registers (256 bits each)
   * - ``bts_asm_out``
     - 325
     - merge, output and skid registers
