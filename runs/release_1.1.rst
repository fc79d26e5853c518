===========
Release 1.1
===========

Release 1.1 is commit fdf9e1e. The release run is ``signoff run signoff/bts.toml --release`` on a
clone of fdf9e1e beside the locked files, after ``make final`` there rebuilt the layout from the
placement on. Its build folder is the one that ``make signoff`` filled from empty on the clean
clone of 8850d36 (``runs/signoff_fifth.rst``). fdf9e1e adds one flow change after 8850d36: the
scan output buffers take their supply connections right after the stitch instead of in the final
step, which CI's layout check on the routed database asked for. The rebuilt final DEF, netlist and
SPEF are byte for byte those of the fifth run, and the GDS differs only in its date records.
``signoff/pending`` was empty.

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        45 of 45 items passed, 744 s
  PASS  power        4 of 4 items passed, 1585 s
  PASS  ir           2 of 2 items passed, 1818 s
  PASS  rtl          7 of 7 items passed, 2065 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_solve_cycles=8964 synth_cells=62450 die_area_um2=34280 core_area_um2=32655 cell_area_um2=11549
           wire_length_um=6.812e+05 power_mw=63.286 period_ns=0.709 setup_slack_ns=0.008619 hold_slack_ns=0.003951
           timed_endpoints=62863 exceptions=16 excepted_endpoints=6842 max_delays_ns=10.709
  SIGNOFF PASS bts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 35 minutes, beside a CI run on the same machine. Every figure equals the fifth run's,
so ``record`` found all 16 within 2% of ``runs/signoff.csv``, and ``lock`` found the bench, its
cases and the limits equal to the locked copies. ``goals`` holds the benchmark at 8,964 cycles, the
die at 34,280 um2 and the workload power at 63.3 mW against its goal of 75 mW. The power splits
into 24.9 mW in the SRAMs (19.8 mW of it their fixed figure), 10.1 mW in the clock network and
1.0 mW of leakage. The worst IR drop is 6.3 mV on ``VDD`` in the reciprocal (x = 227.3, y = 66.2 um)
and 8.4 mV on ``VSS`` beside a clock-tree buffer (x = 96.8, y = 9.2 um).

Main figures
============

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, func, SS / TT / FF
     - +8.6 / +79.7 / +109.0 ps
     - +10.6 / +71.2 / +101.7 ps
   * - hold slack, func, SS / TT / FF
     - +7.1 / +5.3 / +4.0 ps
     - +22.3 / +11.3 / +4.9 ps
   * - setup slack, shift, SS
     - +5.71 ns
     - +5.70 ns
   * - die, core
     - 234.252 x 146.340 um (34,280 um2), 229.932 x 142.020 um
     - 237.816 x 148.770 um (35,380 um2), 233.496 x 144.450 um
   * - utilization
     - 62.3% placed, 63.8% routed
     - 61.9% placed, 63.5% routed
   * - cells
     - 62,450 synthesized, 75,473 in the final netlist
     - 70,416 synthesized, 83,810 in the final netlist
   * - IR drop
     - 0.91% VDD, 1.20% VSS
     - 1.15% VDD, 1.60% VSS
   * - power, workload at TT
     - 63.3 mW (goal at most 75 mW)
     - 98.2 mW
   * - benchmark solve
     - 8,964 cycles
     - 8,964 cycles
   * - coverage, lines and branches
     - 99.2%, 96.7%
     - 99.2%, 96.7%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Hand-off views
==============

``make views`` in the same clone built the GDS, the LEF abstract, Liberty at SS, TT and FF, the
routed netlist, its SPEF and the SDC of both modes, and compared each with the final layout
(``scripts/check_views.py``). The Liberty of each corner was characterised again from this layout,
one timing session a corner:

::

  PASS    gds                      byte for byte build/final/bts.gds
  PASS    lef_size                 SIZE 234.252 BY 146.34 um is the die of the DEF
  PASS    lef_pins                 536 pins once each, on their DEF edge, layer and shapes (inside 2, north 178, south 356)
  PASS    lef_obstructions         M1 to M7 closed over the whole block by OBS and pin shapes
  PASS    netlist                  identical to build/final/bts.v outside comments (798769 lines)
  PASS    spef                     78777 nets of two or more pins, each with one D_NET and its pins; 109 nets on a single pin have none
  PASS    liberty_slow_timing      324 inputs and 164 outputs within 2 ps + 1% (+20 ps pessimistic) of the layout;
                                   optimistic by up to 2.3 ps (asm_out_data[78] late rise), pessimistic by up to 6.4 ps (cmd_in_valid hold rise)
  PASS    liberty_typical_timing   optimistic by up to 1.6 ps, pessimistic by up to 4.8 ps
  PASS    liberty_fast_timing      optimistic by up to 1.1 ps, pessimistic by up to 3.5 ps
  PASS    sdc_func                 byte for byte constraints/func.sdc
  PASS    sdc_shift                byte for byte constraints/shift.sdc
  PASS    views: 14 checks

``make views_test`` then damaged a copy of each kind of view and saw its check
fail, 12 cases of 12 (``views_test: 12 passed, 0 failed``).

Clock report
============

``make clock_report`` timed the final netlist and SPEF one corner a session. The SRAM clocks now
pass their own gates, and their arrival at the macros' clock pins is balanced with the registers:

::

  corner clock      sinks         count   min    mean   max    skew
  SS     core_clk   registers     14192   304.8  311.7  320.9  16.1
  SS     core_clk   macros            7   304.3  312.8  317.4  13.1
  TT     core_clk   registers     14192   213.7  219.9  226.4  12.8
  TT     core_clk   macros            7   216.7  221.5  224.6   7.9
  FF     core_clk   registers     14192   159.7  167.3  173.9  14.1
  FF     core_clk   macros            7   166.4  169.3  171.8   5.3

Sign-off's ``clocks`` check found the port registers within 6.6 ps (SS) and 8.9 ps (FF) of the
mean arrival, against 35.5 ps allowed.

Unchecked and weak
==================

- The Liberty views time the ``func`` mode only, so ``scan_en`` and ``test_mode`` have no arcs,
  and their clock-to-output arcs carry no derate, which the chip must apply as for any cell.
- Each Liberty figure is read at one slew and load, rising edges only. The comparison's tolerance
  is one-sided, and a pessimistic fault under 20 ps passes.
- ``antenna`` has no rules in this kit; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have
  nothing listed.
- The SRAM views are typical only, so macro timing, power and IR drop rest on estimates.
- Setup at SS (+8.6 ps) is below the ECO round's 10 ps aim, and hold at FF is +4.0 ps.
