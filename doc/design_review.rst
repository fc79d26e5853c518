=============
Design review
=============

Before design work the plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it, recomputed its budgets and reported the faults they
could show. The plan was then fixed as below, and the `Specification <plan.rst>`_ carries the
result. Bench runs are named by their ``+test=`` argument.

Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With the lowest index innermost, back substitution in the 18x18 junction system is one
       serial chain of 171 dependent FMAs. The list schedule of the solve then takes 1,761
       cycles, and the step misses 8,999 by several hundred cycles.
     - high
     - In every substitution the newest unknown enters its chain last. The critical path drops
       to 594 cycles and the list schedule to 945. The junction budget is taken from a list
       schedule of the model's own chains.
     - ``model/junction_schedule.py``, and the solve cycles of ``workload``
   * - DR-2
     - The SRAMs have no write mask. Copying S into lane 0's free B, C and d positions rewrote the
       third E word and destroyed E_s(2,2) of pipe 0, cells 0 to 16. In the junction store two
       separate read-modify-writes of a word that holds two blocks restore a stale half.
     - medium
     - The S image uses only words 3 to 7 of slots 0 to 17, which hold no E value. Store updates
       are merged per word, with one read-modify-write per address in flight.
     - ``junctions`` (junction at lane 0 pipe 0's inlet with neighbouring junctions), bit-exact
   * - DR-3
     - A 256-bit junction beat needs four writes into the 64-bit store, and S must be cleared
       every step or the previous step's terms remain.
     - low
     - Junction and G beats are taken at most one in four cycles, and words 0 to 173 are cleared
       while the cell records load.
     - ``junctions`` (second step with a different junction map), ``workload`` (three steps)
   * - DR-4
     - A fabric reset with both FIFO pointers at 5 takes the write pointer to 0 at once. The core
       half sees 0 against 5 and takes a stale word as a command.
     - high
     - First fixed by resetting both halves from either pin. That fix was replaced by the
       four-phase clear of R2-2.
     - ``core_reset``, ``fab_reset`` (pointers non-zero, beat in flight, access in the first
       cycle after release)
   * - DR-5
     - A fabric reset lands after the header and first payload beat of a PIPE_TABLE. The core
       parser completes the old packet with the restarted host's next beat while a step reads the
       table.
     - high
     - Headers carry a marker. After either reset the parser discards and counts a partial
       packet and waits for a header, and the next status packet reports the reset.
       Configuration sent during a step goes to a shadow copy.
     - ``fab_reset`` (mid-packet during a running step, configuration during a step)
   * - DR-6
     - The reset synchronizer's second stage sat in a scan chain. Every 0 shifted through it
       pulsed the domain reset, and ASAP7 has no scan flop with a reset, so the chain flush fails.
     - high
     - Registers take the synchronized reset synchronously, synchronizers stay out of the chains,
       and ``test_mode`` replaces each synchronizer output with its pin. Reset crossings are
       declared for ``func`` only.
     - scan shift simulation through every chain on the routed netlist
   * - DR-7
     - A loop pipe on junction 2 reads S_22 twice, forms both products from the old value, and
       the second write drops G C'. Two overlapped pipes into one junction lose a pipe's terms the
       same way, unflagged.
     - medium
     - A loop pipe uses one chain per element, the G C' terms first and then the G E terms. The
       accumulator waits when a pipe's blocks overlap those of the pipe before it.
     - ``junctions`` (loop pipe, two consecutive pipes into one junction), bit-exact
   * - DR-8
     - Lanes of 35, 31, 31 and 31 cells under plain round-robin. The long pipe's last four rows
       stand three slots apart, which adds 6 empty forward and 6 empty back slots (336 cycles)
       and breaks the limit.
     - medium
     - Issue the eligible pipe with the most rows left. No slot is lost while the longest pipe
       has at most 43 cells, and the limit is stated for such lanes.
     - ``uneven`` (43, 29, 28, 28 cells a lane, under 9,000 cycles)
   * - DR-9
     - At two lanes, twelve 16.72 um macros in columns of their own plus the junction column take
       217 um of a 272 um core, leaving channels of about 9 um, where rows get no taps. Stacking
       the elimination pairs under Jacobian pairs fixes the width but needs a core at least 170 um
       tall, and at one lane the core is about 139 um tall.
     - high
     - At one lane the width failure does not arise. The seven macros stand in one row along the
       north edge, each pair facing across a channel of at least 14 um, and take 173 um of the
       222 um width. The logic lies under and east of the row.
     - floorplan check script (channel widths, macro orientation, pin sides), and sign-off's
       placement check (taps)
   * - DR-10
     - A Booth multiplicand bit on 26 loads is cloned in two. Synthesis joins registers that are
       equal from reset on, so the pair becomes one register on 26 loads and the clone list no
       longer matches the netlist.
     - medium
     - Synthesis keeps registers, and the clones by name, from the first run. The budget carries
       about 5% more cells.
     - lane-register fanout script, clone-list check against the final netlist
   * - DR-11
     - IR drops of the block and the chip grid add, so the block's share must be fixed.
     - low
     - No change. The 3% limit is the block's own, measured at its M7 supply pins where the
       chip's straps land, and the chip budgets its grid. The stated macro power is added to the
       Liberty's own, which is on the safe side.
     - sign-off's ir check, fed at the strap crossings given in the
       `Integration notes <integration.rst>`_

Second reading
==============

A second reading of the plan found the cases below. No runs had been made for them when they were
written down, and the last column names what covers them.

.. list-table::
   :header-rows: 1
   :widths: 7 27 10 34 22

   * - Id
     - Case
     - Verdict
     - Reason
     - Test or run
   * - R2-1
     - Clock gates closed during reset, so gated registers miss their synchronous reset.
     - fixed
     - Every gate is forced open while the core reset is asserted, and the core reset lasts at
       least two core edges after release.
     - four-state reset simulation, ``core_reset``
   * - R2-2
     - A reset asserting asynchronously inside the other, still running domain.
     - fixed
     - The FIFO clear is a four-phase handshake through synchronizers, so no reset reaches the
       other domain asynchronously. Command beats accepted in the two or three fabric cycles
       before the fabric half closes are discarded.
     - ``core_reset``, ``fab_reset``
   * - R2-3
     - The junction equation cannot couple to the first cell of an outgoing pipe.
     - open
     - The block solves the system as the requirements and the plan define it, where a junction
       couples only to the outlet cells of its incoming pipes. Carrying the inlet cell's response
       costs about 63 more operations a row (197 against 144 slots), which the 48-cycle row
       cannot hold. The linearization engine must write its junction balance in that form.
       Listed as an open item in the specification.
     - none
   * - R2-4
     - Output beats carry no cell number, and their order was undefined.
     - fixed
     - One total order: the issue policy with ties to the lowest pipe, lanes in fixed order by
       retirement index. Back-pressure never changes it.
     - every bench run compares beats in order, ``stalls``
   * - R2-5
     - An infinite pivot gives finite results without a flag.
     - fixed
     - PIVOT is set whenever a reciprocal input is zero, subnormal, infinite or NaN.
     - ``special``
   * - R2-6
     - On small networks junction records arrive before the store is cleared.
     - fixed
     - The first junction beat waits for the end of the clear.
     - ``small``

Change to one lane
==================

Trial synthesis set ``LANES`` to 1, which changes the architecture, so the changed plan was
reviewed in the same way by reviewers who had no part in the change. They worked the cases below
through the one-lane plan and interface, and built small trial layouts at SS (RVT cells, estimated
parasitics, abstract SRAM views) where a figure was needed. Those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1-1
     - The link's output flops stand at the south edge, and their clock comes from the
       ``core_clk`` pin on the north edge. A trial tree from a pin at the north centre to 900
       flops along the south edge gave 270 to 278 ps of insertion delay (377 to 392 ps for 13,000
       flops spread over the core). The link delays are set against the clock at the pin, so
       ``asm_out_valid`` (flop, reset AND gate and ``BUFx4`` into 10 fF, 151 ps) arrives at
       1.05 x 278 + 151 = 443 ps against 227 ps, and a bare ``asm_out_data`` flop at 354 ps.
       Every link input has a minimum delay of 0 and misses hold by about 320 ps (1.05 x 278 ps of
       capture clock, 19 ps hold time, 10 ps uncertainty). The 242 ps miss of the trial synthesis
       on the ``asm_out_valid`` path fits this.
     - high
     - Set the link budgets against the clock at the port registers, which the chip's tree
       matches. The SDC gives the link's virtual clock the port registers' target insertion delay
       as source latency, the clock tree holds the port registers within a stated skew of that
       target, and the integration page gives the figure. The command streams have the same form
       and take the same change.
     - sign-off's port budget and port-register skew checks at SS and FF after the clock tree,
       and setup and hold slack on ``asm_*`` in the CI flow
   * - L1-2
     - Fields of pipes 4 to 11 are ignored at one lane, so a used pipe there is never checked.
       PIPE_TABLE beat 0 = 0x0000002020202020 (pipes 0 to 4 of 32 cells), every pipe in lane 0
       with boundaries at both ends: a two-lane build refuses the step with bits 0 and 1, but the
       one-lane build starts it. It takes 4 x 128 + 12 = 524 beats while the host sends
       4 x 160 + 12 = 652. Beats 512 to 523 (pipe 4, cells 0 to 2) are taken as junction records,
       a STEP_DONE follows, and the other 128 beats load into the next step.
     - medium
     - Refuse a step whose shadow table gives a non-zero cell count to a pipe at or above
       ``4*LANES``, under error bit 2, and state it in the interface.
     - ``errors`` (pipe 4 of 32 cells, STEP_REFUSED with [45:40] = 0x04, then a good step)
   * - L1-3
     - Error bit 1 counts cells per lane, but the interface does not say whether a lane number at
       or above ``LANES`` counts. Pipes 0 and 1 of 100 cells, both mapped to lane 1, with tag 2:
       bit 2 is set, and lane 1 holds 200 cells, so status beat 0 is 0xD201060000000002 if bit 1
       counts every lane number of the map and 0xD201040000000002 if it counts built lanes only.
       A testbench cannot tell which is right.
     - low
     - State that bit 1 sums the cells of each lane number 0 to 3 of LANE_MAP, whatever
       ``LANES`` is, which also agrees with a single pipe of more than 128 cells always setting
       it.
     - ``errors`` (this case)
   * - L1-4
     - The channels are exactly 14 um, the plan's minimum, but rows are cut on the 0.054 um site.
       A trial floorplan with J0 at the core edge and J1 14.0 um east of it gave row pieces of
       13.932 um in the channel, and 9.936 um with the kit's default row halo of 2 um. Both are
       below the 14 um under which the plan says rows get no taps. The trial's tap insertion
       still placed end taps in these rows, so the failure rests on the plan's own rule.
     - low
     - Make each channel 14.5 um with no row halo (rows of 14.472 um, a row of 175.04 um of the
       222 um width), and have the floorplan check measure row pieces rather than macro gaps.
     - floorplan check script (row piece widths in every channel), sign-off's placement check

No fault was found in these areas:

* Cycle budget. The plan's rows add up to 15 + 6,230 + 342 + 179 + 945 + 11 + 4 + 1,024 + 50 =
  8,800 cycles, which leaves the dense solve 1,144 cycles in the RTL. A benchmark network of four
  pipes and six junctions can hold at most two loop pipes, and their 47-cycle program adds at most
  20 cycles to the accumulation.
* Outline and macros. We recomputed the core (30,853 um2, 222.2 x 138.9 um), the macro footprint
  (9,129 um2), the row (7 x 16.72 + 4 x 14 = 173.04 um, store at 108.88 to 125.60 um, strips of
  55 and 49 um) and the pin edge of every macro against its channel.
* Pins. The 356 south pins get 0.62 um of edge each, about 13 tracks at the 0.048 um pitch of M5,
  and the 178 north pins would fit in the 105 um of channels and east strip alone.
* Paths to the banks. In a placed trial, a flop at the south-east corner drove the lowest
  write-data pin of J0, about 294 um away, with slew buffering only and met setup with 252 ps of
  slack, so one register stage reaches every bank from the link.
* Clock gates, scan and supply. The two gates, the 19 core chains of about 670 flops and the
  macro power of 19.8 mW were checked at one lane. The plan gives no strap widths or pitches, so
  no IR-drop case could be worked, and that is left to the sign-off IR check.
* Interface at one lane. The JUNCTION_MAP example (0x8DA448), the first STEP_DONE beat
  (0xD101C00000000001), and the beat count of a step agree with the stated rules. The ``asm_in_ready`` delay was
  worked as 4 x 1 + 3 = 7 core edges from the plan as it then stood; the control unit as built takes
  the first beat 4 x 1 + 5 = 9 edges after the parser takes STEP_START (``control.rst``).

Release 1.2: first bad pivot
============================

The location field of STEP_DONE (`Interface <interface.rst>`_, First bad pivot) and its ECO plan
(`Release 1.2 <eco.rst>`_) were reviewed before the RTL patch by a reviewer who had no part in
them and had only the requirements, the interface and the plan. The plan was then changed as the
fix column says. The runs named are those of the ECO bench in the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-1
     - Pipe 0 unused, pipes 1 to 3 used, and only u\ :sub:`17,17` of the junction solve bad. If
       the junction location went through the pipe lookup, local pipe 0 would read as pipe 1 and
       give 0x4489 for 0x4089. Stale pipe or pivot bits could also make a higher k compare
       smaller.
     - medium
     - The dense capture loads pipe 0 and pivot 0, and a JUNCTION location is not translated.
     - ``pivots`` (junction-only step with pipe 0 unused)
   * - E-2
     - The plan did not say which configuration turns the local pipe index into the pipe
       number, or when. Translated from the shadow copy after a new PIPE_TABLE, pipe 1 cell 3
       would read as pipe 2 (0x0819 for 0x0419).
     - medium
     - Translate at ``done_load`` from the active configuration, which no step can replace before
       then, and snap the 4-bit pipe number.
     - ``pivots`` (PIPE_TABLE sent during the step)
   * - E-3
     - The ECO goals contradicted the plan: a re-synthesis keeps no gate names, an ECO ahead of
       fill displaces no fill, so ``cells_removed`` had to be 0 while gates of 1.1 were replaced,
       and ``logic`` was frozen although the field changes it.
     - medium
     - Copy the changed registers' cones from the new netlist, leave replaced gates in place
       without loads, run on the filled database so that displaced fill is the only removal,
       and list the ECO's cells and touched start cells as exceptions to ``logic``.
     - sign-off ``frozen`` and ``goals`` on the ECO configuration
   * - E-4
     - Bits 61 and [55:49] of every status FIFO word were always written 0 in 1.1 and could have
       been swept, which would need storage and more cells than the estimate.
     - medium
     - Checked in the 1.1 synthesis record: all 512 word flops and 64 output flops are kept. The
       plan says so.
     - 1.1 ``registers.tsv``; ``pivots`` (fields with those bits set pass the FIFO)
   * - E-5
     - With more lanes, comparing local indices before translation picks the wrong pipe (pipe 2
       in lane 1 local 0 before pipe 1 in lane 0 local 1).
     - low
     - Translate each lane's location, then take the smallest.
     - control unit bench at ``LANES = 2`` (``tests/unit/ctrl_tb.sv``, 0x041D), which fails on a
       copy that orders the lanes by local pipe
   * - E-6
     - The refused-step test could not fail on 1.1, which also sends 0. The tests missed an
       unused lower pipe, a higher pipe met first in time, two bad pivots in one cell, a fabric
       reset alone, and a stalled status port.
     - low
     - Tests added for each, and the refused step is tested on a planted fault.
     - ``pivots``, ``pivot_resets``
   * - E-7
     - The plan claimed no new timing relation, but the row select through ``ctx_of`` and a
       subtraction feed a new register, the select gains loads, and new clock sinks join leaf
       nets.
     - low
     - The plan names the new paths, which sign-off times, the fan-out and clone checks run on
       the ECO netlist, and hold is judged at FF by sign-off.
     - sign-off ``slack``, own fan-out and clone checks on the ECO database

The reviewer found no fault in the examples of the interface (0x082B, 0x0001, 0x0FFD, 0x4089,
0x4001), the order of the rule, the field widths, bit [48] against PIVOT, the clearing at the
forward start and at a core reset, the alignment of the location with ``pivot_check``, and the
zero field of STEP_REFUSED and PACKET_ERROR.

The first ECO runs missed setup on the location path (`Release 1.2 <eco.rst>`_, Timing), so the
RTL patch was changed: the scheduler sends the selected row's cell and base apart, and the lane
holds a bad pivot one cycle (``pivot_hit``) and subtracts there. The changed patch was reviewed
again by a reviewer who had no part in it, with the interface and the patch. Cases were worked
through in a probed copy of the RTL and its bench.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-8
     - With ``LANES = 2``, a lane that holds no pipe in a step keeps its clock gate closed, never
       sees ``fwd_start``, and keeps the previous step's ``pivot_first``, ``flag_pivot`` and
       ``flag_nonfinite``. A step on lane 0 alone after a bad pivot in lane 1 reports PIVOT,
       NONFINITE and that lane's location (0x001B in the two-lane bench). The flags behave so in
       1.1 already.
     - low
     - Fixed at the cause: the gate of a lane without pipes also opens in the cycle of
       ``fwd_start``, the lane clears its flags on ``flags_clear``, and such a lane gets no forward
       start, so it runs no program. At ``LANES = 1`` the built logic is unchanged.
     - ``tests/unit/lanes2_tb.sv`` at ``LANES = 2``: fails on the RTL before the fix (step B
       reports PIVOT, NONFINITE and 0x001B), passes after, and fails on two planted faults

The reviewer found no fault, and measured, in the built configuration: at least 91 cycles
between the last pivot check of a step and ``done_load`` (2 are needed, and ``flag_pivot``
equalled the valid bit at every ``done_load``); no pivot check in the cycle of ``fwd_start`` or
the one before; a core reset swept over both cycles of the held pivot (every result matched the
flag and the next step reported its own location); all 18 junction indices, 0x4001 to 0x4089, and
junction and cell pivots together; the row compare equal to ``ctx_of`` in 7,425 checks, 292 of
them wrapping; the base never above the cell; and 33 refused STEP_STARTs, each with beat 1 zero
and each followed by a correct STEP_DONE.

Spare cells of release 1.3
==========================

The spare cell plan (`Specification <plan.rst>`_, Floorplan, Spare cells) and its scripts were
reviewed on the fourth 1.3 layout by a reviewer who had no part in them, with the requirements,
the plan, the scripts and the layout. The reviewer worked metal-only changes through it and
recomputed its figures.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-1
     - The scan shift trace counted the 90 spare flops as scan flops on no chain, so the check
       failed on every layout with spares.
     - high
     - The trace counts flops named with ``SPARE_PREFIX`` apart and fails if a chain reaches one.
     - scan shift check (20 chains shift), and a netlist with a chain flop renamed as a spare
   * - S-2
     - 20 of 90 spare flops hung on the wrong clock: 6 on leaves below gates that synthesis adds
       for groups of registers, 14 on another unit's gate (a spare among lane registers on the
       junction unit's clock).
     - high
     - The leaf is taken in the clock domain of the spare's nearest register, passing through
       synthesis and SRAM gates, never below them.
     - fifth 1.3 layout: every spare flop in its neighbour's domain, none below a synthesis gate
   * - S-3
     - A site moved out of one SRAM could land in the abutting one (J1 and J2, the store and E0),
       and legalization pushed three groups 12 to 15 um into single columns against the pins.
     - medium
     - A site in a keep-out takes the nearest free point on rings around it.
     - fifth 1.3 layout: no group spans more than 5 um
   * - S-4
     - Hanging spare flops pushed 11 clock leaves to 25 loads, over the limit of 24.
     - medium
     - Leaves at 24 loads take no spare.
     - fifth 1.3 layout: no leaf over 24 loads
   * - S-5
     - The spares serve no function of the present logic, and no document said so.
     - high
     - The plan states it with their cost; the release asks for them.
     - none (a document item)
   * - S-6
     - ``doc/spares.csv`` was missing, so the own check ``spare_list`` failed.
     - medium
     - The list is written from the final DEF and committed.
     - own check ``spare_list``
   * - S-7
     - The plan overstated what the groups near one place can build: complex cells took 4.2
       spares each, and a register has a median of 3 AOI22 within 20 um.
     - low
     - The capacity is restated (about three multiplexers or a dozen simple gates).
     - none (a document item)
   * - S-8
     - A change cannot rewire a spare while its tie net is dont_touch, and the netlist ECO script
       cleared dont_touch on every cell after its round.
     - low
     - The plan says that a change clears dont_touch on what it uses, and the ECO script keeps it
       on the spare gates and ties.
     - not run (no ECO in 1.3)
   * - S-9
     - A comment in ``flow/spares.tcl`` quoted figures of an earlier trial.
     - low
     - Replaced.
     - none

The reviewer found no fault in the areas, counts and leakage, the distances (every register within
19.9 um of a spare of each master on the routed layout, the command port, the link and the
channels covered, every ``fab_clk`` register within 18.7 um of a ``fab_clk`` spare flop), the
determinism of placement (three reruns gave the same DEF), the structure, equivalence, fan-out,
clone and SLVT checks, and the chain length left for a spliced spare (longest chain 750).

