==========
Sweep lane
==========

A lane is a small VLIW machine. Every cycle one control word drives its three FMAs (F0, F1,
F2), the reciprocal (RC), four scratch register files, the six SRAM banks and their staging
registers. The words come from fixed tables: one kernel of 48 words for the forward row, one of
8 words for the back row, and one straight program for each kind of Schur exchange. The tables
are written by the schedule compiler (``model/lane_compiler.py``), which also says how many
registers each file needs. Lane 0 also solves the dense junction system. That program is a
small loop sequencer with a step table of 17 entries, because a flat table would need about
1,100 words. ``model/lane_sim.py`` runs the same
tables and the same sequencer cycle by cycle and is the lane's reference below the reference
model.

Rows overlap. A forward row takes 131 cycles from its issue to its last SRAM write, and a new row
is issued every 48 cycles, so three rows are in flight. Each field of a control word carries the
stage of the row it works for (template cycle divided by the slot length), and the sequencer
finds that row's context from the stage.

Datapath
========

Each FMA issues one operation a cycle, ``fma(-a, b, c)`` or ``fma(a, b, c)``, with the negation
on A. Its operands are registered inside the unit at the end of the issue cycle, and its result
can be used six cycles later (ten for the reciprocal). A result can be taken directly in that
cycle (bypass), or from the unit's register file from the next cycle on.

.. list-table:: Operand sources (codes in this order)
   :header-rows: 1
   :widths: 10 90

   * - Port
     - Sources
   * - A
     - bypass F0, F1, F2; own register file; export ports F0.0, F0.1, F1.0, F1.1, F2.0, F2.1,
       RC.0, RC.1; latches 0 to 2; inlet y 0 to 2; pipe x 0 to 2
   * - B
     - bypass F0, F1, F2, RC; the eight export ports; read registers E0 0..3, E1 0..3, J0 0..3,
       J1 0..3, J2 0, J3 0 (dense solve only); for cell 0, +0 or -1 in place of the previous
       row's value
   * - C
     - bypass F0, F1, F2; own register file; the eight export ports; read registers J0 to J3
       0..3, E0 1..3; -0
   * - RC
     - bypass F0, F1, F2

The three latches of F\ *j* copy record values 3\ *j* to 3\ *j*\+2 (the row *j* of A) from their
read register positions, so that F\ *j* can use them while the bank reads other words. The inlet
selector gives y of the junction at the inlet of the row that the control word names, and the
pipe selector the pipe's x registers. Results enter the staging registers from a copy taken one
cycle after the result, which keeps the load on each FMA result register at 14.

Each operand select is built only with the inputs that the compiler's programs give that unit
and port. ``model/lane_compiler.py --parameters`` prints the masks (``F0_A_USED`` and so on,
one bit a code), and ``rtl/bts_lane.v`` passes them to ``bts_lane_operand``. A code outside the
mask reads the port's default (+0, or -0 on C). With the masks the three operand selects take
about 5,200 cells instead of 6,040. A schedule change that needs another source therefore needs
the new masks, and the unit bench checks that the RTL has them.

Register files
--------------

Each unit writes only its own file. The files rotate: register *r* of the row issued in slot *k*
is physical register (*r* + *k*) mod *n*, so a row's values never collide with those of the rows
before and after it (modulo variable expansion). The sequencer keeps one rotation counter a file
and adds it before the control word is registered.

.. list-table::
   :header-rows: 1

   * - File
     - Registers
     - Read ports
   * - F0
     - 18
     - A, C, two export ports
   * - F1
     - 8
     - A, C, two export ports
   * - F2
     - 7
     - A, C, two export ports
   * - RC
     - 4
     - two export ports

These are the forward template's needs (the largest number of values alive in one kernel
cycle). The back and Schur programs are allocated into the same files.

Control word
============

