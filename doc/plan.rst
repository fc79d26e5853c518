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
Its size is set by the parameter ``LANES``, which the RTL accepts from 1 to 3, and the block is
built at ``LANES = 1``. The lane holds up to four pipes and 128 cells, and sweeps them with three
FP32 fused multiply-add (FMA) units, one reciprocal unit and six single-port SRAMs. We hide the
long recurrence of a pipe by interleaving rows of different pipes on a fixed 48-cycle row
schedule. After the forward sweep, the junction unit gathers the pipe-end terms of the junction
system in its own SRAM, lane 0 solves that 18x18 system densely, and the lane runs the back
sweep at one row per 8 cycles.

The requirements planned two lanes, 13 SRAM macros and about 80,000 placed cells. Trial
synthesis gave 113,331 cells at two lanes and 62,314 at one (see Size), so the block has one
lane, 7 SRAM macros, four pipes of up to 128 cells in all, and six junctions. The cycle limit of
8,999 stands, and it applies to the benchmark network in the one lane: four pipes of 32 cells
and six junctions. The second parameter, ``SCAN_CHAINS`` (20), sets the number of scan chains.

Related documents:

* `Interface <interface.rst>`_: ports, packets, beat formats and reset behaviour as seen from
  outside, written to be verified from.
* `Lane <lane.rst>`_: the row schedule table, register files and FP32 units.
* `Junction unit <junction.rst>`_: store sequencing, Schur exchange, copy and y.
* `Control <control.rst>`_: command port, configuration, step phases and reset cycle counts.
* `Integration notes <integration.rst>`_ and `Design review <design_review.rst>`_.
* `Trial synthesis <../runs/trial_synthesis.rst>`_: the run that set ``LANES``.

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
     - command and status streams on ``fab_clk``, two asynchronous FIFOs of eight words with
       Gray pointers (``bts_cmd_fifo_wr``, ``bts_cmd_fifo_rd``)
   * - ``bts_config``
     - packet parser, shadow and active configuration, checks, status packets with the first bad
       pivot over the lanes
   * - ``bts_step_ctrl``
     - step phases IDLE, LOAD, FORWARD, JUNCTION, BACK, DONE, clock-gate enables, cycle count
   * - ``bts_asm_in``
     - assembly link pin flops, skid buffer, routing of beats to the lane and the junction unit
   * - ``bts_asm_out``
     - merge of the lanes' results in output order, pin flops, skid buffer
   * - ``bts_lane``
     - one lane: sequencer and schedule ROMs (``bts_lane_sched``, ``bts_lane_rom_*``), register
       files, operand selects, bank access, Schur exchange and output reader (``bts_lane_regs``,
       ``bts_lane_operand``, ``bts_lane_mem``, ``bts_lane_schur``, ``bts_lane_out``), three
       ``bts_fma``, one ``bts_rcp`` and six SRAMs
   * - ``bts_junction``
     - junction store and its port, with the clear and records (``bts_junction_load``), the
       Schur exchange (``bts_junction_exchange``) and the copy to lane 0 (``bts_junction_copy``)
   * - wrappers
     - ``bts_sram_256x128``, ``bts_sram_256x64``, ``bts_clock_gate``, ``bts_sync``,
       ``bts_reset_sync``

Network and equations
=====================

There are up to ``4*LANES`` pipes, numbered 0 to ``4*LANES-1``, so pipes 0 to 3 at one lane. A
pipe with a cell count n of 1 to 128 is used. Cells are numbered from the inlet (cell 0) to the
outlet (cell n-1). Each used pipe lies in one lane, and a lane holds at most four pipes and at
most 128 cells. Inside a lane the pipes take local indices 0 to 3 in increasing pipe number, and
get consecutive cell slots in that order: the pipe with local index k uses slots ``base_k`` to
``base_k + n_k - 1``, with ``base_0 = 0``.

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
read its result. For the reciprocal the result is readable at t+10. Both units are built at these
depths, operand registers included, which are the requirement's maximum, and every schedule of
the lane is built on them.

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
give finite results, and PIVOT is then the only sign of it. The STEP_DONE packet therefore also
tells where the step met its first bad pivot: the junction flag, pipe, cell and pivot in beat 1
[62:49], and PIVOT again in [48] (`Interface <interface.rst>`_, First bad pivot). Each lane keeps
the smallest location it has met, by its local pipe index, and ``bts_config`` turns that index
into the pipe number and takes the smallest over the lanes when it loads the STEP_DONE.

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
3     E1[2s+1]  the lane's own use (x of the back row)
====  ========  ==========================================

