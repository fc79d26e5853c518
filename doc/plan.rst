=========================
Esensa-BTS specification
=========================

Esensa-BTS solves the linear system of one backward-Euler step of a one-dimensional
gas-dynamics network. The network is a set of pipes, each a chain of cells, joined at up to
six junctions. Every cell has a 3-element state, so a pipe is a block-tridiagonal system with
3x3 blocks, and the junctions add a small dense system that couples the pipes. The
linearization engine next to the block writes the blocks of every cell on the assembly link,
and the block returns each cell's state update on the same link.

The block is one flat ASAP7 hard macro, top module ``bts``, timed at 709 ps at the slow corner.
Its size is set by the parameter ``LANES`` (planned 2, accepted 1 to 3). A lane holds up to four
pipes and 128 cells, and sweeps them with three FP32 fused multiply-add (FMA) units, one
reciprocal unit and six single-port SRAMs. We hide the long recurrence of a pipe by interleaving
rows of different pipes on a fixed 48-cycle row schedule. After the forward sweeps, the junction
unit gathers the pipe-end terms of the junction system in its own SRAM, lane 0 solves that
18x18 system densely, and the lanes run the back sweep at one row per 8 cycles.

The second parameter, ``SCAN_CHAINS`` (20), sets the number of scan chains. At 2 lanes the
block holds 13 SRAM macros and about 80,000 placed cells (estimate).

Related documents:

* `Interface <interface.rst>`_: ports, packets, beat formats and reset behaviour as seen from
  outside, written to be verified from.
* `Lane <lane.rst>`_: the row schedule table, register file and FP32 units.
* `Junction unit <junction.rst>`_: store sequencing, Schur exchange, copy and y broadcast.
* `Control <control.rst>`_: command port, configuration, step phases and reset cycle counts.
* `Integration notes <integration.rst>`_ and `Design review <design_review.rst>`_.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``bts``
     - top, wiring and clock gates
   * - ``bts_cmd_port``
     - command and status streams on ``fab_clk``, two asynchronous FIFOs (depth 8, Gray pointers)
   * - ``bts_config``
     - packet parser, shadow and active configuration, checks, status packets
   * - ``bts_step_ctrl``
     - step phases IDLE, LOAD, FORWARD, JUNCTION, BACK, DONE, clock-gate enables, cycle count
   * - ``bts_asm_in``
     - assembly link pin flops, skid buffer, routing of beats to lanes and the junction unit
   * - ``bts_asm_out``
     - merge of the lanes' results in output order, pin flops, skid buffer
   * - ``bts_lane``
     - one lane with ``bts_lane_sched``, ``bts_lane_regs``, three ``bts_fma``, one ``bts_rcp``
       and six SRAMs
   * - ``bts_junction``
     - junction store, clear, records, Schur exchange, copy to lane 0, y
   * - wrappers
     - ``bts_sram_256x128``, ``bts_sram_256x64``, ``bts_clock_gate``, ``bts_sync``,
       ``bts_reset_sync``

Network and equations
=====================

There are up to ``4*LANES`` pipes, numbered 0 to ``4*LANES-1``. A pipe with a cell count n of 1
to 128 is used. Cells are numbered from the inlet (cell 0) to the outlet (cell n-1). Each used
pipe lies in one lane, and a lane holds at most four pipes and at most 128 cells. Inside a lane
the pipes take local indices 0 to 3 in increasing pipe number, and get consecutive cell slots in
that order: the pipe with local index k uses slots ``base_k`` to ``base_k + n_k - 1``, with
``base_0 = 0``.

Each pipe end is a junction (code 0 to 5) or a boundary (code 7). Code 6 is a configuration
error. The equations are::

    cell i of a pipe:  A_i x_(i-1) + B_i x_i + C_i x_(i+1) = d_i
    junction j:        K_j y_j + sum over pipes p with outlet j of G_jp x_(n-1)(p) = r_j

