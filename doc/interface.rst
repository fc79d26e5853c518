====================
Esensa-BTS interface
====================

The host sees the block through four valid/ready streams. The command stream carries
configuration packets and step starts in, and the status stream carries one packet back for every
step or refused packet, both on ``fab_clk``. The assembly link on ``core_clk`` carries the step's
records in and the state updates out. This page gives everything a testbench needs to check the
block from its ports. The arithmetic, the order of operations and the issue policy that fix the
values and order of the results are in the `Specification <plan.rst>`_.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1,000 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``fab_rst_n``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously
   * - ``cmd_in_valid``
     - in
     - 1
     - ``fab_clk``
     - command beat valid
   * - ``cmd_in_ready``
     - out
     - 1
     - ``fab_clk``
     - block takes a command beat
   * - ``cmd_in_data``
     - in
     - 64
     - ``fab_clk``
     - command beat
   * - ``sts_out_valid``
     - out
     - 1
     - ``fab_clk``
     - status beat valid
   * - ``sts_out_ready``
     - in
     - 1
     - ``fab_clk``
     - host takes a status beat
   * - ``sts_out_data``
     - out
     - 64
     - ``fab_clk``
     - status beat
   * - ``asm_in_valid``
     - in
     - 1
     - ``core_clk``
     - record beat valid
   * - ``asm_in_ready``
     - out
     - 1
     - ``core_clk``
     - block takes a record beat
   * - ``asm_in_data``
     - in
     - 256
     - ``core_clk``
     - record beat
   * - ``asm_out_valid``
     - out
     - 1
     - ``core_clk``
     - result beat valid
   * - ``asm_out_ready``
     - in
     - 1
     - ``core_clk``
     - host takes a result beat
   * - ``asm_out_data``
     - out
     - 96
     - ``core_clk``
     - result beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional use
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - scan chain outputs (tied low in the RTL, stitched in the layout)

The parameters are ``LANES`` (1, accepted 1 to 3) and ``SCAN_CHAINS`` (20). With ``LANES`` lanes
the block has ``4*LANES`` pipes, so the block as built has pipes 0 to 3 in lane 0.

Either clock may run slower than its rated period (709 ps for ``core_clk``, 1,000 ps for
``fab_clk``), at any ratio, for example on a tester. The cycle figures of the reset tables are
those at the rated periods.

Handshake
=========

A beat transfers on a rising clock edge where valid and ready are both high. A source never drops
valid or changes its data while valid is high and ready is low, and the block keeps this rule on
``sts_out`` and ``asm_out``. The only exception is a reset: the reset of the port's own domain
takes valid low at once (see Resets). Ready may rise and fall in any cycle, and valid may be low
for any number of cycles between beats. Neither gaps nor back-pressure change any result or the
order of the beats.

Command packets
===============

A command beat with bit 63 set is a header, and a beat with bit 63 clear is a payload beat. A
header opens a packet, and the packet's payload beats follow it.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:60]
     - marker, 4'hD
   * - [59:56]
     - opcode
   * - [55:48]
     - number of payload beats
   * - [47:0]
     - opcode fields

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 20 15 55

   * - Opcode
     - Name
     - Payload beats
     - Fields
   * - 1
     - PIPE_TABLE
     - 2
     - cell count of each pipe
   * - 2
     - LANE_MAP
     - 1
     - lane of each pipe
   * - 3
     - JUNCTION_MAP
     - 2
     - inlet and outlet code of each pipe
   * - 4
     - STEP_START
     - 0
     - header [15:0] step tag

.. list-table:: Payload fields
   :header-rows: 1
   :widths: 25 15 60

   * - Packet
     - Beat
     - Bits
   * - PIPE_TABLE
     - 0
     - [8k+7:8k] cell count of pipe k, k = 0 to 6 (0 = unused)
   * - PIPE_TABLE
     - 1
     - [8k+7:8k] cell count of pipe 7+k, k = 0 to 4
   * - LANE_MAP
     - 0
     - [2p+1:2p] lane of pipe p, p = 0 to 11
   * - JUNCTION_MAP
     - 0
     - [6k+2:6k] inlet code, [6k+5:6k+3] outlet code of pipe k, k = 0 to 5
   * - JUNCTION_MAP
     - 1
     - the same for pipe 6+k

