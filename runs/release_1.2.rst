===========
Release 1.2
===========

Release 1.2 is commit cf1250d: the 1.1 layout of that commit's flow with the first-bad-pivot ECO
of ``eco/`` on it (``runs/eco_pivot.rst``, ``doc/eco.rst``). A clean clone of cf1250d beside the
locked files, with an empty build folder on a new machine, ran in this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole 1.1 flow, the own
   checks and the whole sign-off run of ``signoff/bts.toml`` on the 1.1 layout, then the copy of
   the tree with the patches, its synthesis, the netlist patch and the ECO layout, the own checks
   on the ECO database and the whole sign-off run of ``signoff/bts_eco.toml``. Both runs ended in
   ``SIGNOFF PASS`` (``bts``: 28 passed; ``bts-1.2-eco``: 29 passed, ``record`` not compared
   since it was recording). ``runs/signoff.csv`` came out unchanged: every figure equals the
   one recorded from the clean clone of 958f2ae.
2. ``signoff run signoff/bts_eco.toml --release -j 6``, with ``signoff/pending`` empty.

A CI run (``bash .ci/run``, empty HOME) on another clone of cf1250d, beside step 1, passed in 11
minutes, and its final 1.1 DEF, ECO DEF and ECO netlist are byte for byte those of the release
clone.

Release run
===========

::

  signoff 1.6d: bts-1.2-eco (block, asap7)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 34 s
  PASS  frozen       7 of 7 items passed, 121 s
          note: logic: frozen.except allows 195 changes
  PASS  design       14 of 14 items passed, 121 s
  PASS  equiv        6 of 6 items passed, 153 s
  PASS  electrical   13 of 13 items passed, 328 s
  PASS  slack        45 of 45 items passed, 331 s
  PASS  bench        16 of 16 items passed, 571 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  routing      5 of 5 items passed, 690 s
  PASS  ir           2 of 2 items passed, 791 s
  PASS  rtl          7 of 7 items passed, 804 s
  PASS  gatesim      24 of 24 items passed, 815 s
  PASS  drc          3 of 3 items passed, 900 s
  PASS  mutants      2 of 2 items passed, 1093 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=63286 die_area_um2=34280 core_area_um2=32655 cell_area_um2=11622
           wire_length_um=6.9106e+05 power_mw=63.521 period_ns=0.709 setup_slack_ns=0.008621 hold_slack_ns=0.004034
           timed_endpoints=63260 exceptions=16 excepted_endpoints=6872 max_delays_ns=10.709
  SIGNOFF PASS bts-1.2-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt keeps the checks named in this record; the other 13 (size, structure, lvs, grid,
crossings, parasitics, corners, coverage, macros, constrained, clocks, exceptions, sdc) passed in
the same run. The run took about 18 minutes with 6 jobs. ``frozen`` compared the ECO database with the
1.1 database built in the same clone: ports, pins, pin order, outline and placement with no change,
logic with no change outside the ``except`` list of ``signoff/bts_eco_frozen.toml``, and no
``except`` entry that matches nothing. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal (``signoff/bts_eco.toml``)
   * - cells added
     - 604
     - at most 800 (twice the estimate of 400 made before the first ECO run)
   * - cells removed
     - 0
     - at most 0 (sign-off does not count the fill that gives way to new cells)
   * - cells resized
     - 0
     - none set
   * - cells moved
     - 0
     - at most 0
   * - nets rerouted
     - 2,005
     - none set

Round 5 of ``runs/eco_pivot.rst`` read 692 cells added and 2,135 nets rerouted before the patch
took input ports behind their port buffers (958f2ae); which of the 88 cells that change saved was
not looked into.

Before and after
================