The inlet cell sees its inlet junction state y_L through A_0, and the outlet cell sees its outlet
junction state through C_(n-1). A boundary is folded into B and d by the linearization engine and
contributes zero. Note that a junction equation couples only to the outlet cells of its incoming
pipes. This is what lets one forward sweep per pipe close the junction system exactly, and the
linearization engine must write its junction balance in that form (see Open items).

The forward sweep of a pipe gives for every cell::

    x_i = g_i - C'_i x_(i+1) - E_i y_L

where E carries the inlet junction into every row. The junction system follows from substituting
the outlet cell of every incoming pipe into the junction equation. After y is known, the back
sweep walks each pipe from the outlet down to cell 0.

Arithmetic
==========

All values are IEEE binary32. The rules below are exact, and the reference model in ``model/``
follows them bit for bit.

* ``fma(a, b, c)`` is ``a*b + c`` computed exactly and rounded once, to nearest even.
* A subnormal input is read as a zero of the same sign, before anything else.
* If the result, rounded to 24 significant bits with unbounded exponent, has a magnitude below
  2^-126, it is replaced by a zero with the sign of that rounded value.
* Overflow rounds to an infinity of the result's sign.
* An exact zero sum gives +0, except that (-0) + (-0) gives -0. A zero product has the sign
  sign(a) xor sign(b).
* Any NaN input, inf*0 and inf-inf give the quiet NaN 0x7FC00000. There are no signalling NaNs
  and no exception flags.
* ``mul(a, b)`` is ``fma(a, b, -0.0)``, so a product keeps its own zero sign.
* ``rcp(a)`` is 1/a correctly rounded to nearest even. rcp(+-0) = +-inf (subnormals included),
  rcp(+-inf) = +-0, rcp(NaN) = 0x7FC00000. A result below 2^-126 flushes to a zero of the same
  sign, which happens for magnitudes above about 2^126.
* The ``-a`` in ``fma(-a, b, c)`` flips the sign bit of a before the FMA, also for zeros and NaNs.

An FMA issued in cycle t reads its operands in cycle t, and an operation issued in cycle t+6 can
read its result. For the reciprocal the result is readable at t+10. These are the planned depths,
operand registers included, and the requirement is at most 6 and 10. If trial synthesis shortens
either unit, the row schedule is rebuilt on the depth that is chosen.

Order of operations
===================

Every result is an exact chain of FMAs written as below, and ``-a`` is a sign flip. The RTL may
place an operation in any cycle and unit, but never changes a chain. In every substitution the
most recently solved unknown enters its chain last.

Forward row
-----------

Cell i reads the previous row's values ``c = C'_(i-1)``, ``g = g_(i-1)`` and ``e = E_(i-1)``. For
cell 0 we use c = +0.0 everywhere, g = +0.0 and e = -I (diagonal 0xBF800000, off-diagonal +0.0).
Indices j, k and m run over 0, 1, 2::

    1. b'_jk = fma(-a_j2, c_2k, fma(-a_j1, c_1k, fma(-a_j0, c_0k, b_jk)))        27 FMAs
    2. h_j   = fma(-a_j2, g_2,  fma(-a_j1, g_1,  fma(-a_j0, g_0,  d_j)))         9 FMAs
    3. w_jk  = fma(-a_j2, e_2k, fma(-a_j1, e_1k, mul(-a_j0, e_0k)))              27 FMAs

    4. factor B' = LU (Doolittle, no pivoting), b = B'
       r0  = rcp(b00)
       l10 = mul(b10, r0)
       l20 = mul(b20, r0)
       u11 = fma(-l10, b01, b11)
       u12 = fma(-l10, b02, b12)
       t21 = fma(-l20, b01, b21)
       r1  = rcp(u11)
       l21 = mul(t21, r1)
       u22 = fma(-l21, u12, fma(-l20, b02, b22))
       r2  = rcp(u22)                                                            8 FMAs, 3 rcp

    5. solve for each right-hand column v (u01 = b01, u02 = b02)
       z0 = v0
       z1 = fma(-l10, z0, v1)
       z2 = fma(-l21, z1, fma(-l20, z0, v2))
       x2 = mul(z2, r2)
       x1 = mul(fma(-u12, x2, z1), r1)
       x0 = mul(fma(-b01, x1, fma(-b02, x2, z0)), r0)                            7 x 9 FMAs

