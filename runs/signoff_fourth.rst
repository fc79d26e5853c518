======================
Fourth whole sign-off
======================

``make signoff SIGNOFF_FLAGS="--record -j 11"`` ran on a clean clone of commit 1f1aa1c with an
empty build folder, so the flow built the layout from the RTL of 251b291 before the project's own
checks and the sign-off command ran. ``signoff/pending`` was empty. The run took 36 minutes after
the flow and ended in:

::

  CHECKS PASS (or listed in signoff/pending)
  PASS  slack        45 of 45 items passed, 618 s
  PASS  rtl          7 of 7 items passed, 2030 s
  PASS  ir           2 of 2 items passed, 1582 s
  PASS  mutants      2 of 2 items passed, 1475 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bts: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that has something to judge passed: size, structure, placement, bench, design, grid,
coverage, crossings, equiv, macros, parasitics, electrical, slack, corners, LVS, gatesim, power,
DRC, mutants, IR drop, clocks, constrained, exceptions, SDC, rtl, routing and goals. The figures
went to ``runs/signoff.csv``.

What changed since the third run
================================

- ``rtl`` passes (``runs/rtl_freeze.rst``). The scratch files' addresses are sized to the files,
  and the dense solve's FIFO index stays in its array, so the 501 registers that the third layout
  could not pair are now proved or gone. 14,814 of 14,832 next states are proved, 17 compare points
  of the reciprocal's estimate rest on 64 random runs of 20,000 cycles with no difference, and the
  ``[[retimed]]`` entry is removed.
- 21 clone registers are merged (``runs/clones.rst``), and every clone left is required by its
  loads.
- The VSS rail under each SRAM has its vias (``runs/ir_grid.rst``).
- Repair after the tree aims at 10 ps, as the ECO round does.
- The status FIFO clear mutant is caught by the fab_reset run.

.. list-table::
   :header-rows: 1

   * - figure
     - third run (fce6f3c)
     - this run (1f1aa1c)
   * - verdict
     - 27 passed, ``rtl`` open
     - SIGNOFF PASS, 27 passed
   * - setup, func SS / TT / FF (ps)
     - +3.1 / +67.7 / +97.4
     - +10.6 / +71.2 / +101.7
   * - hold, func SS / TT / FF (ps)
     - +17.9 / +10.1 / +5.2
     - +22.3 / +11.3 / +4.9
   * - setup, shift SS (ns)
     - +5.66
     - +5.70
   * - die (um)
     - 238.086 x 148.770 (35,420 um2)
     - 237.816 x 148.770 (35,380 um2, goal at most 35,500)
   * - standard-cell area (um2)
     - 12,247
     - 12,160
   * - cells synthesized / in the final netlist
     - 70,470 / 83,237
     - 70,416 / 83,810
   * - registers
     - 15,052
     - 14,812
   * - IR drop VDD / VSS
     - 1.15% / 2.24%
     - 1.15% / 1.60%
   * - power at TT on the workload
     - 100.7 mW
     - 98.2 mW
   * - coverage, lines / branches
     - 99.2% / 96.7%
     - 99.2% / 96.7%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - wire length
     - 707,087 um
     - 703,577 um

The own checks (``scripts/run_checks.sh``) all passed ahead of the sign-off command: SLVT 8.4% of
83,810 cells, at most 23 loads on a lane register, 27 clones of 10 registers matching the list,
stage slack from 12.8 to 74.4 ps, utilization 61.9% placed and 63.5% routed at aspect 1.599, the
junction schedule in 945 of 1,000 cycles, the feed points, the four-state reset runs, and scan
shift on all 20 chains (14,780 flops, longest chain 746).

The flow's own timing on this layout was +11.1 ps after routing, +12.6 ps after the ECO round and
+5.7 ps on the final database (hold +4.6 ps at FF after the ECO round).

Unchecked
=========

- ``lock`` was not compared, because the clean clone had no locked limits beside it. The limits
  file of the commit is the locked copy of c310860.
- ``antenna`` has no rules in this kit, ``frozen``, ``rebuilt`` and ``levels`` have nothing listed,
  and no ``[[fault]]`` is configured.
- The SRAM views are typical only, so macro timing, power and IR drop rest on estimates.
- Hold at FF is +4.9 ps, on ``asm_out_ready`` into ``u_asm_out.skid_open``, the thinnest margin
  of the run.
