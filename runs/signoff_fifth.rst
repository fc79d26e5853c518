=====================
Fifth whole sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 8850d36, placed beside the
locked files, with an empty build folder. The flow built the layout of release 1.1 from the RTL of
08a8b8c, and then the project's own checks and the sign-off command ran. ``signoff/pending`` was
empty. The sign-off command took 36 minutes and ended in:

::

  CHECKS PASS (or listed in signoff/pending)
  PASS  slack        45 of 45 items passed, 692 s
  PASS  mutants      2 of 2 items passed, 1318 s
  PASS  power        4 of 4 items passed, 1598 s
  PASS  ir           2 of 2 items passed, 1982 s
  PASS  rtl          7 of 7 items passed, 2121 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that has something to judge passed, ``lock`` included: size, placement, bench,
structure, design, grid, coverage, crossings, equiv, macros, parasitics, electrical, slack,
corners, LVS, gatesim, DRC, mutants, power, IR drop, rtl, routing, constrained, clocks,
exceptions, SDC and goals. The figures went to ``runs/signoff.csv``.

What changed since the fourth run
=================================

- Each SRAM is clocked only in the cycles of its accesses, synthesis gates 7,059 register bits
  behind 897 inferred gates, and the junction unit rests through most of FORWARD
  (``runs/power_1.1.rst``). The power goal of 75 mW is a new ``[[goal]]``, met at 63.3 mW.
- The cell count fell by 8,337, since the enable multiplexers of the gated registers are gone,
  and so the outline shrank to 234.252 x 146.340 um at the same 62% utilization.
- ``rtl`` proves 14,834 of 14,851 register next states, 909 macro inputs and every clock and reset
  with the inferred gates in place. The 17 points left are the reciprocal's estimate again, with no
  difference in 64 random runs of 20,000 cycles.
- Mutants: 26 of 30, one fewer than before, because the new draw holds the test enable of a bank
  gate (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run (1f1aa1c, release 1.0)
     - this run (8850d36, release 1.1)
   * - verdict
     - SIGNOFF PASS, 27 passed, ``lock`` not compared
     - SIGNOFF PASS, 28 passed
   * - setup, func SS / TT / FF (ps)
     - +10.6 / +71.2 / +101.7
     - +8.6 / +79.7 / +109.0
   * - hold, func SS / TT / FF (ps)
     - +22.3 / +11.3 / +4.9
     - +7.1 / +5.3 / +4.0
   * - setup, shift SS (ns)
     - +5.70
     - +5.71
   * - die (um)
     - 237.816 x 148.770 (35,380 um2)
     - 234.252 x 146.340 (34,280 um2, goal at most 35,500)
   * - standard-cell area (um2)
     - 12,160
     - 11,549
   * - cells synthesized / in the final netlist
     - 70,416 / 83,810
     - 62,450 / 75,473
   * - registers
     - 14,812
     - 14,822
   * - IR drop VDD / VSS
     - 1.15% / 1.60%
     - 0.91% / 1.20%
   * - power at TT on the workload
     - 98.2 mW
     - 63.3 mW (goal at most 75)
   * - coverage, lines / branches
     - 99.2% / 96.7%
     - 99.2% / 96.7%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - wire length
     - 703,577 um
     - 681,205 um

The own checks (``scripts/run_checks.sh``) all passed ahead of the sign-off command: SLVT 10.3% of
75,473 cells, at most 21 loads on a lane register, 27 clones of 10 registers matching the list,
stage slack from 5.2 to 106.1 ps, utilization 62.3% placed and 63.8% routed at aspect 1.601, the
junction schedule in 945 of 1,000 cycles, the feed points, the four-state reset runs, and scan
shift on all 20 chains (14,790 flops, longest chain 746) through the clock gates.

The flow's own timing on this layout was +4.1 ps after routing and after the ECO round, whose
round was undone for too little gain, and +4.1 ps on the final database (hold +6.0 ps at FF after
the ECO round). The clean clone's final DEF and netlist are byte for byte those of the trial build
that ``runs/power_1.1.rst`` measured.

Unchecked and weak
==================

- ``antenna`` has no rules in this kit, ``frozen``, ``rebuilt`` and ``levels`` have nothing listed,
  and no ``[[fault]]`` is configured.
- The SRAM views are typical only, so macro timing, power and IR drop rest on estimates.
- Setup at SS is +8.6 ps, on an FMA's trailing-zero count (``s2_total`` into ``s3_trailing`` of
  FMA 1), below the 10 ps that the ECO round aims at.
- Hold at FF is +4.0 ps, on ``asm_out_ready`` into ``u_asm_out.beat_sent``, the thinnest margin
  of the run.
- The main mutation draw is at 26 of 30, one above its bar of 85%.