Step 5 runs for seven columns: column k of C_i gives column k of C'_i, h gives g_i, and column k
of W gives column k of E_i. A row costs 134 FMAs and 3 reciprocals, and leaves C'_i, g_i and E_i
(21 values) in the lane's banks.

Junction system
---------------

The system starts after every forward sweep has ended. S is 18x18 and s has 18 values. Junction j
owns rows and columns 3j to 3j+2. S starts as the block diagonal of K_0 to K_5 (off-diagonal
blocks +0.0) and s as r_0 to r_5. Then, for each used pipe p whose outlet is a junction j, in
increasing pipe number, with G = G_jp and C', E, g of the pipe's cell n-1:

* if the inlet is another junction k::

      S_jj,ab = fma(-G_a2, C'_2b, fma(-G_a1, C'_1b, fma(-G_a0, C'_0b, S_jj,ab)))
      S_jk,ab = fma(-G_a2, E_2b,  fma(-G_a1, E_1b,  fma(-G_a0, E_0b,  S_jk,ab)))

* if the inlet is j itself (a loop pipe), one chain per element, the C' terms first::

      S_jj,ab = fma(-G_a2, E_2b, fma(-G_a1, E_1b, fma(-G_a0, E_0b,
                fma(-G_a2, C'_2b, fma(-G_a1, C'_1b, fma(-G_a0, C'_0b, S_jj,ab))))))

* if the inlet is a boundary, only the S_jj chain of the first case.
* in every case::

      s_j,a = fma(-G_a2, g_2, fma(-G_a1, g_1, fma(-G_a0, g_0, s_j,a)))

A pipe whose outlet is a boundary adds nothing. Unused junctions carry K = I and r = 0, so the
system stays regular.

Dense solve
-----------

Lane 0 solves S y = s by Doolittle LU without pivoting. In the factor and in z, the terms enter in
m ascending. In y they enter in m descending, so the newest unknown is again the last term::

    u_ij (i <= j) = fma(-l_i,i-1, u_i-1,j, ... fma(-l_i0, u_0j, S_ij))
    l_ij (i > j)  = mul(fma(-l_i,j-1, u_j-1,j, ... fma(-l_i0, u_0j, S_ij)), r_j)
    r_j           = rcp(u_jj)
    z_i           = fma(-l_i,i-1, z_i-1, ... fma(-l_i0, z_0, s_i))
    y_i           = mul(fma(-u_i,i+1, y_i+1, ... fma(-u_i,17, y_17, z_i)), r_i)

That is 2,262 FMA operations and 18 reciprocals.

Back row
--------

Cell i uses its own C', E and g, the next cell's result x_next (for cell n-1 the outlet junction's
y, or +0.0 at a boundary) and the inlet junction's y_L (+0.0 at a boundary). The E terms enter
first in m ascending, then the C' terms in m descending::

    x_j = fma(-c'_j0, xn_0, fma(-c'_j1, xn_1, fma(-c'_j2, xn_2,
          fma(-e_j2, yL_2, fma(-e_j1, yL_1, fma(-e_j0, yL_0, g_j))))))          3 x 6 FMAs

Every retired row leaves the block as one beat on ``asm_out``.

Status flags
------------

Two flags are sticky over a step and are reported in its STEP_DONE packet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Set when
   * - PIVOT
     - any reciprocal input, in a row factor or in the dense solve, is zero, subnormal, infinite
       or NaN
   * - NONFINITE
     - any value of an output beat, or any of the 18 y values, is infinite or NaN

A bad pivot is not trapped. It runs through the arithmetic as written, so an infinite pivot can
give finite results, and PIVOT is then the only sign of it.

Memories
========

Each lane has six ``fakeram_256x128`` macros: Jacobian banks J0 to J3 and elimination banks E0 and
E1. The block has one ``fakeram_256x64`` junction store. All are single-port, with a one-cycle
read (address at edge t, data valid after edge t+1) and no write mask, so every write replaces a
whole word. Value v of a word sits in bits ``[32v+31:32v]``.

Jacobian banks
--------------

A cell record has 32 values: A (0 to 8, row-major), B (9 to 17), C (18 to 26), d (27 to 29), and
two unused values. Word w (0 to 7) of the record of slot s holds values 4w to 4w+3 and is stored
in bank ``J(w mod 4)`` at address ``2s + w/4`` (integer division).

Once row s is eliminated, its A, B, C and d are dead. E_s (9 values, row-major) is then written
into words 0 to 2 of the slot as values 4w+v, and positions 1 to 3 of word 2 are written zero.

Elimination banks
-----------------

Slot s uses addresses 2s and 2s+1 of E0 and E1:

====  ========  ==========================================
Word  Location  Values 0 to 3
====  ========  ==========================================
0     E0[2s]    C'00, C'01, C'02, C'10
1     E1[2s]    C'11, C'12, C'20, C'21
2     E0[2s+1]  C'22, g0, g1, g2
3     E1[2s+1]  free for the lane's own use for that slot
====  ========  ==========================================

Example
-------

Take lane 0 with pipe 0 of 32 cells and pipe 1 after it. Cell 5 of pipe 1 is slot 37, so its
record lives at addresses 74 and 75:

====  ========  ======================  ==================
Word  Location  Loaded record           After elimination
====  ========  ======================  ==================
0     J0[74]    a00, a01, a02, a10      E00, E01, E02, E10
1     J1[74]    a11, a12, a20, a21      E11, E12, E20, E21
2     J2[74]    a22, b00, b01, b02      E22, 0, 0, 0
3     J3[74]    b10, b11, b12, b20      dead
4     J0[75]    b21, b22, c00, c01      dead
5     J1[75]    c02, c10, c11, c12      dead
6     J2[75]    c20, c21, c22, d0       dead
7     J3[75]    d1, d2, unused, unused  dead
====  ========  ======================  ==================

Assembly link beat q of this cell carries words 2q and 2q+1, so beats 0 and 1 go to address 74
(J0/J1, then J2/J3) and beats 2 and 3 to address 75.

Lane 0 during the junction phase
--------------------------------

Lane 0 holds the image of [S | s] for its dense solve. Row r (0 to 17) of it lives in slot r,
in words 3 to 7, which hold no E value:

====  ========  ============================
Word  Location  Values
====  ========  ============================
3     J3[2r]    S[r][0..3]
4     J0[2r+1]  S[r][4..7]
5     J1[2r+1]  S[r][8..11]
6     J2[2r+1]  S[r][12..15]
7     J3[2r+1]  S[r][16], S[r][17], s[r], 0
====  ========  ============================

Words 0 to 2 of these slots keep the E values of lane 0's cells, which the back sweep still needs,
and are never written in this phase.

Junction store
--------------

The store has 256 words of two values.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Contents
     - Words
     - Placement
   * - S
     - 0 to 161
     - S[r][c] is value 18r+c, in word (18r+c)/2, half (18r+c) mod 2
   * - s
     - 162 to 173
     - junction j: word 162+2j holds s_j0, s_j1, word 163+2j holds s_j2, 0
   * - y
     - 174 to 182
     - word 174+m holds y[2m], y[2m+1]
   * - G_jp of pipe p
     - 184+5p to 188+5p
     - values 0 to 8 row-major, value 9 zero (up to word 243)

At step start the clear writes zero to words 0 to 173. A 3x3 block row spans two words whatever
the parity of its first column, and a word can hold values of two blocks. For example S_10 (rows 3
to 5, columns 0 to 2) starts at value 54, so its first row is word 27 and half 0 of word 28, and
half 1 of word 28 is S[3][3], which belongs to S_11. A pipe that updates S_10 and a pipe that
updates S_11 therefore touch the same word, which is why the store merges updates per word and
never has two read-modify-writes of one address in flight.

Row schedule and issue policy
=============================

A lane works in row slots of 48 cycles in the forward sweep. In each slot it issues one row of the
eligible pipe with the most rows left, ties going to the lowest local pipe index. A pipe is
eligible when it has rows left and its previous row was issued at least 3 slots earlier. If rows
are left but no pipe is eligible, the slot stays empty. All lanes start their first slot in the
same cycle.

The three-slot gap comes from the row's dependency chain. From the bank read of the previous row's
results, the products (18 cycles), three reciprocals with their factor updates (54) and the last
solves (30) take about 110 cycles (estimate), more than two slots and less than three. A row's
operations are spread over up to four overlapping slots by the lane's fixed schedule table (see
`Lane <lane.rst>`_).

The back sweep uses the same rule with 8-cycle slots, walking each pipe from cell n-1 down to
cell 0 and counting rows left in the back sweep. Its chain after x_next arrives is three FMAs (18
cycles), within three slots. A back row is issued only when its result has guaranteed room in the
lane's output buffer, and otherwise the slot stays empty, so the lane pipeline never stalls.

Example: pipes A to D of one lane with 35, 31, 31 and 31 cells.

====  ======  ==========================
Slot  Issued  Rows left (A, B, C, D)
====  ======  ==========================
0     A       34, 31, 31, 31
1     B       34, 30, 31, 31
2     C       34, 30, 30, 31
3     A       33, 30, 30, 31
4     D       33, 30, 30, 30
5     B       33, 29, 30, 30
6     A       32, 29, 30, 30
7     C       32, 29, 29, 30
8     D       32, 29, 29, 29
9     A       31, 29, 29, 29
====  ======  ==========================

A takes every third slot until slot 36, after which the lane runs plain A, B, C, D rounds. All 128
rows fit in 128 slots and no slot is empty. Plain round-robin would leave A with its last four
rows standing three slots apart, adding 6 empty forward and 6 empty back slots (336 cycles).

With 43, 29, 28 and 28 cells, A takes slots 0, 3, 6 and so on up to 126, which is exactly its 43
rows, and the other 85 rows fill the slots in between (sequence A B C A B D A B C A D B ...). Again
128 slots and none empty. The limit is 3(n-1)+1 <= 128, so a lane of 128 cells loses no slot
while its longest pipe has at most 43 cells. A longer pipe needs three slots a row under any
schedule (44, 28, 28, 28 takes 130 slots), so the cycle limit applies to four-pipe lanes of 128
cells whose longest pipe has at most 43 cells.

Output order
------------

Each lane retires its back rows in issue order. The block sends them as lane 0 row 0, lane 1 row
0, lane 0 row 1, lane 1 row 1 and so on, by retirement index, skipping a lane that has no row of
that index. Back-pressure never changes this order. `Interface <interface.rst>`_ gives the beat
format and an example, and the reference model prints the order of every case.

Cycle budget
============

The solve time runs from the cycle after the last input beat to the cycle of the last output beat.
For the benchmark network (two lanes, four pipes of 32 cells each, six junctions, every pipe with
junctions at both ends as the worst case) we get:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Phase
     - Derivation
     - Cycles
   * - forward sweep
     - 128 slots of 48 cycles
     - 6,144
   * - forward drain
     - last row's schedule past its slot, and its bank writes
     - about 150 (estimate)
   * - junction accumulation
     - 8 pipes, each 19 store reads (G 5, S_jj 6, S_jk 6, s_j 2) and 14 writes on one port,
       plus the Schur latency of the last pipe
     - about 300 (estimate)
   * - copy to lane 0
     - 162 words of S and 12 of s, one a cycle
     - 174
   * - dense solve
     - list schedule of the chains above on 3 FMAs and one reciprocal (issue bound 754,
       critical path 594)
     - 945
   * - y
     - 9 store writes, broadcast to the lanes
     - about 10
   * - back sweep
     - 128 slots of 8 cycles
     - 1,024
   * - back drain
     - last row's chain, output buffer, merge and pin flops
     - about 50 (estimate)
   * - total
     -
     - about 8,800 against 8,999

The margin is about 200 cycles (2%). The junction phase is the part most likely to grow.
``model/junction_schedule.py`` list-schedules the model's own chains and prints the dense-solve
row. It ignores register-file and bank ports, so the RTL can only be slower. With the lowest index
innermost the same schedule takes 1,761 cycles, which is why every chain puts the newest unknown
last. Counting values two to a word gives 204 cycles for the accumulation and 171 for the copy,
but block rows straddle word boundaries and s is padded per junction, so the store map above
needs the 264 and 174 accesses used here. The workload bench run measures the real total
(``FIGURE solve_cycles``), which replaces these estimates.

Loading is not counted. Cell beats arrive at up to one a cycle (4 per cell, 1,024 at two lanes)
and junction and G beats at one in four cycles (12 junction beats and 16 G beats, 112 cycles), so
a full load takes about 1,140 cycles. The store clear of 174 words runs while the cell records
load.

Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``core_clk``
     - 709 ps
     - 21 ps, 10 ps
     - everything except the fabric side of the command port
   * - ``fab_clk``
     - 1,000 ps
     - 30 ps, 10 ps
     - fabric halves of the command and status FIFOs, ``cmd_in`` and ``sts_out``

The clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) with 5% OCV and hold also at
FF. The only crossings are the two asynchronous FIFOs (Gray pointers through two-flop
synchronizers, data qualified by them) and the reset handshakes between the FIFO halves.

Modes
-----

``func`` runs both clocks at the periods above with ``scan_en`` and ``test_mode`` low. ``shift``
runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high. The reset crossings are
declared for ``func`` only, and ``shift`` has entries of its own.

Resets
------

Each domain has a reset synchronizer (``bts_reset_sync``) that asserts asynchronously with its pin
and releases through two flops, so the domain reset is held for at least two edges of its clock
after the pin rises. Every other register takes the synchronized reset synchronously, because
ASAP7 has no scan flop with an asynchronous reset. In ``test_mode`` the synchronizer output is
replaced by the raw reset pin.

Each asynchronous FIFO has a writer half and a reader half in different domains (command: fabric
writes, core reads; status: core writes, fabric reads). A reset in either domain clears both
pointers through a four-phase handshake over two-flop synchronizers, so no reset reaches the
other domain's logic asynchronously:

1. The writer half sets ``pending`` at its own reset. It is closed (takes no writes) while its
   own reset, ``pending`` or the synchronized reader ``clearing`` is high.
2. The reader half sets ``clearing`` at its own reset, or when it sees the writer's request (own
   reset or ``pending``) through its synchronizer. While clearing, its read pointer is zero and it
   offers nothing.
3. The writer, on seeing ``clearing``, drops ``pending`` and holds its write pointer at zero.
4. The reader keeps ``clearing`` until its own reset is off, the writer's request is seen low and
   the synchronized write pointer reads zero. The writer opens once it sees ``clearing`` fall.

The fabric reader of the status FIFO completes a beat it is already offering before it starts
clearing. A reset in one domain closes the other side's port 2 to 3 of that side's cycles later,
and command beats accepted in that window are discarded. What each reset does at the ports is
specified in `Interface <interface.rst>`_, and the cycle counts are in `Control <control.rst>`_.

Clock gates
-----------

Each lane and the junction unit sit behind their own clock gate (``bts_clock_gate``, the ASAP7
integrated clock gate), three gates at two lanes. The step controller enables a gate only while
its unit has work. The test enable is ``scan_en`` or ``test_mode``. Every gate is also forced
open while the core reset is asserted, because the gated registers take their reset
synchronously and would miss it behind a closed gate. The core reset lasts at least two core
edges after release, so each gated register sees it.

Scan
----

Scan replaces every flop except those of the synchronizers (``bts_sync`` and
``bts_reset_sync``), which stay out of the chains. A chain holds at most 1,200 flops, and core
and fabric flops are on separate chains. With ``SCAN_CHAINS = 20`` we plan one fabric chain
(about 700 flops by estimate, mostly the command FIFO storage) and 19 core chains with room for
22,800 flops. Trial synthesis gives the real count. Chains are stitched by placement after the
first global placement.

ASAP7's scan flop has only an inverted output, so each stage of a chain inverts. The scan shift
simulation runs through every chain on the routed netlist and expects a pattern to come out
inverted after an odd number of stages. The scan ports exist in the RTL with ``scan_out`` tied
low, so that the RTL, the netlist and the LEF agree.

Floorplan
=========

Outline
-------

The core is a 1.6:1 rectangle, wider than tall, at 62% utilization (cells, taps and macros over
the core area). With the placed cell area ``A_cells``::

    A_macros = 12 x (16.72 x 84) + 1 x (16.72 x 42) = 16,853.8 + 702.2 = 17,556 um2
    A_core   = (A_cells + A_macros) / 0.62
    height   = sqrt(A_core / 1.6),  width = 1.6 x height

The planning estimate of ``A_cells`` is about 12,000 um2, which gives 47,670 um2 and a core of about
276 x 173 um. That figure is an estimate and is replaced by the placed area of trial synthesis
when the outline is frozen.

Macros
------

Every macro is 16.72 um wide and 84 um tall (the 256x64 store 42 um), with all signal pins on its
left edge on M4. Macros block M1 to M4, and M5 to M7 route over them. A channel that holds cells
must be at least 14 um wide, because narrower rows beside a macro get no taps. Twelve tall macros
in columns of their own would leave channels of about 9 um, so the lanes share columns:

* Each lane has two Jacobian pairs along the north edge, lane 0 in the west half and lane 1 in
  the east half. The two banks of a pair face each other across a channel of at least 14 um that
  holds both banks' read and write registers. The west bank of the pair is mirrored (MY) so that
  both pin edges face the channel.
* Each lane's elimination pair stands in the south half, in the same two columns as one of its
  Jacobian pairs and facing the same channel. The gap between the two stacked macros carries a
  placement blockage.
* The junction store stands at the north centre in a column of its own, with the junction unit
  and the command port below it and the clock and command pins above.
* Each lane's FMAs, reciprocal and register file fill the south half under its other Jacobian pair
  and the free width beside it.

The columns take ``4 x (2 x 16.72 + 14) + 16.72 = 206.5 um``, which leaves about 70 um of the
276 um width for the datapaths (estimate). Stacking needs ``84 + 84`` um plus at least 2 um of
gap, so the core must be at least 170 um tall. By the formula above that holds while
``A_cells >= 0.62 x 1.6 x 170^2 - 17,556``, about 11,100 um2. If trial synthesis gives less, the
floorplan is redesigned before the outline is frozen.

Pins
----

The assembly link (``asm_in``, ``asm_out``) is on the south edge, with the input flops and the
registered-ready skid buffer next to the pins. Nothing but a buffer may stand between a link pin
and its first flop, because the link leaves about 230 ps on chip (709 - 461 - 21 ps). The data
then travels one registered stage at a time to the banks of each lane. The command and status
streams, clocks, resets and scan ports are on the north edge. Pin counts and budgets are in
`Integration notes <integration.rst>`_.

Power grid
----------

The grid uses M1 and M2 follow-pin rails and M5, M6 and M7 straps. The supply pins (VDD, VSS) are
the M7 straps, where the chip's M8 straps land. Signals route on M1 to M7 only, and M8 and M9
belong to the chip. The static IR drop must stay within 3% per rail, measured at the block's
supply pins, with 3.0 mW added for each 256x128 macro and 1.8 mW for the 256x64 (37.8 mW at two
lanes) on top of the macro Liberty's own power, which is on the safe side. The chip budgets its
own grid above the pins, and the assumed strap positions are given in the integration notes.

Open items
==========

* The junction equation cannot couple to the first cell of an outgoing pipe. Carrying the inlet
  cell's response would cost about 63 more operations a row (197 against 144 issue slots), which
  the 48-cycle row cannot hold. The block solves the system as defined above, and the
  linearization engine must write its junction balance in that form.
* The cell area, flop count and FMA and reciprocal depths come from trial synthesis and replace
  the estimates above, which also fixes the outline and the chain lengths.
* The forward drain and the junction accumulation are estimates until the workload run measures
  the total.