Bits not listed are ignored. Of a pipe at or above ``4*LANES`` (pipes 4 to 11 at one lane) only
the cell count is read, and it must be 0 (see Step start). Its lane and end codes are ignored. A
cell count of 0 marks an unused pipe, and any other count marks a used one, so a count above 128
marks a used pipe that fails the check of error bit 1. End codes 0 to 5 name a junction, 7 a
boundary, and 6 is an error.

Example: four pipes of 32 cells in lane 0, pipe k running from junction k to junction k+1, then a
step with tag 1::

    D102000000000000  PIPE_TABLE header, 2 payload beats
    0000000020202020  pipes 0 to 3: 32 cells, pipes 4 to 6 ignored
    0000000000000000  pipes 7 to 11 ignored
    D201000000000000  LANE_MAP header, 1 payload beat
    0000000000000000  pipes 0 to 3 in lane 0
    D302000000000000  JUNCTION_MAP header, 2 payload beats
    00000000008DA448  pipe k from junction k to junction k+1, k = 0 to 3
    0000000000000000  pipes 6 to 11 ignored
    D400000000000001  STEP_START, tag 0x0001

Parser rules
------------

The parser applies these rules in the core domain, in the order the beats arrive:

1. A header is well formed when its marker is 4'hD, its opcode is 1 to 4 and its payload count
   matches the opcode table. A well-formed packet takes effect when its last beat arrives, never
   earlier.
2. PIPE_TABLE, LANE_MAP and JUNCTION_MAP write their fields into the shadow configuration. A
   later packet of the same opcode replaces every field of the earlier one.
3. A header that arrives before the previous packet's last payload beat ends that packet. The
   partial packet is discarded and counted as a dropped partial packet, and the new header is
   taken as usual.
4. A payload beat outside any packet is discarded and counted as a dropped partial packet.
5. A malformed header (any other marker, an unknown opcode, or a wrong payload count) is
   discarded together with every payload beat up to the next header, and a PACKET_ERROR status
   packet is sent. Those payload beats are not counted.

For example, a PIPE_TABLE header, one of its payload beats and then a LANE_MAP header: the
PIPE_TABLE is discarded and counted once, and the LANE_MAP packet is taken as usual.
After a core reset the parser waits for a header, so the rest of a packet that the reset cut short
arrives as payload beats outside a packet, and each of them counts under rule 4.

Step start
----------

A step is running from the STEP_START that started it until its STEP_DONE packet is produced. A
STEP_START that arrives while a step is running is refused with a STEP_REFUSED packet that carries
only the BUSY bit. Otherwise the shadow configuration is checked. If any check fails the step is
refused with every failing bit set, and if none fails the shadow is copied to the active
configuration and the step starts. A used pipe at or above ``4*LANES`` is counted under bit 2
alone, because the block has no lane for it. All other checks look at used pipes below
``4*LANES``.

.. list-table:: Error bits (status beat 0, [45:40])
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Condition
   * - 0
     - a lane below ``LANES`` with more than 4 used pipes
   * - 1
     - a lane number (0 to 3 of LANE_MAP, whether the lane is built or not) whose used pipes
       hold more than 128 cells together, so a pipe of more than 128 cells always sets it
   * - 2
     - a used pipe mapped to a lane at or above ``LANES``, or a used pipe at or above
       ``4*LANES``
   * - 3
     - a used pipe with end code 6
   * - 4
     - no used pipe among pipes 0 to 11
   * - 5
     - BUSY, a step is running

At one lane bit 0 cannot be set, since only pipes 0 to 3 are built. Bit 2 is set by any used
pipe mapped to lane 1, 2 or 3 and by any cell count on pipes 4 to 11. A host that sent records
for such a pipe would otherwise have its cell beats taken as junction records. Two examples at
one lane:

* PIPE_TABLE beat 0 = 0x0000002020202020 (pipes 0 to 4 of 32 cells), all in lane 0, and
  STEP_START with tag 0x0020: the step is refused with beat 0 = 0xD201040000000020. Lane 0
  holds 128 cells, because pipe 4 is not counted there.
