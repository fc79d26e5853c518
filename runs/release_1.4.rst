===========
Release 1.4
===========

Release 1.4 is commit ca35a3e: the 1.3 layout with the STALLED flag of STEP_DONE beat 0 [37] (`Interface
<../doc/interface.rst>`_, Back-pressure flag) made in metal alone: 18 spare cells, 47 nets, the
masks of M1 to M4 and V1 to V3 (``runs/eco_stall.rst``, ``doc/eco.rst``, Metal-only change). A
clean clone of 3d34460 beside the locked files, with an empty build folder, ran in this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole 1.3 flow, the own
   checks and the whole sign-off run of ``signoff/bts.toml`` on the 1.3 layout, then the copy of
   the tree with the patches of ``eco/``, its synthesis, the netlist patch, the mapping onto the
   spares, the metal-only routing with the layer check, the own checks on the ECO database and the
   whole sign-off run of ``signoff/bts_stall.toml``. Both runs ended in ``SIGNOFF PASS``
   (``bts``: 28 passed; ``bts-1.4-eco``: 29 passed; ``record`` not compared, since it was
   recording), and ``runs/signoff.csv`` came out unchanged: every figure of both rows equals the
   one recorded in the main build (caee886 for ``bts-1.4-eco``). The step took 46 minutes.
2. The final and ECO DEFs, netlists and SPEF of the clone are byte for byte those of the main
   build, and so are the GDS files apart from the date stamps of their library and structure
   records (274 records each; no other GDS record differs).
3. ``make views VIEW_STEP=stall_eco VIEW_DIR=build/stall_eco/views``, ``make views_test`` with the
   same settings, ``make stall_eco_clock_report``, and for the comparison ``make views`` and
   ``make clock_report`` of the 1.3 layout, in the same clone (10.5 minutes).
4. The clone moved to ca35a3e, which adds ``scripts/compare_views.py`` and the first version of
   this record and changes no input of a flow stage, and ran ``signoff run signoff/bts_stall.toml --release -j 6`` with ``signoff/pending`` empty. Its
   result is under Release run.

Sign-off of step 1
==================

The ECO configuration, from the log of step 1::

  signoff 1.6d: bts-1.4-eco (block, asap7)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  frozen       12 of 12 items passed, 114 s
  PASS  placement    4 of 4 items passed, 146 s
  PASS  lvs          7 of 7 items passed, 175 s
  PASS  electrical   13 of 13 items passed, 261 s
  PASS  slack        45 of 45 items passed, 265 s
  PASS  equiv        6 of 6 items passed, 355 s
  PASS  bench        16 of 16 items passed, 437 s
  PASS  coverage     3 of 3 items passed, 439 s
  PASS  power        4 of 4 items passed, 565 s
  PASS  gatesim      24 of 24 items passed, 714 s
  PASS  rtl          7 of 7 items passed, 739 s
  PASS  ir           2 of 2 items passed, 795 s
  PASS  routing      5 of 5 items passed, 832 s
  PASS  drc          3 of 3 items passed, 888 s
  PASS  mutants      2 of 2 items passed, 1084 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_solve_cycles=8964 synth_cells=63002 die_area_um2=34892 core_area_um2=33252
           cell_area_um2=11964 wire_length_um=6.7015e+05 power_mw=64.673 period_ns=0.709
           setup_slack_ns=0.010097 hold_slack_ns=0.006598 timed_endpoints=62987 exceptions=16
           excepted_endpoints=6872 max_delays_ns=10.709
  SIGNOFF PASS bts-1.4-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The excerpt keeps the checks that this record names; size, structure, grid, parasitics, corners,