A word has 381 bits in ten groups. The sequencer reads the ROM word of the next fetch cycle a
cycle ahead into a register, so every decode starts at a flip-flop. It then decodes every field
in the cycle before its use: stage to row context, logical to physical register, address mode
to SRAM address.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Group
     - Bits
     - Fields
   * - f0, f1, f2
     - 40 each
     - stage (3), A source (5), A register (5), negate (1), B source (5), cell 0 constant (2),
       C source (5), C register (5), write-back (1), its stage (3), its register (5)
   * - rc
     - 13
     - issue (1), stage (3), operand (2), write-back (1), its stage (3), its register (3)
   * - x
     - 64
     - stage (3) and register (5) of each of the eight export ports
   * - bank
     - 72
     - for J0, J1, J2, J3, E0, E1: access (2: none, read, write), stage (3), address mode (3),
       offset (4)
   * - e0_staging
     - 1
     - which of the two E0 staging registers a write takes
   * - latch
     - 9
     - load of each latch
   * - lane
     - 84
     - for each of the 28 staging lanes: load (1) and source FMA (2)
   * - pipe
     - 18
     - inlet selector stage (3), pipe selector stage (3), x register load (1) and stage (3) for
       x0, x1, x2

Address modes: own slot (2\ *s* + offset), previous slot (2(*s*-1) + offset), next slot (the
pipe's first slot for its last cell), the pipe's first slot, and absolute (the offset). Every
access of a row whose context is empty is dropped, and so is every register write-back.

Row slots and timing
====================

The sequencer picks the next slot's row two cycles before the slot ends: the eligible pipe with
the most rows left, ties to the lowest local index, a pipe being eligible three slots after its
previous row. The counts and the candidate cells of every pipe are prepared a cycle ahead of the
pick, and the first pick of a program comes from the registered configuration. The pick writes the row context (valid, cell slot, first and last, pipe, inlet
code, pipe base) into entry *k* mod 8. After the last row the picks go on empty until the last
row has finished. A lane starts its first slot three cycles after ``fwd_start``, and
``fwd_done`` rises 131 cycles after the start of the last row's slot, when its last word has
reached the bank. For the benchmark network (128 rows a lane) that is 6,230 cycles after
``fwd_start``.

An SRAM access decoded for cycle *t* reaches the macro's pins in *t*\+1; read data is in the
read register from *t*\+3 until three cycles after the next access of that bank. A write takes
the staging register as it stands in *t*\+1.

Bank enables
------------

Each bank has its own chip enable register and its own clock gate (``bts_clock_gate``, placed
beside the macro's clock pin). The enable of a bank is set for cycle *t*\+1 exactly when an
access of that bank is decoded for cycle *t*, and its gate passes only the clock edge that ends
*t*\+1. The accesses are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Banks
   * - control word (forward, back, Schur and dense programs)
     - the bank that the word's access field names
   * - back output read, Schur result read
     - E1 for the back output, the named bank for a Schur read
   * - link beat
     - J0 and J1 for a lower half, J2 and J3 for an upper half
   * - junction copy word
     - the Jacobian bank that the copy names
   * - stream write of the Schur exchange
     - the Jacobian bank that the stream names

A bank that is not accessed sees no clock edge, so its macro output keeps the word of its last
access, read or write (a write returns the old word at that address). The read register of a bank
loads only in the cycle after the macro's edge, from a second enable register that follows the
first by a cycle, and otherwise keeps its word. The link's input registers load only with a beat.

In the benchmark workload (run ``test=workload`` of the top-level testbench on the routed
netlist) the banks see these shares of the core clock's edges: J0 20.8%, J1 22.5%, J2 15.1%,
J3 11.2%, E0 13.5% and E1 17.2%. The junction store sees 5.8%.

Forward row
-----------

The row reads A into the latches, B, C and d from its own slot, and C', g and E of the pipe's
previous cell (the previous slot) on B. At cell 0 the B port gets +0 for C' and g, and -1 or +0
for E. The row writes C' and g into E0 and E1 and E into words 0 to 2 of its own slot. The pipe's
next row reads them at the earliest 144 cycles after this row's start.

.. list-table:: Forward template
   :header-rows: 1

   * - Figure
     - Value
   * - issue slots used a kernel (of 48)
     - F0 47, F1 45, F2 42, RC 3
   * - length to the last write
     - 131 cycles
   * - slack of the recurrence through the banks
     - C' word 0: 17, word 1: 45, C'22 and g: 30, E words: 29, 56 and 81 cycles

Back row
--------

The E terms of chain *j* issue at 4 + 6\ *m* (chain 2 one cycle earlier) with y of the inlet
from the inlet selector on A and E on B; the C' terms issue at 25 + 6\ *k* with the next cell's
x from the pipe selector on A and C' on B. The row loads its x into the pipe's x registers and
writes it to the free elimination word of its slot (E1, odd address). At ``back_start`` the x
registers are loaded with y of each pipe's outlet (+0 at a boundary). The preload takes five
cycles, and the inlet selector goes back to the row's own code in its last cycle, because chain
2 issues its first E term one cycle earlier than the others.

.. list-table:: Back template
   :header-rows: 1

   * - Figure
     - Value
   * - issue slots used a kernel (of 8)
     - 6 on each FMA
   * - length to the last write
     - 47 cycles
   * - slack of the recurrence through the x registers
     - x0 15, x1 9, x2 4 cycles

The output reader keeps the retired rows' cells in a queue of eight. It reads a row's x in
kernel cycle 0, which the back template leaves free on E1, and presents it on ``out_data``. A
row is issued only while fewer than eight rows are issued and not yet taken by ``out_ready``; a
held slot is empty and does not count for eligibility, so back-pressure never changes the order.

Schur exchange
--------------

The input stream is written word by word into dead words of slots 0 and 1 (G into the odd address
of J0, J1 and J2 in the layout of A, where the latches read it; the rest into J3 addresses 0 to
4). The program of the inlet kind then runs once, as a row in the slot after the pipe's last
cell, so that the previous-slot mode reaches that cell's C', E and g. Results go to one word in
each of five banks (E1 at 1, J3 at 5, J0, J1 and J2 at 3, and E1 at 5) and leave two values a
beat; with 21 results the last beat's upper half is zero.

.. list-table:: Schur programs
   :header-rows: 1

   * - Inlet kind
     - FMAs
     - Program
     - Beats in and out
   * - 0, boundary
     - 36
     - 31 cycles
     - 11 and 6
   * - 1, other junction
     - 63
     - 37 cycles
     - 15 and 11
   * - 2, same junction (loop pipe)
     - 63
     - 47 cycles
     - 11 and 6

Dense solve
===========

After the last Schur exchange the junction unit copies S | s into lane 0's Jacobian banks: row
*r* in words 3 to 7 of slot *r*, which is J3 at address 2\ *r* and J0 to J3 at 2\ *r*\+1.
``dense_start`` then runs the solve of S y = s with 18 unknowns. Every y value leaves once on
``y_out_valid``, ``y_out_index`` and ``y_out_data``, from y17 down to y0, and ``dense_done``
follows the last one.

We solve in the order of the reference model, so the results are bit-exact. The LU has no
pivoting and carries s as column 18, so the forward substitution is the trailing update of that
column and sees its terms in the same order (*m* ascending). Step *k* (0 to 16) forms
l\ :sub:`ik` = a\ :sub:`ik` r\ :sub:`k` for the rows below and updates their columns *k*\+1 to
18. The back substitution runs by column: once y\ :sub:`m` is known, every t\ :sub:`i` with
*i* < *m* takes its term, *m* descending, so each chain again takes its newest term last.

Steps and slots
---------------

A step gives one row slot to each of the rows *k*\+1 to 17, and the next pivot row goes first,
so its diagonal reaches the reciprocal early (look-ahead). A slot issues one triple of columns a
cycle (columns 3\ *g*\+1 to 3\ *g*\+3, *g* from *k*/3 to 5), one column on each FMA: l on A from
F0's file, the pivot row's value on B and the working value on C, both from read registers. The
slot of the next pivot row also copies its triples into the pivot area. A slot lasts max(6 - *k*/3 + idle,
4) cycles, where steps with *k* mod 3 = 0 start with an idle cycle and swap the positions of F0
and F1, so that column *k*\+1 always falls to F1 or F2.

FMA 0 multiplies the next l in the cycles a slot leaves it free, with r from the reciprocal's
export port on A and the column value on B. The column values wait in a FIFO in F1's file (8
registers) or F2's (7), except in step 0, which reads them from J3 position 0. Ten l values of
step 0 are made before its first slot.

The sequencer (``bts_lane_dense``) counts steps, slots and triples. It decides in cycle *t*
what the FMAs issue in *t*\+3 and passes its decisions down a delay line to the read, issue,
write-back, staging and write stages. Its controls take the execute registers of the scheduler
while it runs. The only table is the step table (``rtl/bts_lane_dense_rom.v``, generated by
the compiler), which holds for each step the gap ahead of its first slot and whether each of
the five words is written a cycle late. The compiler finds the least gaps that keep every read
and write of one cycle in different banks.

.. list-table:: Step table
   :header-rows: 1

   * - Step
     - 1
     - 4
     - 6
     - 7
     - 10
     - others
   * - Gap (cycles)
     - 15
     - 13
     - 9
     - 6
     - 5
     - 0

Back substitution
-----------------

The t values are preloaded from column 18 (t\ :sub:`i` into register *i*/3 of F\ *i* mod 3),
and y17 = t17 r17. Each further y takes a window of 12 cycles: t\ :sub:`m-1` takes its last term
and is multiplied by r\ :sub:`m-1`, and the other t values take their terms with y\ :sub:`m`
from register 6 of its FMA (directly or through an export port). The reciprocal's file still
holds r14 to r17 from the LU. The other r values are made again a window ahead from the
diagonal, because the file has only four registers.

.. list-table:: Dense solve timing
   :header-rows: 1

   * - Event
     - Cycle after ``dense_start``
   * - first fetch of the sequencer
     - 3
   * - fetch of the last LU slot
     - 879
   * - ``dense_done``
     - 1,111

On the benchmark network the whole step at the top level takes 8,964 cycles.

Flags
-----

``flag_pivot`` rises when an operand of the reciprocal marked as a pivot (forward rows, and
every u\ :sub:`kk` of the dense solve) is zero, subnormal, infinite or NaN. ``flag_nonfinite``
rises on a non-finite x of the back sweep or a non-finite y. Both are sticky from
``flags_clear``, which the step controller raises with ``fwd_start`` in every lane, with or
without pipes.

Beside the flag the lane keeps the first bad pivot of the step in ``pivot_first``, which the
status sender reads (`Interface <interface.rst>`_, First bad pivot). The sequencer loads a
location (``pivot_location``, 19 bits) in the same statement and cycle as ``pivot_check``, from
the same row select, so both refer to the same reciprocal operand.

.. list-table:: Pivot location by source
   :header-rows: 1
   :widths: 16 84

   * - Source
     - Location
   * - forward row
     - junction bit 0, then the local pipe, cell and base of the row that ``w_rc[3:1]`` names
       (``ctx_pipe``, ``ctx_cell``, ``ctx_base``), and the pivot number from the reciprocal's
       source ``w_rc[5:4]``: F0, F1 and F2 give b'\ :sub:`00`, u\ :sub:`11` and u\ :sub:`22`,
       as the forward template places them
   * - dense solve
     - junction bit 1, the pivot index k as cell, and 0 for pipe, base and pivot. The index is 0
       for u\ :sub:`00` of the pre-pass, k+1 for the look-ahead pivot of step k, and the row of
       u\ :sub:`kk` where the back substitution sends it to the reciprocal again

The row is selected by comparing the stage field with ``slot_q - r`` for each row r, which is
``ctx_of`` without a subtraction after the late field. A bad pivot (``pivot_check`` and
``bad_pivot``) is held for one cycle in ``pivot_hit``, and the 12-bit location is formed there
with the cell index as cell minus base. ``pivot_first`` (location and valid bit) loads from that
stage when it is empty or holds a larger location. The hold stage keeps the compare, the load
enable and the 7-bit subtraction off the reciprocal's operand, which ``bad_pivot`` decodes late in
the cycle, so that only a multiplexer follows the stage field in the first cycle. Both stages are
cleared with the flags (core reset and ``flags_clear``), so a clear in either cycle drops the pivot
as it drops the flag.

Local pipes are numbered in increasing pipe number, so the smallest local location of a lane is
also its smallest by pipe number. The location reaches the status sender two cycles after its
check. A step's last check is in the dense solve at the latest, and the whole back sweep lies
between it and the STEP_DONE load.

Memory use
==========

Besides the map of the specification, the lane uses these words as scratch:

- forward: none
- Schur exchange: words 4 to 7 of slots 0 to 2 (input and results), and E1 odd addresses 1 and
  5 (results); all are dead after the forward sweep, and the junction copy into lane 0 comes
  after the last exchange
- dense solve: odd addresses of slots 18 to 102 in J0 to J3 (rows 1 to 17 after step 0, five
  words a row), and odd addresses of slots 64 to 117 in E1 (pivot rows of even steps) and J0 (odd
  steps); these record words (B, C and d) are dead after the forward sweep
- back: E1 at the odd address of every slot (x, for the next row of the pipe and the output)

Every forward row reads its own slot's words 0 to 2 before it writes E over them.

Clones
======

A few lane registers drive more loads than one flop can serve at 709 ps, or sit on paths that
need every picosecond, so they have copies. ``doc/clones.csv`` lists every copy with its full
instance path and what requires it: the merged load count over the flow's limit of 24, or the
slack of the worst placed path when the copies are merged, which must then be under the flow's
10 ps setup margin. ``scripts/README.rst`` describes the placement run that merges them, and
``scripts/check_clones.py`` compares the list with the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Register
     - Copies
     - Loads of each copy
   * - next fetch phase
     - ``phase_next``, ``phase_next_c1``, ``phase_next_c2``
     - forward and back ROMs; Schur ROMs 0 and 1; Schur ROM 2
   * - reciprocal operand select
     - ``rc_sel``, ``rc_sel_c1`` to ``rc_sel_c3``
     - one byte of the operand each
   * - E0 write data select
     - ``e0_wsel_q``, ``e0_wsel_c1`` (four bits each, all equal)
     - 16 bits of the E0 write data a bit
   * - FMA sign of the total (each FMA)
     - ``s2_negative[0]`` to ``s2_negative[3]``
     - one 19-bit slice of the magnitude each
   * - FMA normalization shift (each FMA)
     - ``s3_shift[0]``, ``s3_shift[1]``
     - high and low bits of the normalized magnitude

The lane reset, the run flag, the sequencer slot, the program mode and Schur kind, the latch
loads, the Schur pipe, the registered FMA results, the dense solve's running flag and the export
port addresses (``x_regs``) have no copies, because none of them needs one by either measure.

Trial synthesis
===============

We synthesize the lane alone at the slow corner with the project's settings (registers kept,
SRAM macros as black boxes), a clock of 709 ps with 21 ps of uncertainty and 100 ps of delay on
every input and output. The slack is that of the layout estimate.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Registers
     - Slack
   * - row programs only, before the timing work
     - 42,780
     - 7,453
     - -88 ps
   * - with the dense solve, before the timing work
     - 46,371
     - 7,870
     - -240 ps
   * - with the timing work
     - 50,172
     - 8,818
     - 0 ps
   * - with the operand masks
     - 50,006
     - 8,801
     - +2 ps

