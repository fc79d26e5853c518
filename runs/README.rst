====
Runs
====

Every run that decided something, with the stage it reached. Slack is at the SS corner with the
``func`` constraints (5% derates, 21 ps setup uncertainty), from the flow's own timing: estimated
wires before routing, the router's extraction after it. Hold is at the FF corner. Cells count
standard cells without taps, fill or macros. Synthesis figures are the synthesis tool's layout
estimate. Nothing here is a sign-off figure unless it says so.

.. list-table::
   :header-rows: 1
   :widths: 16 11 12 9 9 8 8 6 11 10

   * - run
     - RTL at
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - trial, two lanes
     - 87bd8c0
     - synthesis
     - -249
     - n/a
     - n/a
     - n/a
     - n/a
     - 113,331
     - 33,473
   * - trial, one lane
     - 87bd8c0
     - synthesis
     - -242
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,314
     - 18,103
   * - one lane, no dense solve
     - 31dc9a0 (working tree)
     - routing
     - -22.7
     - -632
     - +6.5
     - 0
     - 0
     - not kept
     - 20,256
   * - dense solve, lane timing open
     - 286b029 (working tree)
     - placement
     - -75.8
     - -1,965
     - +7.2
     - n/a
     - n/a
     - not kept
     - 20,910
   * - first full pass
     - 5fa6230
     - routing, fill, GDS
     - +0.7
     - 0
     - +6.0
     - 0
     - 0
     - 81,153
     - 21,372
   * - CI, clean clone, part-select fix
     - 92b0509
     - routing
     - +0.4
     - 0
     - +0.1
     - 0
     - 0
     - not kept
     - 21,405
   * - denser grid, scan-enable repair
     - ed7e075
     - routing, fill, GDS
     - +0.7
     - 0
     - +5.1
     - 0
     - 0
     - 83,261
     - 21,515
   * - fan-out limit of 24
     - ed7e075
     - routing, fill, GDS
     - +1.2
     - 0
     - +5.2
     - 0
     - 0
     - 83,236
     - 21,520
   * - ECO round to 10 ps
     - ed7e075
     - ECO, fill, GDS
     - +5.2
     - 0
     - +5.2
     - 0
     - 0
     - 83,237
     - 21,522
   * - release 1.0: sized addresses, clones merged, VSS rail vias, 10 ps after the tree
     - 251b291 (flow of 1f1aa1c, clean clone)
     - ECO, fill, GDS
     - +12.6
     - 0
     - +4.6
     - 0
     - 0
     - 83,810
     - 21,435
   * - trial A: SRAM gates, register gates from synthesis
     - 08a8b8c without the junction change (working tree)
     - ECO, fill, GDS
     - +13.2
     - 0
     - +1.4
     - 0
     - 0
     - 77,078
     - 20,963
   * - release 1.1: trial A, the junction unit rests in FORWARD, SRAM gates beside their macros
     - 08a8b8c (flow of 8850d36, clean clone)
     - ECO, fill, GDS
     - +4.1
     - 0
     - +6.0
     - 0
     - 0
     - 75,473
     - 20,823

   * - release 1.2 ECO, round 1: cell subtraction after the row select
     - 49457ff patch
     - ECO route
     - -876
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - n/a
   * - release 1.2 ECO, round 2: subtraction per row, new flops clocked near the die's corner
     - 0e798d0 patch
     - ECO route
     - -1,142
     - -22,845
     - +6.0
     - n/a
     - 0
     - not kept
     - n/a
   * - release 1.2 ECO, round 3: bad pivot held a cycle, routed repair
     - working tree
     - ECO route and repair
     - -535
     - n/a
     - n/a
     - n/a
     - 3 opens
     - not kept
     - n/a
   * - release 1.2 ECO, round 4: cell and base subtracted in the held stage, repair at global route
     - 62d806c
     - ECO, fill, GDS
     - +4.1
     - 0
     - +4.8
     - 0
     - 0
     - n/a
     - n/a
   * - release 1.2 ECO, round 5: exact snap cone, same-leaf scan, ports behind their buffers
     - 958f2ae
     - ECO, fill, GDS
     - +4.1
     - 0
     - +6.0
     - 0
     - 0
     - 76,077
     - n/a
   * - release 1.2: the ECO of round 5 on a clean clone, release run
     - cf1250d (clean clone, new machine)
     - ECO, fill, GDS, sign-off
     - +4.1
     - 0
     - +6.0
     - 0
     - 0
     - 76,077
     - n/a
   * - release 1.3, run 1: folded RTL, FMA tree, 72 spare groups, spare clocks open
     - cec8577 (working tree)
     - ECO, fill, GDS, sign-off
     - +7.2
     - 0
     - +5.4
     - 0
     - 0
     - 80,333
     - 21,188
   * - release 1.3, run 2: spare flops on the root clock
     - cec8577 (working tree)
     - ECO, fill, GDS, sign-off
     - +10.1
     - 0
     - +6.9
     - 0
     - 0
     - 80,520
     - 21,224
   * - release 1.3, run 3: spare flops on leaf nets, REPAIR_GROWTH 6
     - cec8577 (working tree)
     - ECO, fill, GDS, sign-off
     - +10.7
     - 0
     - +5.2
     - 0
     - 0
     - 80,218
     - 21,126
   * - release 1.3, run 4: the plan's 90 groups
     - cec8577 (working tree)
     - ECO, fill, GDS, sign-off
     - +10.4
     - 0
     - +2.1
     - 0
     - 0
     - 78,843
     - 21,062
   * - release 1.3, run 5: the review's spare fixes
     - cec8577 (working tree)
     - ECO, fill, GDS, sign-off
     - -3.5
     - -9.1
     - +5.6
     - 0
     - 0
     - 78,044
     - 20,960
   * - release 1.3, run 6: x_regs unclone, link inputs held from delay cells
     - a2d7903 (working tree)
     - ECO, fill, GDS, sign-off
     - +10.6
     - 0
     - +5.3
     - 0
     - 0
     - 79,222
     - 21,093
   * - release 1.3: run 6 on a clean clone of 3cbaaf2, release run on 54ec7b1
     - a2d7903
     - ECO, fill, GDS, sign-off
     - +10.6
     - 0
     - +5.3
     - 0
     - 0
     - 79,222
     - 21,093
   * - release 1.4 ECO, run 1: changed nets stripped and routed on M2 to M4
     - 1.3 RTL with ``eco/rtl.patch``
     - metal-only routing
     - not timed
     - not timed
     - not timed
     - n/a
     - not recorded
     - 79,222
     - 21,093
   * - release 1.4 ECO, run 2: valid wiring kept, driver swap on ``_035402_``
     - 1.3 RTL with ``eco/rtl.patch``
     - metal-only routing, timing
     - -12.2
     - not recorded
     - +5.3
     - n/a
     - not recorded
     - 79,222
     - 21,093
   * - release 1.4 ECO, run 3: port tap, high nets one at a time
     - 1.3 RTL with ``eco/rtl.patch``
     - metal-only routing, GDS, sign-off
     - +10.6
     - 0
     - +5.3
     - n/a
     - 0
     - 79,222
     - 21,093
   * - release 1.4: run 3 on a clean clone of 3d34460, release run on ca35a3e
     - 1.3 RTL with ``eco/rtl.patch``
     - metal-only routing, GDS, sign-off
     - +10.6
     - 0
     - +5.3
     - n/a
     - 0
     - 79,222
     - 21,093
   * - release 1.5, run 0: the 1.3 RTL rebuilt on this machine
     - a87844a
     - ECO, fill, GDS
     - +10.6
     - 0
     - +5.3
     - 0
     - 0
     - not recorded
     - 21,238
   * - release 1.5, run 1: STALLED folded, the tree builder's own leaves
     - 0fd76fc
     - ECO, fill, GDS
     - +1.0
     - 0
     - +1.3
     - 0
     - 0
     - not recorded
     - not recorded
   * - release 1.5, run 1a: run 1's placement, leaves of at most 16
     - 0fd76fc
     - detailed routing
     - +13.4
     - 0
     - +5.1
     - 0
     - 0
     - not recorded
     - 20,984
   * - release 1.5, run 1b: run 1's placement, leaves of at most 12
     - 0fd76fc
     - detailed routing
     - +11.0
     - 0
     - +4.7
     - 0
     - not recorded
     - not recorded
     - 21,103
   * - release 1.5, run 2: the three port mends, leaves of at most 16
     - 0fa4ec0
     - ECO, fill, GDS, sign-off
     - +10.8
     - 0
     - +5.3
     - 0
     - 0
     - 76,845
     - 21,044
   * - release 1.5: run 2 on a clean clone of 52d68ea
     - 0fa4ec0
     - ECO, fill, GDS, sign-off
     - +10.8
     - 0
     - +5.3
     - 0
     - 0
     - 76,845
     - 21,044
   * - release 1.6, run 3: command writer's reset copy from the core synchronizer
     - 4bc4984
     - ECO, fill, GDS, sign-off
     - +7.9
     - 0
     - +6.4
     - 0
     - 0
     - 76,878
     - 21,089
   * - release 1.6: run 3 on a clean clone of a7ff66c, release run there
     - 4bc4984
     - ECO, fill, GDS, sign-off
     - +7.9
     - 0
     - +6.4
     - 0
     - 0
     - 76,878
     - 21,089
   * - release 1.7, run 4: clears end on their own acknowledge, parser held while the status FIFO is closed
     - 9c06442
     - ECO, fill, GDS, sign-off
     - +4.2
     - 0
     - +3.3
     - 0
     - 0
     - 79,711
     - 21,303
   * - release 1.7, run 5: ``REPAIR_GROWTH`` 9
     - 9c06442
     - ECO, fill, GDS, own checks
     - +3.8
     - 0
     - +5.0
     - 0
     - 0
     - 77,064
     - not kept
   * - release 1.7, run 5a: run 5 with a soft blockage over the banks
     - 9c06442
     - ECO, fill, GDS, sign-off slack
     - +1.4
     - 0
     - +7.1
     - 0
     - 0
     - 79,327
     - not kept
   * - release 1.7, run 6: rows over the banks cut back
     - 9c06442
     - ECO, fill, GDS, sign-off
     - +2.6
     - 0
     - +2.1
     - 0
     - 0
     - 77,676
     - 21,179
   * - release 1.7: run 6 on a clean clone of 51decfa, release run there
     - 9c06442
     - ECO, fill, GDS, sign-off
     - +2.6
     - 0
     - +2.1
     - 0
     - 0
     - 77,676
     - 21,179