* Pipes 0 and 1 of 100 cells, both mapped to lane 1, and tag 2: beat 0 = 0xD201060000000002
  (bit 1, since lane number 1 holds 200 cells, and bit 2).

Status packets
==============

Every status packet has two beats.

.. list-table:: Status beat 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:60]
     - 4'hD
   * - [59:56]
     - kind: 1 STEP_DONE, 2 STEP_REFUSED, 3 PACKET_ERROR
   * - [55:48]
     - 1 (payload beats)
   * - [47]
     - a core reset happened since the previous status packet
   * - [46]
     - a fabric reset happened since the previous status packet
   * - [45:40]
     - error bits (STEP_REFUSED only)
   * - [39]
     - PIVOT (STEP_DONE only)
   * - [38]
     - NONFINITE (STEP_DONE only)
   * - [37]
     - STALLED (STEP_DONE only, from release 1.4): the host held ``asm_out`` back during the step
   * - [15:0]
     - tag of the STEP_START concerned, 0 for PACKET_ERROR

.. list-table:: Status beat 1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63]
     - 0
   * - [62:48]
     - location of the first bad pivot of the step (see below), 0 if PIVOT is clear or if not
       STEP_DONE
   * - [47:32]
     - solve cycles of the step, saturating at 0xFFFF, 0 if not STEP_DONE
   * - [31:16]
     - dropped status packets, saturating
   * - [15:0]
     - dropped partial command packets, saturating

All other bits are zero. The two counters and the two reset flags are reported in the next status
packet of any kind and then cleared. The first status packet after power-up has [47] and [46]
set. The solve cycles are counted from the cycle after the last ``asm_in`` beat to the cycle of
the last ``asm_out`` beat. If those beats transfer on edges t_in and t_out, the field is
t_out - t_in, including any cycles lost to back-pressure.

For example, the first STEP_DONE after power-up for tag 1, without bad pivots or non-finite
values, has beat 0 = 0xD101C00000000001.

Back-pressure flag
------------------

From release 1.4, STALLED (beat 0 [37]) tells a host whether the solve cycles of a STEP_DONE
include cycles that it lost itself. The flag is set when, on at least one core clock edge of the
step, ``asm_out_valid`` was high and ``asm_out_ready`` low. It is 0 in STEP_REFUSED and
PACKET_ERROR packets. The flag is cleared when a step starts and by a core reset, and it is not
carried from one step to the next.

For example, take the first STEP_DONE after power-up for tag 1, with no bad pivot or non-finite
value:

* with ``asm_out_ready`` high whenever ``asm_out_valid`` is high, beat 0 = 0xD101C00000000001.
* with ``asm_out_ready`` low on one edge at which a beat is offered, and high otherwise, beat 0 =
  0xD101C02000000001, and the solve cycles in beat 1 are at most one higher than in the first
  case, and exactly one higher when the held beat is the step's last.

A core reset in mid-step aborts the step without a STEP_DONE, and its flag is lost. The block
clears the flag synchronously, because its register has no reset pin. The core clock keeps
running while ``core_rst_n`` is low, and the synchronized core reset is held for at least two
core edges (`Control <control.rst>`_, Resets), which is enough to clear it. A STEP_START that
is taken in the first cycle after a core reset therefore reports only the back-pressure of its
own step.

First bad pivot
---------------

Beat 1 [62:48] of a STEP_DONE tells where the step met its first bad pivot. A pivot is bad when
it is zero, subnormal, infinite or NaN, exactly as for PIVOT. The pivots are the three of each
cell's block factor (b'\ :sub:`00`, u\ :sub:`11` and u\ :sub:`22` of the forward row, numbered
0, 1 and 2) and the 18 pivots u\ :sub:`kk` of the dense junction solve (k = 0 to 17).

.. list-table:: Location of the first bad pivot (status beat 1)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [62]
     - JUNCTION: 1 if the pivot is one of the dense junction solve
   * - [61:58]
     - pipe number (0 to 11) of the cell, 0 for the junction solve
   * - [57:51]
     - cell index within the pipe (0 to 127), or the pivot index k (0 to 17) of the junction solve
   * - [50:49]
     - pivot of the cell's block factor (0, 1 or 2), 0 for the junction solve
   * - [48]
     - 1 if the field holds a location, which is exactly when PIVOT is set