The lane also uses words that are dead after the forward sweep as scratch for the Schur
exchange (words 4 to 7 of slots 0 to 2, and E1 addresses 1 and 5). `Lane <lane.rst>`_ lists
every such use.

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

The lane works in row slots of 48 cycles in the forward sweep. In each slot it issues one row of
the eligible pipe with the most rows left, ties going to the lowest local pipe index. A pipe is
eligible when it has rows left and its previous row was issued at least 3 slots earlier. If rows
are left but no pipe is eligible, the slot stays empty. In a build with more than one lane, all
lanes start their first slot in the same cycle.

The three-slot gap comes from the row's dependency chain. The lane's forward template takes 131
cycles from a row's issue to its last bank write, so up to three rows are in flight. The pipe's
next row is issued three slots (144 cycles) later and reads C', g and E back from the banks with
at least 17 cycles to spare (C' word 0). Two slots would not do, since the chain's critical path
alone is 102 cycles before any bank access. The template, its register files and its slack figures
are in `Lane <lane.rst>`_.

The back sweep uses the same rule with 8-cycle slots, walking each pipe from cell n-1 down to
cell 0 and counting rows left in the back sweep. The back template takes 47 cycles, and at three
slots the recurrence through the pipe's x registers has at least 4 cycles to spare (x2). A back
row is issued only while fewer than eight of the lane's rows are issued and not yet taken from
its output, and otherwise the slot stays empty. Such a held slot does not count towards the
three-slot gap, so back-pressure never changes the order of the rows, and the lane pipeline
never stalls.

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

The lane retires its back rows in issue order, and at one lane the output beats follow that order
exactly. For the benchmark network all four pipes are equal, so the beats are pipe 0 cell 31,
pipe 1 cell 31, pipe 2 cell 31, pipe 3 cell 31, pipe 0 cell 30 and so on. In a build with more
lanes the block sends lane 0 row 0, lane 1 row 0, lane 0 row 1, lane 1 row 1 and so on, by
retirement index, skipping a lane that has no row of that index. Back-pressure never changes the
order. `Interface <interface.rst>`_ gives the beat format, and the reference model prints the
order of every case.

Junction phase
==============

The junction unit clears S and s (words 0 to 173 of its store) while the cell records load, and
takes each junction or G beat in four store writes. After the forward sweep it runs one Schur
exchange for each pipe that ends in a junction. At one lane every exchange goes to lane 0, one
pipe at a time: the unit streams G, S_jj, S_jk (only when the inlet is another junction) and s_j
to the lane, the lane runs the Schur program of the pipe's inlet kind, and the unit writes the
results back. The programs take 31 cycles for a boundary inlet, 37 for an inlet at another
junction and 47 for a loop pipe. Pipes into one junction are exchanged in increasing pipe
number, so the result is exactly the chains given above. The unit then copies S and s into words
3 to 7 of lane 0's slots 0 to 17, starts the dense solve and writes the 18 y values back to its
store. The lane reads y from ``y_in`` during the back sweep.

The dense solve runs in lane 0 (`Lane <lane.rst>`_, Dense solve). It takes 1,111 cycles from
``dense_start`` to ``dense_done`` in the lane's unit testbench (``tests/unit/run_lane.sh``), against
945 for a list schedule of the model's chains, which ignores register-file and bank ports. Its y
values are bit-exact with the model.

Cycle budget
============

The solve time runs from the cycle after the last input beat to the cycle of the last output beat.
For the benchmark network (one lane, four pipes of 32 cells, six junctions) every pipe has
junctions at both ends, which is the worst case for the junction phase, since every exchange
carries S_jk as well:

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Phase
     - Derivation
     - Cycles
   * - end of load
     - last beat through the pin register, skid and routing register, the junction unit's last
       record slots, the change to FORWARD
     - about 15 (estimate)
   * - forward sweep
     - ``fwd_start`` to ``fwd_done``: first slot after 3 cycles, last of 128 rows issued 127 x 48
       cycles later, 131-cycle template
     - 6,230
   * - junction accumulation
     - ``jn_start`` to the start of the copy, four exchanges on lane 0 (see below)
     - about 342 (estimate)
   * - copy to lane 0
     - copy start to ``dense_start``, 174 store reads and 90 bank writes
     - 179
   * - dense solve
     - ``dense_start`` to ``dense_done``, measured in the lane's unit testbench (a list schedule
       of the chains on 3 FMAs and one reciprocal gives 945)
     - 1,111
   * - y
     - ``dense_done`` to ``jn_done``
     - 11
   * - phase changes
     - ``fwd_done`` to ``jn_start`` and ``jn_done`` to ``back_start``
     - about 4 (estimate)
   * - back sweep
     - 128 slots of 8 cycles
     - 1,024
   * - back drain
     - 3 cycles to the first slot, the last row's template 39 cycles past its slot, output read,
       merge and pin registers
     - about 50 (estimate)
   * - total
     -
     - about 8,970 against 8,999