The area column is the flow's design area, macros included (9,129 um2 of SRAM footprint). The
records below give the cause and the fix of each step.

* `Trial synthesis <trial_synthesis.rst>`_: the choice of one lane.
* `First layouts <first_layouts.rst>`_: the one-lane floorplan through routing.
* `First whole sign-off run <signoff_first.rst>`_: what passed, the slew miss, the mutation check.
* `Supply grid and IR drop <ir_grid.rst>`_: the grid study and the halved strap pitches.
* `Second whole sign-off run <signoff_second.rst>`_: the link's input paths and the rtl check.
* `Third whole sign-off run <signoff_third.rst>`_: after the ECO round.
* `RTL freeze <rtl_freeze.rst>`_: the frozen commit and the runs that it rests on.
* `Clones <clones.rst>`_: the placements that decided which clones stay.
* `Fourth whole sign-off run <signoff_fourth.rst>`_: SIGNOFF PASS from a clean clone.
* `Release 1.0 <release_1.0.rst>`_: the release run and the hand-off views.
* `Power baseline <power_baseline.rst>`_: where release 1.0's 98.2 mW went.
* `Power recovery for 1.1 <power_1.1.rst>`_: the clock gates and what each saved.
* `Fifth whole sign-off run <signoff_fifth.rst>`_: SIGNOFF PASS of the 1.1 layout from a clean clone.
* `Release 1.1 <release_1.1.rst>`_: the release run, the hand-off views and the clock report.
* `Netlist update trial <eco_netlist_update.rst>`_: the layout tool's netlist update on the 1.1 database.
* `Release 1.2 ECO <eco_pivot.rst>`_: the five ECO rounds on the 1.1 database and their sign-off.
* `Release 1.2 <release_1.2.rst>`_: the release run of the ECO, its figures beside 1.1's and 1.0's,
  the views and the clock report of the ECO database.
