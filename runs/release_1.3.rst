===========
Release 1.3
===========

Release 1.3 is commit 54ec7b1: the layout that the flow builds from the RTL with the
first-bad-pivot field, the E-8 fix, the FMA's trailing-zero tree and without the ``x_regs``
clones, with 1,440 spare cells (``runs/layout_1.3.rst``). A clean clone of 3cbaaf2 beside the
locked files, with an empty build folder, ran in this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole flow, the own checks
   and the whole sign-off run of ``signoff/bts.toml``. It ended in ``SIGNOFF PASS bts: 28
   passed`` (``record`` not compared, since it was recording), and ``runs/signoff.csv`` came out
   unchanged: every figure equals the one recorded from the sixth layout on the main line. The
   final DEF, netlist and SPEF are byte for byte those of that layout.
2. ``git pull`` to 54ec7b1. The commits after 3cbaaf2 change the views check
   (``scripts/check_views.tcl``), the power breakdown script and documents, none of them an input
   of a flow stage, so ``make final`` rebuilt nothing.
3. ``signoff run signoff/bts.toml --release -j 6``, with ``signoff/pending`` empty.
4. ``make views``, ``make views_test`` and ``make clock_report`` on the same build.

A CI run (``bash .ci/run``, empty HOME) on another clean clone of 3cbaaf2 passed in 583 s, while
step 1 ran.

Release run
===========

::

  signoff 1.6d: bts (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 30 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  electrical   13 of 13 items passed, 399 s
  PASS  slack        45 of 45 items passed, 400 s
  PASS  bench        16 of 16 items passed, 455 s
  PASS  power        4 of 4 items passed, 482 s
  PASS  routing      5 of 5 items passed, 625 s
  PASS  ir           2 of 2 items passed, 661 s
  PASS  rtl          7 of 7 items passed, 727 s
  PASS  gatesim      24 of 24 items passed, 811 s
  PASS  drc          3 of 3 items passed, 820 s
  PASS  mutants      2 of 2 items passed, 992 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=62994 die_area_um2=34892 core_area_um2=33252
            cell_area_um2=11964 wire_length_um=6.6983e+05 power_mw=64.671 period_ns=0.709
            setup_slack_ns=0.011499 hold_slack_ns=0.00595 timed_endpoints=62975 exceptions=16
            excepted_endpoints=6870 max_delays_ns=10.709
  SIGNOFF PASS bts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt keeps the checks named in this record; the other 13 (size, structure, grid,
crossings, macros, lvs, parasitics, corners, coverage, clocks, constrained, exceptions, sdc)
passed in the same run, and frozen, antenna, rebuilt, levels and faults had nothing to judge. The
run took about 19 minutes with 6 jobs. ``record`` compared the 16 figures with
``runs/signoff.csv``, which step 1 had left unchanged.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.3
     - 1.2 (ECO on 1.1)
     - 1.1
   * - setup slack at SS, TT, FF (func)
     - +11.5, +70.5, +101.3 ps
     - +8.6, +79.3, +109.6 ps
     - +8.6, +79.7, +109.0 ps
   * - hold slack at SS, TT, FF (func)
     - +11.9, +9.9, +6.0 ps
     - +7.1, +4.4, +4.0 ps
     - +7.1, +5.3, +4.0 ps
   * - setup slack in shift at SS
     - +5.67 ns
     - +5.71 ns
     - +5.71 ns
   * - worst setup path at SS
     - ``asm_in_data[82]`` into ``u_asm_in.pin_data[82]``
     - an FMA's trailing-zero count
     - the same
   * - placed cells, synthesized cells
     - 79,222, 62,994
     - 76,077, 63,286
     - 75,473, 62,450
   * - standard-cell area
     - 11,964 um2
     - 11,622 um2
     - 11,549 um2
   * - die, utilization routed
     - 236.250 x 147.690 um (34,892 um2), 63.9%
     - 234.252 x 146.340 um (34,280 um2), 64.0%
     - the same die, 63.8%
   * - spare cells
     - 1,440 in 90 groups, every register within 20.3 um of each type
     - none
     - none
   * - scan chains, longest
     - 20, 746 flops (14,777 scan flops, 90 spare flops apart)
     - 20, 766
     - 20, 746
   * - FMA and reciprocal stage slack
     - 13.0 to 91.8 ps
     - 5.2 to 106.1 ps
     - 5.2 to 106.1 ps
   * - clones
     - 24 of 9 registers
     - 27 of 10
     - 27 of 10
   * - workload power at TT
     - 64.7 mW
     - 63.5 mW
     - 63.3 mW
   * - static IR drop, VDD and VSS
     - 0.91%, 1.24%
     - 0.91%, 1.20%
     - 0.91%, 1.20%
   * - benchmark solve
     - 8,964 cycles
     - 8,964 cycles
     - 8,964 cycles
   * - coverage, mutants
     - 99.2%, 96.7%; 26 of 30, 19 of 20
     - the same
     - the same

The 1.2 and 1.1 figures are those of their release runs (``runs/release_1.2.rst``,
``runs/release_1.1.rst``). Setup at SS moved from an FMA's trailing-zero count to the link's
inputs, whose registers sit on the ungated root tree; the hold buffers on those inputs are now
plain buffers (``flow/cts.tcl``). The workload power rose by 1.2 mW, of which the spare flops take
0.13 mW and the larger clock tree (1,113 clock buffers against 793 in 1.1) most of the rest
(``scripts/power_breakdown.py``).

Own checks and hand-off
=======================

The own checks of step 1 (``scripts/run_checks.sh``, ``build/checks/summary.txt``)::

  slvt           PASS    PASS slvt: SLVT 8.9% of 79222 cells (7030), limit 25%
  fanout         PASS    PASS fanout: 8542 lane registers, at most 20 loads (g_lane[0].u_lane.g_fma[1].u_fma.s2_negative[1]$_DFF_P_/QN), limit 24
  clones         PASS    PASS clones: 24 clones of 9 registers (55 bits) match build/final/bts.v
  spare_list     PASS    PASS  spare_list doc/spares.csv matches build/final/bts.def (1440 spares in 90 groups)
  stage_slack    PASS    PASS stage_slack: 24 stages in 4 units, worst slack from 13.0 ps (g_lane[0].u_lane.g_fma[1].u_fma stage 1) to 91.8 ps (g_lane[0].u_lane.g
  floorplan      PASS    floorplan check: PASS (0 failed)
  schedule       PASS    PASS schedule length 945 within the budget of 1000 cycles
  power_sources  PASS    power_sources: PASS feed points VDD 154, VSS 132
  four_state     PASS    2 passed, 0 failed
  scan_shift     PASS    SCAN SHIFT PASS
  CHECKS PASS (or listed in signoff/pending)

The scan shift check traced 20 chains (longest 746 flops, 14,777 scan flops, 90 spare flops off
the chains) and shifted every one. ``make views`` in the release clone passed its 20 checks and
``make views_test`` 19 of 19, and its spare list (``bts_spares.csv``) equals ``doc/spares.csv``.
``make clock_report`` passed: at SS ``core_clk`` reaches its 14,266 registers with a mean
insertion delay of 320.0 ps (skew 49.7 ps), and the link's port registers lie within 9.2 ps of
that mean.

Not checked in this record: the power of the spares under a metal-only change, any metal-only
change itself, and timing of the layout at ``LANES = 2``, which is simulated only.