The cell count moves by about 1,000 cells between runs of almost the same RTL, as the timing
repair changes. Kept as a hierarchy, the operand selects fell from 6,043 to 5,203 cells with
the masks. The latest paths run from the dense sequencer's delay line into the scheduler's
bank and FMA control registers, inside the reciprocal, and from the kernel word's phase into
the word register, all within 5 ps of the clock. Before the timing work the latest paths came
from the export ports into the operand selects, from the control word into the SRAM addresses
and from ``ld_valid`` into the staging registers. We removed them by these changes:

- the ROM word is read a cycle ahead into a register (``word``), addressed by the next phase
- the row pick is prepared a cycle ahead (counts, candidate cells, one-row-left flags), and the
  first pick of a program comes from registered configuration values
- link beats are registered in the bank unit before they reach the staging registers, so a beat
  is written one cycle later
- the lane's reset is registered with three copies, so the lane leaves reset a cycle later
- the dense sequencer registers its decisions a cycle before they are decoded and keeps
  counters in place of population counts and divisions
- data registers of the sequencers have no reset

.. list-table:: Hierarchical trial synthesis, cells by module
   :header-rows: 1

   * - Module
     - Cells
   * - three FMAs
     - 13,192
   * - reciprocal
     - 4,538
   * - banks (staging, read and link registers)
     - 7,559
   * - register files
     - 6,401
   * - scheduler with its ROMs
     - 6,174
   * - operand selects
     - 5,203
   * - dense sequencer
     - 3,725
   * - lane top (x registers, junction values)
     - 2,650
   * - Schur unit and output queue
     - 1,311