Figures of 1.2 from this release run and its own checks; 1.1 from ``runs/release_1.1.rst`` and
``runs/signoff_fifth.rst``; 1.0 from ``runs/release_1.0.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup slack, func, SS / TT / FF
     - +8.6 / +79.3 / +109.6 ps
     - +8.6 / +79.7 / +109.0 ps
     - +10.6 / +71.2 / +101.7 ps
   * - hold slack, func, SS / TT / FF
     - +7.1 / +4.4 / +4.0 ps
     - +7.1 / +5.3 / +4.0 ps
     - +22.3 / +11.3 / +4.9 ps
   * - setup slack, shift, SS
     - +5.71 ns
     - +5.71 ns
     - +5.70 ns
   * - setup slack of the ECO's own paths, SS (at least 10 ps)
     - +26.4 ps over 179 endpoints
     - n/a
     - n/a
   * - die, core
     - 234.252 x 146.340 um, 229.932 x 142.020 um
     - same
     - 237.816 x 148.770 um, 233.496 x 144.450 um
   * - utilization, routed
     - 64.0%
     - 63.8%
     - 63.5%
   * - cells, synthesized and in the final netlist
     - 63,286 (the patched copy), 76,077
     - 62,450, 75,473
     - 70,416, 83,810
   * - registers
     - 14,881 (59 new)
     - 14,822
     - n/a
   * - scan flops, chains, longest
     - 14,849, 20, 766
     - 14,790, 20, 746
     - 14,780, 20, 746
   * - SLVT share
     - 10.7%
     - 10.3%
     - 8.4%
   * - fan-out of lane registers
     - at most 21
     - at most 21
     - at most 23
   * - stage slack, 24 stages
     - 5.2 to 106.1 ps
     - 5.2 to 106.1 ps
     - 12.8 to 74.4 ps
   * - wire length
     - 691,059 um
     - 681,200 um
     - n/a
   * - IR drop, VDD and VSS
     - 0.91%, 1.20%
     - 0.91%, 1.20%
     - 1.15%, 1.60%
   * - power, workload at TT (goal at most 75 mW)
     - 63.5 mW
     - 63.3 mW
     - 98.2 mW
   * - benchmark solve
     - 8,964 cycles
     - 8,964 cycles
     - 8,964 cycles
   * - coverage, lines and branches
     - 99.2%, 96.7%
     - 99.2%, 96.7%
     - 99.2%, 96.7%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Setup at SS is still the FMA's trailing-zero count of 1.1; the worst hold at every corner is the
input ``asm_out_ready`` into ``u_asm_out.beat_sent``, as in 1.1. The workload power
(``python3 scripts/power_breakdown.py build/signoff/bts-1.2-eco build/pivot_eco/bts.v``) splits
into 24.9 mW in the SRAMs (19.8 mW of it their fixed figure), 10.2 mW in the clock network (1,699
cells), 15.0 mW in the registers and 13.5 mW in the other cells, 1.0 mW of leakage included. The worst IR
drop is 6.35 mV on ``VDD`` at x = 227.3, y = 66.2 um and 8.42 mV on ``VSS`` at x = 96.8,
y = 9.2 um, the places of 1.1.

Own checks on the ECO database
==============================

``make pivot_eco_checks`` in the release clone (part of ``make signoff``)::

  slvt           PASS    PASS slvt: SLVT 10.7% of 76077 cells (8105), limit 25%
  fanout         PASS    PASS fanout: 8614 lane registers, at most 21 loads, limit 24
  clones         PASS    PASS clones: 27 clones of 10 registers (127 bits) match build/pivot_eco/bts.v
  stage_slack    PASS    PASS stage_slack: 24 stages in 4 units, worst slack from 5.2 ps to 106.1 ps, limits 0 to 140 ps
  floorplan      PASS    floorplan check: PASS (0 failed)
  power_sources  PASS    power_sources: PASS feed points VDD 147, VSS 126
  four_state     PASS    2 passed, 0 failed
  scan_shift     PASS    SCAN SHIFT PASS
  eco_paths      PASS    PASS eco_paths: 179 endpoints of the patch, worst setup slack 26.4 ps
                         (g_lane[0].u_lane.u_sched.word[123] to g_lane[0].u_lane.u_sched.pivot_location[3]), margin 10 ps