Among all bad pivots of the step, the field reports the one whose bits [62:49] form the smallest
number. A pivot of a row factor therefore always comes before one of the junction solve, a lower
pipe number before a higher one, and within a pipe the lowest cell and then the lowest pivot of
that cell. Within a pipe this is the elimination order, so the first bad pivot of the lowest pipe
that met one is reported. The order in which a lane issues its rows, or interleaves its pipes,
plays no part, and the reference model gives the field from the step's data and configuration
alone. The junction solve is reported only when no cell met a bad pivot, and then with its lowest
index k.

The location is cleared when a step's forward sweep starts and by a core reset. A core reset in
mid-step aborts the step without a STEP_DONE, and the first step after it reports only its own
pivots. STEP_REFUSED and PACKET_ERROR packets carry 0 in [62:48].

Examples, with the solve cycles and counters left out (they fill [47:0] as in the table above):

* pipe 2, cell 5, u\ :sub:`11` zero, with no bad pivot in pipes 0 and 1 or earlier in pipe 2:
  [62:48] = 0x082B,
  beat 1 = 0x082B000000000000 + [47:0].
* bad pivots at pipe 0 cell 0 pivot 0 and at pipe 3 cell 127 pivot 2: pipe 0 is reported,
  [62:48] = 0x0001. Pipe 3 alone would give 0x0FFD.
* no cell met a bad pivot, and the junction solve met u\ :sub:`17,17` = 0 and then nothing else:
  [62:48] = 0x4089. Had u\ :sub:`00` of the junction solve been bad as well, 0x4001.
* a step without a bad pivot after one with: [62:48] = 0 and PIVOT clear.

Note that a bad pivot can spread through the arithmetic, so that later pivots of the same pipe or
of the junction solve are bad as a result. The rule reports the earliest in the order above, which
is where a host should look first.

Assembly link input
===================

Once a STEP_START is accepted, the block opens its load window and takes exactly the step's
records, in this order:

1. Cell records, for each used pipe in increasing pipe number, cells 0 to n-1, four beats a cell.
   Beat q (0 to 3) carries record values 8q to 8q+7, value v in ``[32v+31:32v]``. Record values
   are A (0 to 8, row-major), B (9 to 17), C (18 to 26) and d (27 to 29). Values 30 and 31 are
   ignored.
2. Junction records, for j = 0 to 5, two beats each. Beat 0 carries K_j values 0 to 7
   (row-major). Beat 1 carries K_j22 in [31:0] and r_j0, r_j1, r_j2 in [63:32], [95:64] and
   [127:96], and bits [255:128] are ignored. Every junction is sent, used or not, and an unused
   one should carry K = I and r = 0.
3. G records, for each used pipe whose outlet is a junction, in increasing pipe number, two beats
   each. Beat 0 carries G values 0 to 7 (row-major), beat 1 carries G22 in [31:0], and bits
   [255:32] are ignored.

A step therefore takes ``4 x (sum of n) + 12 + 2 x (pipes with an outlet junction)`` beats. Cell
beats are taken at up to one a cycle. Junction and G beats are taken at most one in four cycles,
and the first junction beat waits until the junction store has been cleared, so on a small
network ready stays low for a while after the last cell beat. The link's input buffers take up to
four junction or G beats ahead of that pace, so the first four junction beats can follow the last
cell beat at one a cycle. ``asm_in_ready`` is low outside this window, so the host may offer the
next step's beats early and they wait.

Assembly link output
====================

Each back row gives one 96-bit beat with x_0 in [31:0], x_1 in [63:32] and x_2 in [95:64] of the
cell's state update.

The beats follow one total order. Each lane retires its back rows in the issue order of the
`Specification <plan.rst>`_ (Row schedule and issue policy), numbered 0, 1, 2 and so on. The
block sends lane 0 row 0, lane 1 row 0, lane 0 row 1, lane 1 row 1, and so on, and a lane that has
no row of that number is skipped. Back-pressure and gaps never change the order.