About a fifth of all cells are inverters, most of them at the outputs of the flip-flops, since
the kit's flip-flop has an inverted output only. Every register saved in the lane therefore
saves about two cells.

Verification
============

``python3 model/lane_sim.py CASE..`` runs every step of the named cases of
``model/gen_cases.py`` through the lane model: forward rows against the reference rows, one
Schur exchange a pipe (inlet kinds 0, 1, 2, 1) against the reference chains, the dense solve
against the reference LU and back substitution, and the back sweep against the reference state
in retirement order. It then runs the dense solve on 40 made-up systems, with special values
(zero, subnormal and infinite pivots, infinities and NaN in s) in the odd ones. ``--corrupt N``
flips one sign bit of the forward kernel and must fail. ``--dense-vectors FOLDER --seed N``
writes the vectors of one made-up system.

``tests/unit/run_lane.sh [BUILD_DIR] [CASE[:STEP]..]`` first checks that the ROMs in ``rtl/``
and the sizes and operand masks in ``rtl/bts_lane.v`` are what the compiler gives. It then
writes the vectors of lane 0 of each case with the lane model and runs
``tests/unit/lane_tb.sv`` in the four-state simulator and in Verilator. The bench loads the
records over ``ld_*``, compares every bank word of the forward sweep, its done cycle and the
pivot flag, runs the Schur exchanges with gaps on both streams, preloads S | s over ``jw_*`` and
compares every y value, its cycle and ``dense_done``, and compares every back-sweep beat and its
order while ``out_ready`` drops in about one cycle of three. Four made-up systems run the dense
solve alone: a clean one, one that sets only the pivot flag, one that sets only the non-finite
flag, and one with a bad first pivot. The bench does not compare ``pivot_first``. The top-level
runs ``pivots`` and ``pivot_resets`` check the location at the ports (``tb/README.rst``).

