=====================
Power recovery for 1.1
=====================

Release 1.0 draws 98.2 mW on the workload at TT (``runs/power_baseline.rst``). Two causes stood
out there: every SRAM took a clock edge in 99% of the cycles, which its view charges whatever the
chip enable does (25.8 mW), and 8,434 registers held their value on nearly every edge while their
clock ran (13.2 mW). We removed both at the cause, in three changes, and measured each on a trial
layout with the sign-off's own power check (``signoff run ... --only power``, workload run on the
final netlist at 0.709 ns, TT). The tables come from ``scripts/power_breakdown.py`` on those runs.
The SRAM figures rest on typical-only views and are estimates.

Changes
=======

SRAM clocks (08a8b8c). Each of the six lane banks has its own chip enable register, set only for
the cycle of its access, and its own clock gate beside the macro's clock pin (``doc/lane.rst``,
Bank enables). The junction store's clock passes a gate opened by its chip enable. The read
registers of the banks and the link's input registers load only with their data. Before, the
lane banks shared one enable that was high for 96% of the workload.

Register groups (6ba2b55). Synthesis puts a clock gate in front of every group of eight or more
registers that share a load enable, 897 gates over 7,059 register bits. Scan insertion joins
their test enables to ``scan_en | test_mode``. This gated the register files, the staging and read
registers of the banks, most of the assembly link in, the command FIFOs, the lane's x registers
and part of the schedule.

Junction unit in FORWARD (08a8b8c). The junction unit now reports ``busy`` while records are
still on their way to its store, and its gate closes in FORWARD once that ends. Its registers
see 23% of the edges instead of 88%.

Results
=======

The first two changes were measured together (trial A: the RTL without the junction change, and
the flow before the SRAM gates were moved beside their macros), and the third on the full change
set (trial B, the flow of 8850d36, whose layout the release rebuilds).

.. list-table:: Workload power at TT by part (mW)
   :header-rows: 1

   * - Part
     - 1.0 release run
     - trial A
     - trial B
   * - SRAMs, fixed figure of the specification
     - 19.80
     - 19.80
     - 19.80
   * - SRAMs, clock pins
     - 25.81
     - 4.03
     - 4.03
   * - SRAMs, other pins and leakage
     - 1.06
     - 1.05
     - 1.04
   * - clock tree
     - 11.53
     - 10.81
     - 10.13
   * - registers
     - 27.23
     - 17.28
     - 14.91
   * - logic
     - 12.76
     - 13.62
     - 13.38
   * - total
     - 98.19
     - 66.60
     - 63.29

What each change saved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Saved (mW)
     - Where
   * - SRAM clocks
     - 21.8
     - SRAM clock pins 25.81 to 4.03. The banks now see 11 to 23% of the edges and the store 5.8%.
   * - register groups, with the bank and link registers' new enables
     - 10.0
     - registers 27.23 to 17.28. The bank unit went from 3.48 to 0.85 mW, the register files from
       1.88 to 0.45, the assembly link in from 2.77 to 0.68 and the command port from 1.83 to 0.32.
   * - junction unit in FORWARD
     - 3.3
     - junction registers 3.45 to 0.93, and 0.7 mW of clock tree behind its gate
   * - gates and their enables
     - -0.9
     - logic 12.76 to 13.62 in trial A, mostly the enable terms of the new gates

The clock tree saved less than the registers behind it, because the 897 inferred gates hang on
the lane's and the command port's trees like registers and each drives its group directly.

Goal
====

The goal is at most 75 mW at TT (``[[goal]]`` on ``power_mw`` in ``signoff/bts.toml``). Trial B
draws 63.3 mW, so the first attempt met it with 11.7 mW to spare. The chip's four instances draw
253 mW in place of 393 mW.

What is left
============

- The FMAs and the reciprocal take 6.9 mW in registers and 9.0 mW in logic. They change on about a
  third of the edges, because they compute on every cycle. The reciprocal is issued in 3 of the 48
  cycles of a forward row, but the control word carries no issue bit for it, so its pipeline
  cannot be stopped without a new field in the kernel tables.
- Synthesis gated no register of the configuration (0.89 mW), the junction unit's enabled
  registers, the assembly link out (0.49 mW) or the step control. Its note counts 218 bits in
  groups under eight and 173 with a late or untimed enable, and leaves about 2,500 further
  enabled registers as they are without a reason that we could read. The junction's share is
  small now that its own gate closes in FORWARD.
- The lane schedule still sees 70% of the edges (1.74 mW), since its fetch and decode registers
  load every cycle of a program.
