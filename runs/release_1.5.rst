===========
Release 1.5
===========

Release 1.5 is laid out again from RTL: the STALLED flag of 1.4 folded into the RTL, model and
bench, and the mends of a STEP_START in the ``step_start`` cycle, of the fabric-reset flag [46]
under a core reset and of ``cmd_in`` under a core reset (``runs/layout_1.5.rst``). The layout's
inputs are those of d1450b1; later commits add the hand-off SDC per mode and corner, the
port-level bench, documents and records. A clean clone of 52d68ea beside the locked files, with an
empty build folder, ran in this order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole flow, the own checks
   and the whole sign-off run of ``signoff/bts.toml``, which records its figures in
   ``runs/signoff.csv``. The own checks passed (slvt, fanout, clones, spare list,
   stage slack, floorplan, schedule, power sources, four-state, scan shift), and the run ended in
   ``SIGNOFF PASS bts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record`` (``record`` writes, and does not compare, while recording). Its mutants check counted
   26 of 30 with the port-level bench and noted ``all: 83.3% by the design's own bench alone,
   which is what binds at a release``. The step took 49 minutes beside the CI run.
2. The clone's final DEF, netlist and SPEF are byte for byte those of the main build, on which
   ``make views``, ``make views_test``, ``make clock_report`` and ``make equiv`` ran.
3. The clone moved to 8ff0ff6, which commits the recorded figures and changes no input of a
   flow stage, and ran ``signoff run signoff/bts.toml --release -j 6`` with ``signoff/pending``
   empty. It ended in ``SIGNOFF FAIL bts: 28 passed;
   failed: mutants`` after 34 minutes (excerpt below). ``record`` passed 16 of 16, so every figure
   equals the one recorded in step 1.

CI, ``bash .ci/run`` with an empty HOME on another clean clone of 52d68ea, passed in 1,238 s (20.6
minutes) with ``rc=0``: sign-off's lock, design, bench, coverage and mutants, the flow, the
routed-database checks, ``make equiv`` (EQUIV PASS), the early sign-off, the floorplan check and its
damage test, the control unit bench, the port-level bench in both simulators and the two-lane
bench. Its final DEF equals the main build's.

Release run
===========