In every run the bench also watches the six bank macros. A macro's clock may rise only with its
``ce_in`` high, its edges must equal the cycles in which ``ce_in`` is high, ``ce_in`` must be high
in exactly the cycle after an access of the table under Bank enables, and a read register
(its slice of ``u_mem.rq``) may change only in the cycle after an edge of its macro. With
``LANE_RTL`` the script takes the lane's own files from another folder, and each of these checks
failed in both simulators on a copy with a matching fault: the bank gates' test enable tied high,
E1 clocked on writes only, the read registers loaded a cycle late, and the enable of J2 stuck high.

Open items
==========

- The lane takes about 50,000 cells alone, against 42,780 before the dense solve, so the block
  is near its budget of 80,000 placed cells. The staging registers, the register file ports and
  the operand selects are the largest parts of the lane's own logic.
- The slack of the layout estimate is within a few picoseconds of zero on the lane alone, with
  the latest paths in the dense sequencer's control decode and inside the reciprocal and the
  FMAs. ``doc/clones.csv`` gives, for every clone, the loads it takes and the worst path from it
  in the block's placement, as ``scripts/clone_paths.py`` writes them.
- The dense solve could lose a few tens of cycles with a bypass on the chain of the last steps,
  where slots of four cycles leave the FMAs idle.