At one lane the beats are simply lane 0's rows in retirement order. For example, with pipes 0 to
3 of 32 cells each, all pipes are equal and the lane walks them round-robin from the outlet: pipe
0 cell 31, pipe 1 cell 31, pipe 2 cell 31, pipe 3 cell 31, pipe 0 cell 30, and so on. In a build
with two lanes, 3 rows in lane 0 and 5 in lane 1 leave as L0R0, L1R0, L0R1, L1R1, L0R2, L1R2,
L1R3, L1R4. The reference model prints the order of every case.

Resets
======

Each reset pin asserts its domain reset at once and is released through two flops of its own
domain. Each port's handshake output is gated by the synchronized reset of its own domain, so no
port takes a transfer while its domain is in reset. A core reset also closes ``cmd_in`` at once,
through a copy of the core reset synchronized to ``fab_clk``, so no command beat is taken while
the parser is in reset. A core reset reaches ``sts_out`` through the status FIFO clear, 2 to 3
fabric cycles after the pin. The first table below gives the conditions that decide when each port
takes a transfer again, and the second the measured cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - Core reset alone
     - Fabric reset alone
   * - ``cmd_in``
     - ready falls at once. It rises when the parser is out of reset and the command FIFO clear
       has completed.
     - ready is low while the fabric reset lasts and rises when the command FIFO clear has
       completed.
   * - ``sts_out``
     - for 2 to 3 fabric cycles after the pin, beats are offered as before. Then a beat being
       offered is completed, and valid stays low until the status FIFO clear has completed. A
       packet can be cut after beat 0.
     - valid falls at once and stays low until the status FIFO clear has completed.
   * - ``asm_in``
     - ready falls at once. After the reset it rises only when a new step's load window opens.
     - no effect, a running step keeps loading.
   * - ``asm_out``
     - valid falls at once, and the rest of the aborted step's beats are lost.
     - no effect, a running step finishes.

Edges in the next table are rising edges of the named clock, counted from the rising edge of the
reset pin, whose first following edge is edge 1. "Ready at edge N" means that a beat offered at
edge N is taken there, and valid at edge N means that the beat can be taken at edge N. A figure
that crosses from one domain to the other moves by one edge with the phase of the two clocks, so
it is given as a range. The figures were measured in the control units' testbench with a host
that offers its next beat from the first edge after a release.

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
   * - ``cmd_in_ready`` high again after the pin rises
     - fabric edge 8 to 11
     - fabric edge 4 to 6
     - fabric edge 7 to 8
   * - first ``sts_out_valid``, with a malformed header offered from edge 1
     - fabric edge 15 to 19
     -
     - fabric edge 14 to 16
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

Outside resets, ``sts_out_valid`` rises 7 to 8 fabric edges after the command beat that causes the
status packet is taken. A beat offered on ``asm_in`` is first taken ``4*LANES + 5`` core edges
after the parser's edge that takes STEP_START (the configuration walk, its sum and check stages,
the step start and the ready flop, as ``control.rst`` counts them). Measured from the fabric edge
that takes STEP_START's last beat, with the command FIFO crossing, that is ``4*LANES + 9`` core
edges: 13 at one lane, or 14 when the first synchronizer flop misses the new write pointer.

The parser takes a command beat only while the status FIFO is open, so every command that
``cmd_in`` takes after a reset has ended is answered, for either reset at any time and at any
ratio of the clocks. After a core reset the first command can wait in the command FIFO until the
status FIFO's clear has completed.

A core reset alone aborts the running step (no STEP_DONE is sent for it), clears the shadow and
active configurations (every pipe unused, in lane 0, with boundaries at both ends) and both
counters, and empties both FIFOs. Packets still in the status FIFO when the clear reaches the
fabric side are lost without being counted. The next status packet has [47] set.

The core reset may land in any phase of the step, for example while the lanes' Schur results are
being written back into the junction store. Nothing of the aborted step is kept. A step sent after
the reset, with its configuration packets sent again, gives the same ``asm_out`` beats as on a
block fresh from power-up, and its STEP_DONE differs only in the reset flags and counters.

A fabric reset alone lets a running step finish. Beats waiting in the command FIFO are lost. The
core parser discards a partial packet, counts it, and waits for the next header. A status packet
that the core produces while the status FIFO is closed is dropped and counted in beat 1 [31:16],
and packets already in the FIFO when it clears are lost without being counted. The next status
packet has [46] set. The edges at which the FIFO closes and reopens are given below.

