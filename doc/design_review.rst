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

Trial synthesis set ``LANES`` to 1, which changes the architecture. The cases below were worked
through when the plan was changed, and the findings above were checked against one lane. The
changed plan has not yet been reviewed by reviewers outside the design work.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 28 22

   * - Id
     - Case
     - Verdict
     - Reason
     - Test or run
   * - L1-1
     - Every Schur exchange now runs on lane 0, one pipe at a time. With a lane latency of 48
       cycles, four pipes with S_jk take 342 cycles to accumulate, against 329 for the two-lane
       benchmark network.
     - no change
     - The budget re-derived for one lane is about 8,800 cycles, which leaves the dense solve at
       most about 1,140 cycles in the RTL against its list schedule of 945.
     - solve cycles of ``workload``
   * - L1-2
     - The requirements plan 13 SRAM macros and about 80,000 placed cells. One lane has 7
       macros.
     - no change
     - The requirements accept 1 to 3 lanes after trial synthesis, and the 13 macros belong to
       the planned two. The specification states the size as built: one lane, 7 macros, four
       pipes and 128 cells, and the same limit of 8,999 cycles for the benchmark network.
     - none
   * - L1-3
     - At one lane error bit 0 cannot be set, and bit 2 is set by every used pipe mapped to lane
       1, 2 or 3. Cases written for two lanes expect other status packets.
     - fixed
     - The interface states both. The ``errors`` case, generated at one lane, refuses pipes
       mapped to lanes 1 and 2 and leaves out bit 0.
     - ``errors``
   * - L1-4
     - DR-8 and DR-2 at one lane: the uneven lane and the junction at pipe 0's inlet now cover the
       whole network.
     - unchanged
     - Both findings are per lane and hold as they are.
     - ``uneven``, ``junctions``