The workload bench run measures 8,964 cycles (``FIGURE solve_cycles``), a margin of 35 cycles.
``model/junction_schedule.py`` list-schedules the model's own chains and prints the list-schedule
figure of the dense-solve row. With the lowest index innermost the same schedule takes 1,761
cycles, which is why every chain puts the newest unknown last.

The accumulation was measured on the junction unit alone, with stand-ins in place of the lane. A
copy of the unit's testbench set to one lane, with stand-ins that answer 48 cycles after a pipe's
last input beat, gives 342 cycles for four pipes with S_jk (341 with the benchmark's map, where
two pipes end in one junction). The 48 cycles are the kind-1 program (37) plus the lane's settle
cycles before it and the bank reads of the results after it. Each cycle of lane latency adds 4 to
the total (246 cycles at 24), and a boundary inlet in place of one S_jk exchange saves 13 cycles.
The workload bench run measures the real total (``FIGURE solve_cycles``), which replaces these
estimates.

Loading is not counted. Cell beats arrive at up to one a cycle (4 per cell, 512 at 128 cells), and
junction and G beats at one in four cycles (12 junction beats and up to 8 G beats, 80 cycles), so
a full load takes about 600 cycles. For the benchmark network the store clear of 175 cycles ends
long before the first junction beat arrives.

Size
====

Trial synthesis of the whole block at the slow corner, with registers kept and before the dense
solve was built, gave:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
     - SRAM macros (footprint, um2)
   * - 2
     - 113,331
     - 22,637
     - 33,473
     - 13 (17,556)
   * - 1
     - 62,314
     - 13,342
     - 18,103
     - 7 (9,129)

The cell counts include the macros, and the area counts them at their Liberty area (8,944 um2 at
one lane), so the standard cells of one lane take 9,160 um2. These are synthesized cells. Placement
adds buffers and taps, and the dense solve adds a few thousand cells to the lane. One lane is
therefore the nearest to the planned 80,000 placed cells, while two lanes would start at 113,331
before placement and exceed the roughly 110,000 cells that the sign-off run can handle on the
project's build machine. The run record gives the details.

Each unit had been synthesized alone before, with assumed delays on its internal ports:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Cells
     - Note
   * - ``bts_fma``
     - about 4,300
     - each of three
   * - ``bts_rcp``
     - about 4,400
     -
   * - ``bts_lane``
     - 42,780
     - the three FMAs and the reciprocal included, no dense solve
   * - ``bts_junction``
     - 14,293
     -
   * - ``bts_cmd_port``
     - 4,328
     -
   * - ``bts_config``
     - 2,800
     -
   * - ``bts_step_ctrl``
     - 137
     -
   * - ``bts_asm_in``
     - 6,039
     -
   * - ``bts_asm_out``
     - 1,122
     -

The lane and the other units add up to 71,499 cells, about 9,000 more than the flat run at one
lane. The flat run has no assumed delays between units, and it removes 348 registers that drive
nothing at one lane.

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
synchronizers, data qualified by them) and the clear handshakes between the FIFO halves.

Modes
-----

``func`` runs both clocks at the periods above with ``scan_en`` and ``test_mode`` low. ``shift``
runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high. The reset crossings are
declared for ``func`` only, and ``shift`` has entries of its own.

Resets
------