From the log of step 3::

  signoff 1.6d: bts (block, asap7); logs in /var/cache/bts/rel15/signoff/bts
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 53 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  crossings    7 of 7 items passed, 130 s
  PASS  lvs          7 of 7 items passed, 265 s
  PASS  placement    4 of 4 items passed, 325 s
  PASS  grid         7 of 7 items passed, 448 s
  PASS  parasitics   3 of 3 items passed, 582 s
  PASS  electrical   13 of 13 items passed, 582 s
  PASS  slack        45 of 45 items passed, 586 s
  PASS  corners      11 of 11 items passed, 589 s
  PASS  coverage     3 of 3 items passed, 1021 s
  PASS  bench        16 of 16 items passed, 1051 s
  PASS  power        4 of 4 items passed, 1146 s
  PASS  macros       11 of 11 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 1392 s
  PASS  constrained  19 of 19 items passed, 1517 s
  PASS  exceptions   3 of 3 items passed, 1517 s
  PASS  clocks       16 of 16 items passed, 1518 s
  PASS  sdc          21 of 21 items passed, 1518 s
  PASS  rtl          7 of 7 items passed, 1553 s
  PASS  routing      5 of 5 items passed, 1646 s
  PASS  gatesim      24 of 24 items passed, 1672 s
  PASS  drc          3 of 3 items passed, 1759 s
  FAIL  mutants      1 of 2 items passed, 2010 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside); see /var/cache/bts/rel15/signoff/bts/mutants/mutants.csv
          note: survivor 4 (all): rtl/bts_junction_exchange.v:295: the value after 'if (attach) begin' stuck at 1 in 'if (rst) begin', in the logic of u_junction.g_lane[0].u_exchange.w_ready
          note: survivor 12 (all): rtl/bts_reset_sync.v:33: u_cmd_reset_sync.test_mode inverted at pin A1 of u_cmd_reset_sync.u_bypass
          note: survivor 26 (all): rtl/bts.v:278: g_lane[0].u_lane.u_mem.g_bank_gate[0].u_gate.test_enable stuck at 1
          note: survivor 30 (all): rtl/bts_lane_rom_schur1.v:20: g_lane[0].u_lane.u_sched.u_rom_schur1.pipe[2] inverted (Yosys's $memrd_v2, pin DATA, bit 365 of 381)
          note: survivor 31 (all): rtl/bts_lane_rom_schur0.v:20: g_lane[0].u_lane.u_sched.u_rom_schur0.pipe[2] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 365 of 381)
          note: survivor 108 (control): rtl/bts_lane_sched.v:242: g_lane[0].u_lane.u_sched.start_q stuck at 0 in '!start_q', in the logic of g_lane[0].u_lane.u_sched.take_hold
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=62724 die_area_um2=34788 core_area_um2=33151 cell_area_um2=11770 wire_length_um=6.715e+05 power_mw=63.287 period_ns=0.709 setup_slack_ns=0.011411 hold_slack_ns=0.005302 timed_endpoints=63002 exceptions=16 excepted_endpoints=6886 max_delays_ns=10.709
  SIGNOFF FAIL bts (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``mutants`` passed. The release counts mutants on the design's own bench, the
locked main bench, alone. Four of its survivors are those of 1.3 and 1.4 (``tb/README.rst``).
The fifth, number 12, is new with ``u_cmd_reset_sync``: with ``test_mode`` inverted at its
bypass, the command writer follows the raw ``core_rst_n``. Every core reset of the main bench is
long enough that the FIFO clear keeps ``cmd_in`` closed past the synchronizer's release, so no run
sees the difference. A pulse that falls and rises between two fabric edges, with the host
streaming, lets the mutant take beats at the first edge after the pulse. The port-level bench
applies 48 such pulses and fails on all 48 with the mutant (``tests/top/README.rst``), which is why
step 1, which counts extra benches, passed. The design was not changed to remove the mutant, and
the main bench is locked, so the release bar stays missed by one mutant.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - 1.5
     - 1.4
     - 1.3
   * - setup SS / TT / FF (ps)
     - +11.4 / +73.0 / +103.8
     - +10.1 / +70.4 / +101.9
     - +11.5 / +70.5 / +101.3
   * - hold SS / TT / FF (ps)
     - +14.2 / +9.4 / +5.3
     - +10.3 / +9.7 / +6.6
     - +11.9 / +9.9 / +6.0
   * - shift setup at SS (ns)
     - +5.70
     - +5.67
     - +5.67
   * - synthesized / placed cells
     - 62,724 / 76,845
     - 63,002 / 79,222
     - 62,994 / 79,222
   * - die (um2), routed utilization
     - 34,788, 63.5%
     - 34,892, 63.9%
     - 34,892, 63.9%
   * - workload power at TT (mW)
     - 63.29
     - 64.67
     - 64.67
   * - IR drop VDD / VSS
     - 0.90% / 1.30%
     - 0.91% / 1.24%
     - 0.91% / 1.24%
   * - mutants, main bench alone (with extra bench)
     - 25 of 30 (26 of 30)
     - 26 of 30
     - 26 of 30

Own checks, views and clock report
==================================

The own checks passed in step 1 (20 chains, longest 746, 14,782 scan flops; clones 24 of 9; spare
list 1,440 in 90 groups; stage slack 11.3 to 118.0 ps). On the main build's layout, which the
clone repeated byte for byte, ``make equiv`` ended ``EQUIV PASS`` (the checker accepted its
certificate after 30 s, at d1450b1), and at 75af5ae ``make views`` passed 24 of 24 checks, ``make
views_test`` 23 of 23 damaged copies, and ``make clock_report`` ended ``CLOCK REPORT PASS``. No
later commit changes an input of the flow or of the views.