With both resets the block starts as after power-up, and the next status packet has both flags
set. In ``test_mode`` each synchronizer is bypassed and the reset pins act directly.

Status packets across a fabric reset
------------------------------------

After a fabric reset alone, whether a status packet is sent or dropped depends only on the edges
below, even for a reset pulse shorter than one ``fab_clk`` period. Edges are rising edges, counted
as above from the event that names them, and F is the first ``fab_clk`` edge after ``fab_rst_n``
falls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Definition
   * - C
     - The status FIFO closes at the second ``core_clk`` edge after F.
   * - E
     - The later of the third ``fab_clk`` edge after C'+1 and the third ``fab_clk`` edge after
       ``fab_rst_n`` rises. C' is the second ``core_clk`` edge after F', and C'+1 the core edge
       after C'. C'+1 is replaced by C' when the number of status words written since the FIFO
       was last cleared, counting one written at C, is a multiple of 16 (zero included), because
       the write pointer is then already zero. F' is F, or the third ``fab_clk`` edge after the
       status FIFO last reopened (at R of an earlier fabric reset, or at the end of a core reset's
       clear) when that edge comes later.
   * - R
     - The status FIFO reopens at the second ``core_clk`` edge after E.

F' differs from F only for a fabric reset that falls within two or three fabric cycles of the
FIFO reopening. The status reader then waits until it no longer sees the earlier clear's
acknowledge before it starts clearing, so that the clear cannot end on that acknowledge. The
FIFO still closes at C, and E and R come later by the same wait.

The core produces a packet at a core edge P and writes its two beats at P+1 and P+2. When the
parser and the status writer are idle and the status FIFO is open, a PACKET_ERROR or a BUSY
refusal is produced at the fifth core edge after the ``fab_clk`` edge at which ``cmd_in`` takes its
header (the sixth when the first synchronizer flop misses the new write pointer). A STEP_DONE is produced at the second core edge
after the last ``asm_out`` transfer of its step. When the FIFO has room, a packet is sent if P+2 is
at or before C, or if P is at or after R. Any other packet is dropped and counted.

A packet produced at C-1 has its beat 0 written at C and its beat 1 refused, so it is dropped.
Its beat 0 still counts as a written word, so E is taken from C+1 even when that word is the first
since the FIFO was cleared and the write pointer reads 1. For example, a BUSY refusal produced at
C-1 followed by a STEP_DONE produced at R-1 loses both packets, and the next packet carries [46]
and a count of 2 dropped status packets. If the STEP_DONE is produced at R instead, it is sent
with [46] and a count of 1.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - configuration packet during a step
     - only the shadow configuration changes. The running step uses the active copy, and the next
       accepted STEP_START copies the shadow.
   * - STEP_START during a step
     - refused with BUSY and the new tag (see Step start). The running step and the shadow
       configuration are unaffected.
   * - STEP_DONE and a parser packet produced in the same cycle
     - the order of the two packets is free. Each keeps its own fields, and the reset flags and
       counters go with the first.
   * - status FIFO full
     - the core waits, and no packet is dropped for lack of room. This can hold the parser and so
       keep ``cmd_in_ready`` low. Packets are dropped only while the FIFO is closed by a reset.
   * - status FIFO closed by a reset
     - the parser takes no command beat until the FIFO is open again, which can keep
       ``cmd_in_ready`` low once the command FIFO is full. A STEP_DONE produced meanwhile is
       dropped and counted as above.
   * - junction records and the store clear
     - the first junction record is written to the store only after the clear of words 0 to 173
       has finished. G records go to words 184 and above, which the clear never touches.
   * - junction-store updates on one word
     - at most one read-modify-write of an address is in flight. Pipes are accumulated in
       increasing pipe number, so the result is exactly the chains of the specification.
   * - bank conflicts inside a lane
     - resolved by the fixed row schedule and never visible at a port.
   * - ``asm_out`` back-pressure
     - beats wait in order. A lane issues a back row only when its result has room in the lane's
       output buffer, so values and order are unchanged and only the solve cycles grow.
   * - ``asm_in`` gaps
     - only the load takes longer. The solve cycles start after the last input beat.