* `Spare mix from the 1.2 ECO <spare_plan.rst>`_: what a metal-only version of 1.2 would have needed.
* `Layouts of release 1.3 <layout_1.3.rst>`_: the six layouts from RTL with spare cells.
* `Release 1.3 <release_1.3.rst>`_: the release run on the clean clone, its figures beside 1.2's and
  1.1's, the own checks, views and clock report.
* `Scan chains and hold buffers of 1.3 <scan_hold_1.3.rst>`_: where the chains cross clock domains
  and how many of the hold buffers sit there.
* `Metal-only ECO of 1.4 <eco_stall.rst>`_: the three routing runs of the STALLED change on the 1.3
  layout, and what was checked.
* `Release 1.4 <release_1.4.rst>`_: the release procedure of the ECO on a clean clone, its figures
  beside 1.3's from the same clone, the own checks, views and clock report of the ECO database, and
  what changes for the chip.
* `Layouts of release 1.5 <layout_1.5.rst>`_: the STALLED fold, the clock tree's leaf clusters and
  the layout with the three port mends.
* `Release 1.5 <release_1.5.rst>`_: the release procedure on a clean clone, the sign-off verdicts,
  the own checks, views and clock report, and CI.
* `Layout of release 1.6 <layout_1.6.rst>`_: the command writer's reset copy, the new crossing and
  the thin hold margin at FF.
