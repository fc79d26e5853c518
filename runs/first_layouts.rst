=============
First layouts
=============

The one-lane floorplan puts all seven SRAMs in a row along the north edge (facing pairs J0|J1,
J2|J3, E0|E1, with the junction store near the centre) and the logic below them. Three runs took
it from placement to a routed GDS. All used 6 threads and the flow's own timing at SS (setup) and
FF (hold). None of these figures is from the sign-off command.

One lane before the dense solve
===============================

The flow's first one-lane run used the RTL of commit 31dc9a0 with edits then in progress, whose
lane still tied
``dense_done`` low. It routed with no router violation and no antenna fault, and missed setup by
22.7 ps (TNS 632 ps) after extraction. Every failing path ended in the lane's row pick:

::

  Startpoint: g_lane[0].u_lane.u_sched.issued_q[0][4]
  Endpoint:   g_lane[0].u_lane.u_sched.ctx_cell[33]       -22.72   slack (VIOLATED)

The floorplan check passed (utilization 62.0%, aspect 1.599, channel rows 14.04 um). Its channels
are 15.12 um with a 0.54 um row halo, because a run with no halo left 2,486 M1 and M2 shorts at
the macro edges, and banks that abut stand exactly edge to edge, because a 0.02 um sliver broke M4
spacing.

The dense solve added and the row pick pipelined
================================================

With the dense solve in the lane (working tree of 286b029, before the lane's timing pass),
placement missed by 75.8 ps. The paths ran from ``u_step_ctrl.back_start`` through the row pick
(about 35 gates, the "most rows left" comparison) and from the schedule phase into the FMA control
word, plus one in the configuration walk:

::

  Startpoint: u_step_ctrl.back_start
  Endpoint:   g_lane[0].u_lane.u_sched.pick_cell_q[6]     -75.78   slack (VIOLATED)
  Startpoint: u_config.in_beats[1]
  Endpoint:   u_config.in_beats[9]                        -48.28   slack (VIOLATED)

The fixes went into the RTL. The lane prepares the row pick and reads the next control word a
cycle ahead, stages the link beats in its bank module and registers its reset in three copies. The
configuration walk got a fetch register and separate sum and check stages. With these the lane
alone meets 709 ps in the synthesis estimate.

First full pass
===============

The RTL of commit 5fa6230 (70,700 synthesized cells) went through every stage to the GDS. The
last misses before routing were inside the FMA's first stage, which timing repair after the clock
tree closed:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement
     - -27.0
     - -99.9
     - +7.2
   * - clock tree
     - -49.3
     - -977
     - +5.0
   * - routing, extracted
     - +0.7
     - 0
     - +6.0

::

  Startpoint: g_lane[0].u_lane.u_rcp.s1_fraction[8]
  Endpoint:   g_lane[0].u_lane.u_rcp.s2_estimate[16]        0.66   slack (MET)

Placement is within the 5% of the period that the flow aims at before the tree (-35 ps). The routed
design holds 81,153 standard cells (7.3% SLVT) and 4,984 taps in a die of 238.41 x 149.04 um (core
234.09 x 144.72 um), at 63% utilization after the tree. The floorplan check passed on the placed
DEF, with 20 scan chains of at most 759 flops.

What was not run: the whole sign-off command on this layout (slack with its own extraction,
clocks, electrical, power, IR drop, DRC and LVS), equivalence, and gate-level simulation. Their
rows stand in ``signoff/pending``.
