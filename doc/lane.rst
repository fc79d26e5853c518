==========
Sweep lane
==========

A lane is a small VLIW machine. Every cycle one control word drives its three FMAs (F0, F1,
F2), the reciprocal (RC), four scratch register files, the six SRAM banks and their staging
registers. The words come from fixed tables: one kernel of 48 words for the forward row, one of
8 words for the back row, and one straight program for each kind of Schur exchange. The tables
are written by the schedule compiler (``model/lane_compiler.py``), which also says how many
registers each file needs. ``model/lane_sim.py`` runs the same tables cycle by cycle and is the
lane's reference below the reference model.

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
       J1 0..3, J2 0; for cell 0, +0 or -1 in place of the previous row's value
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

A word has 381 bits in ten groups. The sequencer decodes every field in the cycle before its
use: stage to row context, logical to physical register, address mode to SRAM address.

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
previous row. The pick writes the row context (valid, cell slot, first and last, pipe, inlet
code, pipe base) into entry *k* mod 8. After the last row the picks go on empty until the last
row has finished. A lane starts its first slot three cycles after ``fwd_start``, and
``fwd_done`` rises 131 cycles after the start of the last row's slot, when its last word has
reached the bank. For the benchmark network (128 rows a lane) that is 6,230 cycles after
``fwd_start``.

An SRAM access decoded for cycle *t* reaches the macro's pins in *t*\+1; read data is in the
read register from *t*\+3 until three cycles after the next access of that bank, since the macro
keeps reading its last address. A write takes the staging register as it stands in *t*\+1.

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
registers are loaded with y of each pipe's outlet (+0 at a boundary).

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

Memory use
==========

Besides the map of the specification, the lane uses these words as scratch:

- forward: none
- Schur exchange: words 4 to 7 of slots 0 to 2 (input and results), and E1 odd addresses 1 and
  5 (results); all are dead after the forward sweep, and the junction copy into lane 0 comes
  after the last exchange
- back: E1 at the odd address of every slot (x, for the next row of the pipe and the output)

Every forward row reads its own slot's words 0 to 2 before it writes E over them.

Clones
======

In trial synthesis with registers kept, these copies bring every lane register outside the
FMAs and the reciprocal to 24 loads or fewer, except the Schur kind copy ``kind_c1`` (26 loads):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Register
     - Copies
     - Loads of each copy
   * - run flag
     - ``running_q``, ``run_c0`` to ``run_c2``
     - control; FMA and reciprocal write enables; latch and lane loads; SRAM and x register enables
   * - sequencer fetch phase
     - ``phase_q``, ``phase_c0`` to ``phase_c3``
     - control; forward and back ROMs; one Schur ROM each
   * - sequencer slot, low bits
     - ``slot_c0``, ``slot_c1``, ``slot_c2``
     - FMA field decode; addresses of J0 to J2; addresses of J3, E0, E1
   * - latch loads
     - ``latch_load_c0``, ``latch_load_c1``
     - low and high half of each latch
   * - export port registers
     - ``x_regs_c0`` to ``x_regs_c3``
     - one byte of every export port
   * - reciprocal operand select
     - ``rc_ctrl[1:0]``, ``rc_sel_c1[5:0]`` (three copies)
     - one byte of the operand each
   * - Schur program mode and kind
     - ``schur_mode``, ``schur_mode_c1``; ``kind_q``, ``kind_c1``
     - control; ROM word select
   * - Schur pipe
     - ``pipe``, ``pipe_c1``
     - first slot; cell count of the pipe
   * - E0 write data select
     - ``e0_wsel_c[7:0]``
     - 16 bits of the E0 write data each
   * - FMA result copies
     - ``res_j_q``, ``res_e_q``, ``res_x_q``
     - Jacobian staging lanes; elimination staging lanes; x registers

The registers inside the FMAs and the reciprocal are not in this list.

Verification
============

``python3 model/lane_sim.py CASE..`` runs every step of the named cases of
``model/gen_cases.py`` through the lane model: forward rows against the reference rows, one
Schur exchange a pipe (inlet kinds 0, 1, 2, 1) against the reference chains, and the back sweep
against the reference state in retirement order. ``--corrupt N`` flips one sign bit of the
forward kernel and must fail.

``tests/unit/run_lane.sh [BUILD_DIR] [CASE..]`` first checks that the ROMs in ``rtl/`` and the
sizes in ``rtl/bts_lane.v`` are what the compiler gives. It then writes the vectors of lane 0 of
each case's first step with the lane model and runs ``tests/unit/lane_tb.sv`` in the four-state
simulator and in Verilator. The bench loads the records over ``ld_*``, compares every bank word
of the forward sweep, its done cycle and the pivot flag, runs the Schur exchanges with gaps on
both streams, and compares every back-sweep beat and its order while ``out_ready`` drops in about
one cycle of three.

Open items
==========

- The dense solve of the junction system (``dense_start``, ``dense_done``, ``y_out_*``) is not in
  the lane: those outputs are tied low. Its 2,262 FMAs and 18 reciprocals need a loop-structured
  control store; a flat table would take about 950 words.
- Trial synthesis of the lane at the slow corner gives 42,780 cells (7,453 registers), of which
  the three FMAs and the reciprocal are about 19,600. The lane's own share (staging registers
  with their load selects, operand selects and register file ports) is about twice its budget.
- The synthesis estimate of the layout misses 709 ps by 44 to 98 ps from run to run; the latest
  path is inside an FMA. Before layout, paths through the export ports into the operand selects
  miss by about 75 ps, the SRAM address decode by up to 180 ps and the link-beat load of the
  staging registers by about 160 ps (with 100 ps of input delay assumed). Registering the export
  ports a cycle earlier (a compiler rule that export reads come two cycles after the result) and
  reading the bank fields of the ROM a cycle ahead would remove the first two groups.