The scan shift simulation shifted all 20 chains of the ECO netlist with no error (14,849 scan
flops, 32 flops without scan as in 1.1). The floorplan check reads the 1.1 routed design, since the
ECO can't move the outline.

Hand-off views
==============

``make views VIEW_STEP=pivot_eco VIEW_DIR=build/views_eco`` in the release clone, one timing
session for each mode and corner::

  PASS    gds                      byte for byte build/pivot_eco/bts.gds
  PASS    lef_size                 SIZE 234.252 BY 146.34 um is the die of the DEF
  PASS    lef_pins                 536 pins once each, on their DEF edge, layer and shapes (inside 2, north 178, south 356)
  PASS    lef_obstructions         M1 to M7 closed over the whole block by OBS and pin shapes
  PASS    netlist                  identical to build/pivot_eco/bts.v outside comments (799050 lines)
  PASS    spef                     79304 nets of two or more pins, each with one D_NET and its pins; 191 nets on a single pin have none
  PASS    liberty_func_slow_arcs   534 ports: 344 setup and hold, 184 clock-to-output, 2 clock, 2 asynchronous, 2 constant
  PASS    liberty_func_slow_timing 344 inputs and 184 outputs within 2 ps + 1% (+20 ps pessimistic) of the layout;
                                   clock-to-output optimistic by up to 4.4 ps (scan_out[3] late rise), pessimistic by up to 4.7 ps
  PASS    liberty_func_fast_timing clock-to-output optimistic by up to 2.2 ps, pessimistic by up to 2.3 ps
  PASS    liberty_shift_slow_timing 20 inputs and 20 outputs within 2 ps + 1% (+20 ps pessimistic) of the layout
  PASS    sdc_func                 byte for byte constraints/func.sdc
  PASS    sdc_shift                byte for byte constraints/shift.sdc
  PASS    views: 20 checks

The excerpt leaves out the typical and fast arcs and timing of both modes and the shift mode's
fast and typical timing, which passed too. ``make views_test VIEW_STEP=pivot_eco
VIEW_DIR=build/views_eco`` damaged a copy of each kind of view and saw its check fail:
``views_test: 19 passed, 0 failed``.

Clock report
============

``make pivot_eco_clock_report`` (one corner a session), the registers and macros of each clock::

  corner clock      sinks         count   min    mean   max    skew
  SS     core_clk   registers     14251   305.6  312.6  330.1  24.6
  SS     core_clk   macros            7   305.3  313.5  318.1  12.8
  SS     fab_clk    registers       630   135.4  137.4  139.9   4.5
  TT     core_clk   registers     14251   214.2  220.5  233.0  18.7
  TT     core_clk   macros            7   217.5  222.0  225.1   7.7
  FF     core_clk   registers     14251   160.2  167.9  177.8  17.6
  FF     core_clk   macros            7   167.1  169.8  172.2   5.1

The 59 new registers hang on existing leaf nets, so the means move by under a picosecond from 1.1
and the skew of ``core_clk`` at SS grows from 16.1 to 24.6 ps. Sign-off's ``clocks`` check passed
(16 of 16 items).

Unchecked and weak
==================

- With ``LANES = 2`` a lane without pipes would keep an earlier step's flags and location (review
  row E-8); only ``LANES = 1`` is built.
- The netlist patch matches nets by their values on random patterns; the equivalence checks are
  what proves the result, and they once refuted such a match (round 4 of ``runs/eco_pivot.rst``).
- The ECO database's utilization is 64.0%, above the 62 +/- 2% band that the flow's floorplan
  aims at.
- ``antenna`` has no rules in this kit; ``rebuilt``, ``levels`` and ``faults`` have nothing
  listed. The SRAM views are typical only, so macro timing, power and IR drop rest on estimates.