* `Release 1.6 <release_1.6.rst>`_: the release procedure on a clean clone, the release run's
  SIGNOFF PASS, the own checks, views and clock report, and CI.
* `Layout of release 1.7 <layout_1.7.rst>`_: the command port's clears, the outline's repair
  growth, and the rows over the SRAM banks.
* `Release 1.7 <release_1.7.rst>`_: the release procedure on a clean clone, the release run, the
  own checks, views and clock report, and CI.

``bts_layout.png`` is the final layout of release 1.1 (flow of commit 8850d36 on a clean clone),
with the supply grid, M1 and M2 left out.
``bts_layout_1.2.png`` is the ECO database of release 1.2 (``make pivot_eco`` on a clean clone of
cf1250d, drawn by ``flow/picture.tcl`` in the same way).
``bts_layout_1.3.png`` is the placement of release 1.3 with the spare cells in orange
(``flow/picture.tcl`` with ``SPARE_IMAGE``), and ``bts_layout_1.3_final.png`` its routed layout,
both from the build of the release layout.
``bts_eco_1.4_changed.png`` shows the changed nets of the 1.4 ECO (run 3 of ``eco_stall.rst``)
over the 1.3 cells, drawn by ``flow/picture.tcl`` with ``CHANGED_IMAGE``.
``bts_layout_1.5.png`` is the placement of release 1.5 with the spare cells in orange, and
``bts_layout_1.5_final.png`` its routed layout, both from the build of the release layout in the
main build, whose DEF the clean clone repeated byte for byte.
``bts_layout_1.6.png`` and ``bts_layout_1.6_final.png`` are the same two pictures of release 1.6,
from the main build of 2e4e99c.
``bts_layout_1.7.png`` and ``bts_layout_1.7_final.png`` are the same two pictures of release 1.7,
from the main build of 51decfa, whose DEF the clean clone repeated byte for byte.
