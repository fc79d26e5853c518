===========
Release 1.6
===========

Release 1.6 is laid out again from RTL with the command writer's copy of the core reset taken from
the core synchronizer (4bc4984, ``runs/layout_1.6.rst``), and its main bench is the locked bench
of this release (eef8f90). The layout's inputs are those of 2e4e99c, and a7ff66c adds the listed
crossing, the port-level bench's clock_ratios run, the spare list and the recorded figures. A
clean clone of a7ff66c beside the locked files, with an empty build folder, ran in this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole flow, the own checks
   and the whole sign-off run of ``signoff/bts.toml``. The own checks passed (slvt, fanout, clones,
   spare list, stage slack, floorplan, schedule, power sources, four-state, scan shift), and the
   run ended in ``SIGNOFF PASS bts: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record``. ``runs/signoff.csv`` came out as committed, since the main build's run at the
   same layout had recorded it. The step took 42 minutes.
2. The clone's final DEF, netlist and SPEF are byte for byte those of the main build, on which
   ``make equiv``, ``make views``, ``make views_test`` and ``make clock_report`` ran.
3. In the same clone, ``signoff run signoff/bts.toml --release -j 6`` with ``signoff/pending``
   empty ended in ``SIGNOFF PASS bts: 29 passed`` after 32 minutes (excerpt below). ``record``
   passed 16 of 16, so every figure equals the recorded one, and ``mutants`` counted 26 of 30
   (86.7%) and 19 of 20 on the main bench alone.

CI, ``bash .ci/run`` with an empty HOME on another clean clone of fbf3b17 (documents and records
after a7ff66c), passed in 1,077 s (18 minutes) with ``rc=0``, the port-level bench's four runs
passing in both simulators. Its final DEF equals the release clone's.

Release run
===========

From the log of step 3::

  signoff 1.6d: bts (block, asap7); logs in build/signoff/bts
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 50 s
  PASS  structure    6 of 6 items passed, 68 s
  PASS  placement    4 of 4 items passed, 72 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  grid         7 of 7 items passed, 94 s
  PASS  crossings    8 of 8 items passed, 130 s
  PASS  lvs          7 of 7 items passed, 253 s
  PASS  equiv        6 of 6 items passed, 438 s
  PASS  coverage     3 of 3 items passed, 524 s
  PASS  electrical   13 of 13 items passed, 667 s
  PASS  parasitics   3 of 3 items passed, 669 s
  PASS  corners      11 of 11 items passed, 674 s
  PASS  slack        45 of 45 items passed, 674 s
  PASS  bench        16 of 16 items passed, 690 s
  PASS  macros       11 of 11 items passed, 863 s
  PASS  power        4 of 4 items passed, 978 s
  PASS  rtl          7 of 7 items passed, 1228 s
  PASS  clocks       16 of 16 items passed, 1431 s
  PASS  constrained  19 of 19 items passed, 1432 s
  PASS  exceptions   3 of 3 items passed, 1432 s
  PASS  sdc          21 of 21 items passed, 1432 s
  PASS  ir           2 of 2 items passed, 1500 s
  PASS  routing      5 of 5 items passed, 1635 s
  PASS  gatesim      24 of 24 items passed, 1654 s
  PASS  drc          3 of 3 items passed, 1680 s
  PASS  mutants      2 of 2 items passed, 1946 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=61433 die_area_um2=34764 core_area_um2=33127 cell_area_um2=11816 wire_length_um=6.9819e+05 power_mw=63.812 period_ns=0.709 setup_slack_ns=0.015602 hold_slack_ns=0.000215 timed_endpoints=63001 exceptions=16 excepted_endpoints=6884 max_delays_ns=10.709
  SIGNOFF PASS bts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors are the four of the main draw and the one control mutant that 1.3 to 1.5 left
(``tb/README.rst``). The bypass mutant of ``u_cmd_reset_sync`` (number 12, ``test_mode``
inverted at ``u_cmd_reset_sync.u_bypass``), which survived the 1.5 release run, was drawn again
and caught by the main bench's core_reset run, whose short core reset with twelve STEP_STARTs
reaches it. The port-level bench fails 43 checks of short_core_resets and 639 of clock_ratios on
the same change (``tests/top/README.rst``).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - 1.6
     - 1.5
     - 1.4
   * - setup SS / TT / FF (ps)
     - +15.6 / +80.2 / +111.1
     - +11.4 / +73.0 / +103.8
     - +10.1 / +70.4 / +101.9
   * - hold SS / TT / FF (ps)
     - +5.0 / +2.6 / +0.2
     - +14.2 / +9.4 / +5.3
     - +10.3 / +9.7 / +6.6
   * - shift setup at SS (ns)
     - +5.68
     - +5.70
     - +5.67
   * - synthesized / placed cells
     - 61,433 / 76,878
     - 62,724 / 76,845
     - 63,002 / 79,222
   * - die (um2), routed utilization
     - 34,764, 63.7%
     - 34,788, 63.5%
     - 34,892, 63.9%
   * - workload power at TT (mW)
     - 63.81
     - 63.29
     - 64.67
   * - IR drop VDD / VSS
     - 1.09% / 1.31%
     - 0.90% / 1.30%
     - 0.91% / 1.24%
   * - mutants, main bench alone
     - 26 of 30
     - 25 of 30
     - 26 of 30

Own checks, views and clock report
==================================

The own checks passed in step 1 (20 chains, longest 746, 14,782 scan flops; clones 24 of 9; spare
list 1,440 in 90 groups; stage slack 10.6 to 88.7 ps; fan-out at most 23). On the main build's
layout, which the clone repeated byte for byte, ``make equiv`` ended ``EQUIV PASS``, ``make views``
passed 24 of 24 checks, ``make views_test`` 23 of 23 damaged copies, and ``make clock_report``
ended ``CLOCK REPORT PASS`` (at fbf3b17's inputs, which equal a7ff66c's for the flow and the
views).