crossings, macros, constrained, clocks, exceptions and sdc passed in the same run. ``frozen``
compared the ECO database with the 1.3 database built in the same clone: base layers, pins, pin
order, outline, ports, clock tree, and M5 to M7 with V4 to V6, all unchanged. ``goals`` held
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 (all 0) and
``nets_rerouted`` at 47 (46; the 47th changed net, ``_035402_``, keeps its wiring and takes a new
driver). ``equiv`` compared the ECO netlist with the reference of ``build/stall_eco/synth_patch``
(the 1.3 synthesis with the change's cones patched in, see Weak), and ``rtl`` with the patched
copy's RTL.

The own checks on the ECO database (``make stall_eco_checks``, ``build/stall_eco/checks/summary.txt``)::

  slvt           PASS    PASS slvt: SLVT 8.9% of 79222 cells (7030), limit 25%
  fanout         PASS    PASS fanout: 8542 lane registers, at most 20 loads (...), limit 24
  clones         PASS    PASS clones: 24 clones of 9 registers (55 bits) match build/stall_eco/bts.v
  spare_list     PASS    PASS  spare_list doc/spares_1.4.csv matches build/stall_eco/bts.def (1440 spares in 90 groups)
  stage_slack    PASS    PASS stage_slack: 24 stages in 4 units, worst slack from 13.0 ps (...) to 91.8 ps (...), limits 0 to 140 ps
  floorplan      PASS    floorplan check: PASS (0 failed)
  schedule       PASS    PASS schedule length 945 within the budget of 1000 cycles
  power_sources  PASS    power_sources: PASS feed points VDD 154, VSS 132
  four_state     PASS    2 passed, 0 failed
  scan_shift     PASS    SCAN SHIFT PASS
  eco_paths      PASS    PASS eco_paths: 11 endpoints of the patch, worst setup slack 81.2 ps (u_step_ctrl.phase[1]$_SDFFE_PP0P_/QN to spare_g76_13/D), margin 10 ps
  CHECKS PASS (or listed in signoff/pending)

The clone list ``doc/clones.csv`` matches the ECO netlist (``clones``), the spare list of the
hand-off marks the 18 used spares and equals the ECO DEF's (``spare_list``), the floorplan check
holds the free spares to the plan less the used ones, and the scan shift check shifts all 20
chains with the three used spare flops in chains 1, 15 and 16. The own checks of the 1.3 layout in
the same step passed as well.

1.4 against 1.3
===============

Both columns come from step 1 in the same clone (``build/signoff/bts`` and
``build/signoff/bts-1.4-eco``, ``report.json``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4 (ECO on 1.3)
     - 1.3
     - change
   * - setup slack at SS, TT, FF (func)
     - +10.1, +70.4, +101.9 ps
     - +11.5, +70.5, +101.3 ps
     - -1.4, -0.1, +0.6 ps
   * - hold slack at SS, TT, FF (func)
     - +10.3, +9.7, +6.6 ps
     - +11.9, +9.9, +6.0 ps
     - -1.6, -0.3, +0.6 ps
   * - setup slack in shift at SS
     - +5.67 ns
     - +5.67 ns
     - -1.4 ps
   * - worst setup path at SS
     - ``asm_in_data[82]`` into ``u_asm_in.pin_data[82]``
     - the same
     - a path of 1.3; the ECO's own paths have +81.2 ps
   * - cells: placed, synthesized, registers
     - 79,222; 63,002; 14,812
     - 79,222; 62,994; 14,809
     - no placed cell added; 3 registers now in spare flops
   * - standard-cell area, utilization routed
     - 11,964 um2, 63.9%
     - the same
     - none
   * - wire length, vias
     - 670,147 um, 847,615
     - 669,830 um, 847,399
     - +317 um (M2 +8, M3 +172, M4 +136 um; M5 to M7 unchanged), +216
   * - spare cells free
     - 1,422 of 1,440
     - 1,440
     - 18 used (3 flops, 4 INV, 4 NAND2, 3 OAI21, 1 NOR2, 3 BUF)
   * - scan chains
     - 20, longest 747 flops, 14,780 scan flops
     - 20, longest 746, 14,777
     - chains 1, 15 and 16 take one used spare flop each: 747 flops, polarity now inverting
   * - workload power at TT
     - 64.67 mW
     - 64.67 mW
     - +0.002 mW
   * - static IR drop, worst rail
     - 1.24%
     - 1.24%
     - none
   * - core clock insertion at SS, mean register arrival
     - 344.5 ps (sign-off), 320.0 ps (clock report)
     - the same
     - under 0.01 ps
   * - benchmark solve
     - 8,964 cycles
     - 8,964 cycles
     - none
   * - coverage of lines, branches
     - 99.24%, 96.73%
     - 99.24%, 96.72%
     - the patched copy's RTL
   * - mutants, main and control draw
     - 26 of 30, 19 of 20
     - the same
     - the same survivors

Setup at SS lost 1.4 ps on the 1.3 path from ``asm_in_data[82]``, which the ECO did not touch; the
shift paths and the hold at SS moved by the same order. The ECO's wires run beside those of the
link in the south, and the coupling that the extraction adds to the neighbouring nets is the likely
cause; it was not traced further. Every figure stays inside the specification's limits and the
flow's aim of +10 ps.

Hand-off of 1.4
===============

The views of step 3 (``build/stall_eco/views``) are built from the ECO database, one router session
for each mode and corner, and ``make views`` compared each with the layout: 20 of 20 checks pass
(GDS byte for byte, LEF, netlist, SPEF, SDC, and the six Liberty views in arcs and timing), and
``make views_test`` passed 19 of 19 damaged copies. The views of the clone are byte for byte those
of the main build. Against the layout, the functional views are at most 3.3 ps optimistic
(``asm_out_valid``, late clock-to-output at SS; 1.3's largest was 1.3 ps) and 13.0 ps pessimistic
(``sts_out_ready`` setup at SS), and the shift views at most 0.6 ps optimistic and 1.4 ps
pessimistic.

``scripts/compare_views.py build/views build/stall_eco/views`` gives what changes for the chip::

  func slow: 528 ports, largest change +3.8 ps (output asm_out_valid late rise), 1 ports moved by more than 0.5 ps
      output asm_out_valid: late rise 504.2 ps (+3.8), late fall 494.6 ps (+3.1), early rise 434.1 ps (+3.3), early fall 426.0 ps (+2.7)
  func typical: 528 ports, largest change +2.6 ps (output asm_out_valid late rise), 1 ports moved by more than 0.5 ps
  func fast: 528 ports, largest change +1.9 ps (output asm_out_valid late rise), 1 ports moved by more than 0.5 ps
  shift slow: 40 ports, largest change -0.2 ps (input scan_in[10] setup fall), 0 ports moved by more than 0.5 ps
  shift typical: 40 ports, largest change +0.2 ps (input scan_in[10] hold rise), 0 ports moved by more than 0.5 ps
  shift fast: 40 ports, largest change +0.1 ps (input scan_in[10] hold fall), 0 ports moved by more than 0.5 ps

Only ``asm_out_valid`` moves: the spare buffer that now taps its port net adds load behind the
port's driver, and its clock-to-output is 3.8 ps later at SS (1.9 ps at FF). The LEF holds the
same pins, shapes and obstructions as 1.3's, with the supply pins written first. The SDC files are
those of 1.3.

The clock report of the ECO database (``make stall_eco_clock_report``) passed, and differs from
1.3's in two figures by 0.1 ps: ``core_clk`` reaches its 14,266 registers at SS with a mean of
320.0 ps (skew 49.7 ps), and the port registers lie within 9.2 ps of that mean, as in 1.3. The
three spare flops that now hold registers were clocked in 1.3 already, so the tree is unchanged
(sign-off's ``frozen``, ``clock_tree``).

Weak
====

* ``equiv``'s reference netlist is the 1.3 synthesis with the change's cones patched in, not the
  full synthesis of the patched RTL, because two syntheses fill the undefined lane source 3 of
  ``bts_lane_mem`` differently (``doc/eco.rst``, step 1). ``rtl`` compares the ECO netlist with the
  patched RTL directly, but leaves 17 of 45,538 compare points (the reciprocal's ``s2_estimate``
  bits) on 20,000 random cycles, as it leaves 17 of 45,529 on the 1.3 netlist. The project's own
  equivalence run on the ECO netlist ended without an answer (exit 2), which is no pass, so no full
  proof of the ECO netlist against the patched RTL exists.
* A flag cleared only by a step start and not by the core reset cannot be told apart at the ports,
  so no bench run kills that fault.
* The 1.4 ps of setup lost on an untouched path at SS was not traced.

Release run
===========

Step 4, ``signoff run signoff/bts_stall.toml --release -j 6`` in the clone at ca35a3e::

  signoff 1.6d: bts-1.4-eco (block, asap7)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  frozen       12 of 12 items passed, 120 s
  PASS  equiv        6 of 6 items passed, 142 s
  PASS  placement    4 of 4 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 183 s
  PASS  electrical   13 of 13 items passed, 324 s
  PASS  slack        45 of 45 items passed, 332 s
  PASS  bench        16 of 16 items passed, 384 s
  PASS  coverage     3 of 3 items passed, 568 s
  PASS  routing      5 of 5 items passed, 751 s
  PASS  power        4 of 4 items passed, 811 s
  PASS  gatesim      24 of 24 items passed, 858 s
  PASS  ir           2 of 2 items passed, 921 s
  PASS  drc          3 of 3 items passed, 928 s
  PASS  rtl          7 of 7 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 1115 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=63002 die_area_um2=34892 core_area_um2=33252
           cell_area_um2=11964 wire_length_um=6.7015e+05 power_mw=64.673 period_ns=0.709
           setup_slack_ns=0.010097 hold_slack_ns=0.006598 timed_endpoints=62987 exceptions=16
           excepted_endpoints=6872 max_delays_ns=10.709
  SIGNOFF PASS bts-1.4-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
         nets_rerouted 46 (at most 47), power_mw 64.673 (at most 75)
  ir:    VDD 0.91243 %, VSS 1.2427 % (at most 3)

The excerpt keeps the checks named in this record; size, structure, grid, crossings, parasitics,
corners, macros, constrained, clocks, exceptions and sdc passed in the same run. The run took 19
minutes with 6 jobs, and ``record`` compared the 16 figures with the ``bts-1.4-eco`` rows of
``runs/signoff.csv``. Release 1.4 is commit ca35a3e.