Each domain has a reset synchronizer (``bts_reset_sync``) that asserts asynchronously with its pin
and releases at the second edge of its own clock after the pin rises. Every other register takes
the synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.
The assembly link ports have a second core synchronizer of their own, placed by the south pins,
which gates ``asm_in_ready`` and ``asm_out_valid``. It releases within one cycle of the main one,
and the registers behind the ports are held by the main one, so either order is safe. The main
core synchronizer's output is synchronized again to ``fab_clk`` and closes the command FIFO's
writer. It asserts as the pin falls, so ``cmd_in`` takes no beat from that moment, and it releases
two fabric edges after the core is out of reset. In ``test_mode`` every synchronizer output is
replaced by its input, which is then the raw reset pin.

Each asynchronous FIFO has a writer half and a reader half in different domains (command: fabric
writes, core reads; status: core writes, fabric reads). A reset of either domain empties both
halves through a four-phase handshake, and every signal of it crosses through a two-flop
synchronizer, so no reset reaches the other domain's logic:

1. The writer raises ``clear_request`` at its own reset, once it sees ``clearing_ready`` low, and
   keeps the reset in mind until then. It takes no writes while its own reset, a reset waiting
   for its request, ``clear_request``, ``clear_ack`` or ``clear_hold`` is high, where
   ``clear_ack`` and ``clear_hold`` are its synchronized views of the reader's ``clearing`` and
   ``clear_hold``. The command writer also takes none while its copy of the core reset is high.
2. The reader sets ``clearing`` at its own reset or when it sees ``clear_request``. While
   ``clearing`` is high its read pointer is zero and it offers nothing. ``clearing_ready`` is
   ``clearing`` while the reader is out of its own reset and sees ``clear_request``. A reset of the
   reader that finds the previous clear's ``clear_ack`` still high raises ``clearing`` only once
   it is seen low, and ``clear_hold`` is high from the reset until ``clearing`` ends.
3. The writer drops ``clear_request`` when it sees ``clearing_ready`` and ``clear_ack``, and holds
   its write pointer at zero while ``clear_ack`` is high.
4. The reader ends ``clearing`` when its own reset is off, ``clear_request`` is seen low,
   ``clear_ack`` is seen high and the synchronized write pointer reads zero. The writer opens again
   when ``clear_ack`` and ``clear_hold`` fall.

The writer zeroes its pointer only while it sees the reader clearing, never at its own reset,
because a reader that is not in reset would otherwise see the write pointer jump back and take
stale words. The reader waits for ``clear_ack`` as well as a zero pointer, because a write pointer
that was already zero would otherwise let it finish before the writer has cleared. Holding
``clear_request`` until the reader is out of reset means that a fabric reset inside a longer core
reset is still reported in status bit [46].

Each acknowledge must belong to the clear under way. After a clear ends, its ``clearing_ready``
and ``clear_ack`` are still seen across the crossing for two edges of each clock, and a second
reset in that time must not end its own clear on them. Hence the writer's wait for
``clearing_ready`` to fall before a new request, and the reader's wait for ``clear_ack`` to fall
before a clear of its own reset. The writer's request needs no such wait on the reader's side,
since the writer holds it until it sees this clear answered.

The parser takes no command beat while the status writer is closed, so every command taken after
a reset has room for its answer, whichever of the two clears ends first. The command FIFO's clear
can end within a core cycle of the core's release when a fabric reset's clear has just gone
round, while the status FIFO's clear still has to go round once.

Neither rule may depend on which clock is faster, since either may run slower than rated. The
command writer's copy of the core reset therefore follows the core's synchronized reset, not the
pin. The core reader raises ``clear_hold`` from its first edge in reset and keeps it until its
clear has ended, at least one edge after its release, and the copy releases two fabric edges after
that release, so the writer sees ``clear_hold`` no later than the edge at which the copy falls.
The two keep it closed without a gap, and it opens when ``clear_hold`` falls. A copy that followed
the pin could release after the whole clear had ended on the core side, with a slow ``fab_clk``,
and the writer would then have nothing to wait for.

The fabric reader of the status FIFO completes a beat it is already offering before it starts
clearing. A core reset closes ``sts_out`` 2 to 3 fabric cycles after the pin, when the clear
reaches the fabric side, and closes ``cmd_in`` at once through the writer's copy of the core
reset, so no command beat is taken that the clear would discard. What each reset does at the
ports, and the measured cycle on which each port first takes a transfer again, are specified in
`Interface <interface.rst>`_.

Clock gates
-----------

