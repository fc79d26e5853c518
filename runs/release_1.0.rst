===========
Release 1.0
===========

Release 1.0 is commit bbe5f32. The release run is ``signoff run signoff/bts.toml --release -j 9``
on a fresh clone of bbe5f32, after ``make final`` there found every stage up to date. Its build
folder is the one that ``make signoff`` filled from empty on a clean clone of 1f1aa1c
(``runs/signoff_fourth.rst``). bbe5f32 changes only ``runs/`` and ``tb/README.rst`` after 1f1aa1c,
so no stage of the flow had an input that changed. The clone sat beside the locked limits, so the
``lock`` check compared them this time. ``signoff/pending`` was empty.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 760 s
  PASS  rtl          7 of 7 items passed, 1887 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=70416 die_area_um2=35380 core_area_um2=33728 cell_area_um2=12160
           wire_length_um=7.0358e+05 power_mw=98.189 period_ns=0.709 setup_slack_ns=0.010639 hold_slack_ns=0.004918
           timed_endpoints=61185 exceptions=16 excepted_endpoints=6840 max_delays_ns=10.709
  SIGNOFF PASS bts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 38 minutes. Every figure equals the fourth run's, so ``record`` found all 16 within
2% of ``runs/signoff.csv``, and ``lock`` found the limits file equal to the locked copy. The power
on the workload splits into 46.7 mW in the SRAMs, 11.5 mW in the clock network and 1.0 mW of
leakage. The worst IR drop is 8.1 mV on ``VDD`` at the junction store and 11.2 mV on ``VSS`` at a
clock buffer (x = 68.6, y = 77.8 um).

Main figures
============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +10.6 / +71.2 / +101.7 ps
   * - hold slack, func, SS / TT / FF
     - +22.3 / +11.3 / +4.9 ps
   * - setup slack, shift, SS
     - +5.70 ns
   * - die, core
     - 237.816 x 148.770 um (35,380 um2), 233.496 x 144.450 um
   * - utilization
     - 61.9% placed, 63.5% routed
   * - cells
     - 70,416 synthesized, 83,810 in the final netlist
   * - IR drop
     - 1.15% VDD, 1.60% VSS
   * - power, workload at TT
     - 98.2 mW
   * - benchmark solve
     - 8,964 cycles
   * - coverage, lines and branches
     - 99.2%, 96.7%
   * - mutants, all and control
     - 27 of 30, 19 of 20

Hand-off views
==============

``make views`` in the same clone built the GDS, the LEF abstract, Liberty at SS, TT and FF, the
routed netlist, its SPEF and the SDC of both modes, and compared each with the final layout
(``scripts/check_views.py``):

::

  PASS    gds                      byte for byte build/final/bts.gds
  PASS    lef_size                 SIZE 237.816 BY 148.77 um is the die of the DEF
  PASS    lef_pins                 536 pins once each, on their DEF edge, layer and shapes (inside 2, north 178, south 356)
  PASS    lef_obstructions         M1 to M7 closed over the whole block by OBS and pin shapes
  PASS    netlist                  identical to build/final/bts.v outside comments (857392 lines)
  PASS    spef                     87110 nets of two or more pins, each with one D_NET and its pins; 100 nets on a single pin have none
  PASS    liberty_slow_timing      324 inputs and 164 outputs within 2 ps + 1% (+20 ps pessimistic) of the layout;
                                   optimistic by up to 3.6 ps (asm_out_data[89] late rise), pessimistic by up to 6.4 ps (cmd_in_valid hold fall)
  PASS    sdc_func                 byte for byte constraints/func.sdc
  PASS    sdc_shift                byte for byte constraints/shift.sdc
  PASS    views: 14 checks

``make views_test`` then damaged a copy of each kind of view and saw its check fail, 12 cases of
12 (``views_test: 12 passed, 0 failed``): a cut GDS, a LEF of the wrong size, a pin moved to the
other edge, M3 left open, an AND made an OR in the netlist (the equivalence checker failed it), a
SPEF net dropped, a Liberty arc removed, a setup figure 10 ps early, a hold figure 30 ps late, a
missing Liberty file and a changed SDC line.

Unchecked and weak
==================

- The Liberty views time the ``func`` mode only, so ``scan_en`` and ``test_mode`` have no arcs,
  and their clock-to-output arcs carry no derate, which the chip must apply as for any cell.
- Each Liberty figure is read at one slew and load, rising edges only. The comparison's tolerance
  is one-sided, and a pessimistic fault under 20 ps passes.
- The 100 nets without a D_NET are single-pin nets, unused adder outputs with no wire.
- ``antenna`` has no rules in this kit; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have
  nothing listed.
- The SRAM views are typical only, so macro timing, power and IR drop rest on estimates.