The lane and the junction unit sit behind their own clock gate (``bts_clock_gate``, the ASAP7
integrated clock gate), two gates at one lane. Lane 0 runs in every phase but IDLE, since it also
solves the junction system. The junction unit runs in LOAD and JUNCTION, and in FORWARD only
until its last record is written. It rests in BACK, where ``y_bus`` must stay still. The test
enable is ``scan_en`` or ``test_mode``. Every gate is also forced open while the core reset is
asserted, because the gated registers take their reset synchronously and would miss it behind a
closed gate. The core reset lasts at least two core edges after release, so each gated register
sees it.

Behind these, every SRAM has its own gate, placed beside its clock pin and opened only in the
cycles in which the bank is read or written, and synthesis gates each group of eight or more
registers that share a load enable. Without these gates every macro takes a clock edge in every
cycle of the solve, and the SRAMs' clock pins were then measured at a quarter of the workload
power (``runs/power_baseline.rst``). The tree builder balances the gated leaves against the free ones.

Scan
----

Scan replaces every flop except the first stage of each crossing synchronizer (``bts_sync``),
the reset synchronizers (``bts_reset_sync``) and the two port flops with an asynchronous clear,
32 flops in the routed netlist. The second stage of a crossing synchronizer is scanned, so that no
chain ends on a first stage. A chain holds at most 1,200 flops, and core and fabric flops are on
separate chains. Trial synthesis at one lane has 13,342 registers, about 600 of them on the fabric
side (the command FIFO words and the status reader) and the rest in the core. With
``SCAN_CHAINS = 20`` we use one fabric chain and 19 core chains. Chains are stitched by placement
after the first global placement. The routed netlist has 15,020 scan flops, 759 in each of the
first 18 core chains, 742 in the last and 616 in the fabric chain.

ASAP7's scan flop has only an inverted output, so each stage of a chain inverts, and buffers or
inverters between stages count too. The scan shift simulation (``tools/scan_shift/``) traces every
chain on the routed netlist and expects a pattern to come out with the chain's own polarity. The scan ports exist in the RTL with ``scan_out`` tied
low, so that the RTL, the netlist and the LEF agree.

Floorplan
=========

Outline
-------

The core is a 1.6:1 rectangle, wider than tall, at 62% utilization (cells, taps and macros over
the core area). The macros' footprint and the placed cell area ``A_cells`` give::

    A_macros = 6 x (16.72 x 84) + 1 x (16.72 x 42) = 8,426.9 + 702.2 = 9,129 um2
    A_core   = (A_cells + A_macros) / 0.62
    height   = sqrt(A_core / 1.6),  width = 1.6 x height

We estimate ``A_cells`` from the trial synthesis at one lane: 9,160 um2 of standard cells, 5% for
placement repair and port buffers, and about 450 um2 for the dense solve (3,000 cells at the
block's average of 0.15 um2), about 10,100 um2 in all. Taking 10,000 um2::

    A_core = (10,000 + 9,129) / 0.62 = 30,850 um2,  core about 222 x 139 um

These sizes are estimates until placement, and the outline is frozen from the netlist's own
area.

Macros
------

Every macro is 16.72 um wide and 84 um tall (the 256x64 store 42 um), with all signal pins on its
left edge on M4. Macros block M1 to M4, and M5 to M7 route over them. A channel that holds cells
must be at least 14 um wide, because narrower rows beside a macro get no taps.

The two-lane plan stacked each elimination pair under a Jacobian pair, which needs a core at least
170 um tall (two macro heights of 84 um and a gap). At one lane that height would take
``0.62 x 1.6 x 170^2 - 9,129``, about 19,500 um2 of cells, twice what we have. Instead all seven
macros stand in one row along the north edge, west to east:

==========  ===========  ============================================
Macro       Orientation  West of it
==========  ===========  ============================================
J0          MY           core edge
J1          R0           14 um channel, pins facing J0
J2          MY           J1, abutting
J3          R0           14 um channel, pins facing J2
store       R0           14 um channel, pins facing the back of J3
E0          MY           store, abutting
E1          R0           14 um channel, pins facing E0
==========  ===========  ============================================

A mirrored (MY) macro has its pins on its east edge, so every pin edge faces a channel: J0 and J1
face each other, J2 and J3 face each other, E0 and E1 face each other, and the store's pins face
the channel east of J3. Each channel holds the read and write registers of the macros that face
it. The row takes ``7 x 16.72 + 4 x 14 = 173`` um of the 222 um width, and puts the store between
108.9 and 125.6 um from the west edge, near the north centre (111 um). A single row fits while the
core is at least 173 um wide, which holds from about 2,500 um2 of cells up, so unlike the stacked
plan it does not hinge on the cell area.

The logic fills the strip of about 55 um under the row, the strip of about 49 um east of E1, and
the space under the store. The banks stand on the 2.16 um grid of macro corners, so up to 2.16 um
of rows can be left between them and the core's upper edge. Those rows are cut back to their part
east of E1, because cells placed over the banks would lie far from the rest of the logic and from
every spare group. The lane's FMAs, reciprocal and register files sit under its banks,
the junction unit under the store, and the command port and configuration near the north pins.

Pins
----

The assembly link (``asm_in``, ``asm_out``) is on the south edge, with the input flops, the
registered-ready skid buffer and the link's own reset synchronizer next to the pins. Nothing but a
buffer may stand between a link input pin and its first flop, because the link leaves about
230 ps on chip (709 - 461 - 21 ps). The data then travels one registered stage at a time to the
lane's banks, about 60 to 140 um north. The command and status streams, clocks, resets and scan
ports are on the north edge. They go where the pin placer finds room: the strip east of E1, the
channels, and over the macros on the vertical pin layers M5 and M7. Pin counts and budgets are in
`Integration notes <integration.rst>`_.

Power grid
----------

The grid uses M1 and M2 follow-pin rails and M5, M6 and M7 straps. The supply pins (VDD, VSS) are
the M7 straps, where the chip's M8 straps land. Signals route on M1 to M7 only, and M8 and M9
belong to the chip. Over each SRAM a denser M5 grid picks up the macro's M4 supply rails, and its
halo keeps the core's straps 0.54 um off the macro, as far as the rows stop. Below a macro the halo
is one row (0.27 um) narrower, because the last rail under it, always VSS, lies 0.54 um below the
macro and needs the core's straps to cross it for its vias. The static IR drop must stay within 3%
per rail, measured at the block's supply pins, with 3.0 mW added for each 256x128 macro and 1.8 mW
for the 256x64 (19.8 mW at one lane) on top of the macro Liberty's own power, which is on the safe
side. The chip budgets its own grid above the pins, and the assumed strap positions are given in
the integration notes.

Spare cells
-----------

The base layers carry spare cells, so that a change after the base masks are made can be done in
metal alone. The spares stand in 90 groups of one mix, spread over the core where the registers
are. Every group holds 14 spares and 2 tie cells in about 6.2 um of two rows.

Mix
~~~

The mix comes from the one functional change the block has had, the first-bad-pivot field of
release 1.2, which was an ECO on the 1.1 layout. Its 604 new cells were 295 logic cells, 59 scan
flops and 250 buffers of timing repair (``runs/spare_plan.rst``, from ``scripts/eco_cells.py``
on that ECO's database). Mapped onto simple gates, a metal-only version of its logic would have
taken 903 spares: 341 INV, 140 NAND2, 170 NOR2, 60 AOI21, 63 OAI21, 54 AOI22, 16 XOR2 and 59
flops, about four spares for every complex cell it used (an OA332 takes seven). The repair
buffers have no counterpart, since a metal-only change cannot resize, and a spare BUF serves a
long new wire. The group follows those shares:

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Master
     - Count
     - Area (um2)
     - Reason
   * - ``INVx2_ASAP7_75t_R``
     - 4
     - 0.233
     - 38% of the example's spares; two make a buffer, and NAND2 or NOR2 with INV make AND and OR
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - 16%
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - 19%
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.117
     - 7%
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0.117
     - 7%
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
     - 6%, and a 2:1 multiplexer with two INV, since the kit has no mux cell
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175
     - 2%, but hard to build from the others; XNOR2 is XOR2 and INV
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
     - a long new wire
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
     - 59 flops against 844 logic spares in the example, one in fourteen
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 0.087
     - tie the group's 28 inputs, at most 15 each (``SPARE_TIE_FANOUT``)

All are R-threshold cells in sizes that the layout may use (the flow bars the ``xp`` sizes of
NAND2 and NOR2). The figures are in ``flow/config.mk`` (``SPARE_*``).

Count and cost
~~~~~~~~~~~~~~

Of the order of 1 to 2% of the standard cells is customary. We take 90 groups, 1,440 cells or
1.8% of the final netlist. Over the whole core they hold, type by type, what the 1.2 change would
have needed (360 INV for 341, 180 NOR2 for 170, 90 flops for 59), but near any one place they
hold only part of it: within 20 um of a register there are at least one and typically three
groups, about 36 logic spares and 3 flops, among them 3 AOI22. So a change of about three
multiplexers or a dozen simple gates and a few flops in one unit can be made in metal, while a
change of the size of 1.2 needs new base layers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One group
     - 90 groups
   * - cells
     - 16
     - 1,440
   * - area
     - 1.662 um2
     - 149.6 um2
   * - leakage at TT, inputs low
     - 1.7 nW
     - 0.15 uW
   * - utilization (cells, taps and macros over the core)
     -
     - +0.45 points

The floorplan counts the spares' area with the synthesized cells, so the outline grows by their
share and the utilization stays at its target. The 90 spare flops are clocked, so their clock
pins add to the clock power, which the sign-off power figure includes.

Spread
~~~~~~

``flow/spares.tcl`` places the groups by query on the globally placed database, after scan
stitching. Registers (masters ``DFF*`` and ``SDF*``) are counted in bins of 5 um. The first 80
group sites are a weighted k-means of the bins (30 rounds, from a start at the heaviest bin and
then each bin farthest from the sites so far, weighted by the square root of its count), so dense
logic gets more groups. The means leave the sparse edges of the register area far from any group,
so the last 10 sites go to the bins farthest from every site. A site inside a macro (with 2 um
around it) or a placement blockage moves to the nearest free point on rings of 0.54 um steps, since
abutting macros such as J1 and J2 leave no free edge between them, and the group's cells are set
in two rows centred on it. The floorplan check holds every register to at most 22 um from a spare of each
master (``SPARE_MAX_DISTANCE``), which keeps a spare's new wire at about 4 fF. The layout's
figures are in the integration notes.

Handling
~~~~~~~~

* Names: ``spare_gNN_K`` for the spares of group NN and ``spare_gNN_tieK`` for its tie cells, in
  group order from the south-west.
* Inputs go to the group's own TIELO cells and outputs are left open. Gates and tie cells, and
  the tie nets, are dont_touch, so that repair neither removes nor buffers them.
* Spares are added after global placement and before detailed placement, so that legalization
  fits them into the rows and the placer's density is not spent on them.
* A spare flop has D, SI and SE tied low and QN open. It stays out of the scan chains, since the
  chains are stitched before the spares exist and a spare in a chain would only shift a constant.
  After the clock tree is built, its CLK joins the nearest leaf net in the clock domain of its
  nearest register (the lane's or the junction unit's gate, or the ``core_clk`` or ``fab_clk``
  root), never one below a gate that synthesis added for a group of registers, and never a leaf
  that already drives 24 loads. So a spare in a lane runs on the lane's gated clock like the
  registers beside it, and a spare in the command port's fabric half on ``fab_clk``. A spare flop
  is not dont_touch, because the clock tree builder stops on one that is. A change that uses it
  can splice it into a chain of its own clock domain beside it by metal.
* A change clears dont_touch on the spares and tie nets that it uses. The netlist ECO script keeps
  it on the spare gates and ties.
* The spares are the only cells that serve no function of the present logic. They are there for
  later changes, and their cost is stated above.
* Sign-off sees the spares as ordinary cells: they have no path that is timed (tied inputs, open
  outputs), the equivalence checks find no output that they drive, and LVS and DRC treat them as
  any cell. The scan shift check counts the spare flops apart and fails if a chain reaches one. The floorplan check holds them to this plan (count per master, ties, open outputs,
  clocked flops, largest distance), and ``doc/spares.csv`` lists each with its place.

Open items
==========

* The junction equation cannot couple to the first cell of an outgoing pipe. Carrying the inlet
  cell's response would cost about 63 more operations a row (197 against 144 issue slots), which
  the 48-cycle row cannot hold. The block solves the system as defined above, and the
  linearization engine must write its junction balance in that form.
* The placed cell area, and with it the outline, comes from the first placement of the full
  netlist. The end of load, the accumulation and the back drain are estimates until the workload
  run measures the total.
* The trial synthesis missed 709 ps by 242 ps by its estimate of the layout, on a path from the
  link reset synchronizer to ``asm_out_valid``. Timing closure was not part of that run.
