=====================================
Supply grid and IR drop, second layout
=====================================

The first whole sign-off run (``runs/signoff_first.rst``) measured 3.01% of static drop on ``VDD``
and 3.49% on ``VSS``, against the specification's 3%. We first suspected the feed points in
``signoff/bts.toml``, which had been typed by hand. ``scripts/power_sources.py`` now reads them
from the routed DEF, and it gave exactly the hand-typed 77 and 66 points on that layout, so the
points were right and the grid itself was too weak.

The voltage map of that run showed about 8 mV of drop everywhere, even next to the feed points,
and peaks of 20 to 24 mV in the channels between the macros. So most of the drop sat in the M1
and M2 rails between M5 straps (10.8 um apart for each net) and in the spread from the feed points
(M7 straps 21.6 um apart for each net, so a feed point every 21.6 x 21.6 um).

Study
=====

``scripts/ir_grid_study.tcl`` rebuilt the grid of the routed database of commit 812624b with other
pitches and ran the router's static analysis on default activity (0.2), fed at the crossings of the
assumed M8 straps with the M7 straps of each grid. The absolute figures are not sign-off's (its
activity and macro power differ), only the comparison counts:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M7 pitch (um)
     - feed points VDD / VSS
     - drop VDD
     - drop VSS
   * - 10.8
     - 21.6
     - 77 / 66
     - 2.77%
     - 3.90%
   * - 5.4
     - 21.6
     - 77 / 66
     - 2.10%
     - 2.30%
   * - 10.8
     - 10.8
     - 154 / 132
     - 2.41%
     - 3.19%
   * - 5.4
     - 10.8
     - 154 / 132
     - 1.45%
     - 1.91%

Both halvings help, and together they halve the drop, so ``flow/config.mk`` now has the M5 straps
at a 5.4 um pitch and the M7 straps at 10.8 um. Routing stayed clean (0 router violations) and
the routed setup slack was +0.7 ps, as before.

Sign-off
========

``signoff run signoff/bts.toml --only slack,electrical,ir`` on the first layout with the new grid
(commit d574466's flow, the feed points regenerated into ``signoff/bts_power.toml``):

::

  PASS  ir: drop/VDD 1.1537 % (at most 3), 8.08 mV at u_junction.u_store.u_ram (122.84, 124.848)
            drop/VSS 1.5663 % (at most 3), 11 mV at g_lane[0].u_lane.u_sched.lane_ctrl[21]$_DFF_P_ (60.615, 59.94)
        note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 132 points

The ``ir`` and ``electrical`` items then failed only because ``signoff/pending`` still listed them.
The next layout (fan-out limit, commit 4adec42) has the same outline and grid, and
``power_sources.py --check`` finds the same 154 and 132 points on it.

Rail under the SRAMs
====================

The third whole sign-off run (``runs/signoff_third.rst``) read 1.15% on ``VDD`` and 2.24% on
``VSS``, with the same straps for both nets. The ``VSS`` map had its peak of 15.6 mV at the east
end of the rail just below the junction store (x = 130.3, y = 103.14 um), and up to 10 mV along
the rail just below the six banks (y = 59.94 um), where the next rail down read 2 to 4 mV. The
floorplan log gave the reason. It warned, once for the store and once for each bank, that the
``VSS`` rail beside the macro had no via up over two strap pitches, for the store from x = 111.30
to 130.63 um at y = 103.14 um.

The rows stop 0.54 um below each macro (``ROW_HALO_Y``), and the SRAM grid had the same halo, so
the core's M5 straps ended on the centre line of the last rail and no via fitted there. The macros
sit on the 2.16 um step from the core's lower edge, so that rail is ``VSS`` under every macro. In
the routed DEF it had 24 via stacks at y = 59.94 um, 43.2 um apart under each pair of banks, and
the rail under the store had three, the last 19.4 um short of its east end.

The other suspects were ruled out. The SRAM pins have their M4 to M5 vias on both nets (2,836 on
``VDD``, 2,860 on ``VSS``), and the worst ``VDD`` point is a store pin at 8.1 mV. The feed points
(154 and 132, because the chip's ``VSS`` straps start 21.6 um above the south edge and ``VDD`` at
10.8 um) cost ``VSS`` about 3 mV more along the south rows, which is far from the 15.6 mV peak.
The assumed strap positions belong to the chip (``doc/integration.rst``) and were left alone.

``flow/pdn.tcl`` now gives the SRAM grid a halo one row narrower (0.27 um) below each macro, so the
core's straps cross that rail. The rows, the outline and the macros did not move. The floorplan
then had no such warning, and the two rails got a via stack at every ``VSS`` strap (44 and six).

The layout was rebuilt from the third run's netlist (``make final THREADS=4``), the feed points
were taken from its DEF (the same 154 and 132), and ``signoff run --only ir`` then gave:

::

  PASS  ir: drop/VDD 1.1511 % (at most 3), 8.06 mV at u_junction.u_store.u_ram (122.84, 124.848)
            drop/VSS 1.5107 % (at most 3), 10.6 mV at clkbuf_5_2__f__015885_ (68.58, 94.5)

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off run
     - narrower halo below the SRAMs
   * - drop ``VDD``
     - 1.15% (8.06 mV)
     - 1.15% (8.06 mV)
   * - drop ``VSS``
     - 2.24% (15.6 mV)
     - 1.51% (10.6 mV)
   * - rail via stacks ``VDD`` / ``VSS``
     - 8,713 / 8,405
     - 8,713 / 8,428
   * - floorplan warnings of rails without vias
     - 7
     - 0
   * - router violations, shorts, opens (``routing``)
     - 0, 0, 0
     - 0, 0, 0
   * - ``drc`` deck violations (72 of 360 windows)
     - 0
     - 0
   * - setup slack, func, SS / TT / FF
     - +3.1 / +67.7 / +97.4 ps
     - +5.5 / +74.2 / +107.6 ps
   * - hold slack, func, SS / TT / FF
     - +17.9 / +10.1 / +5.2 ps
     - +16.7 / +10.7 / +0.9 ps

The new layout's figures come from ``signoff run --only ir``, ``--only drc,routing,grid`` and
``--only slack,electrical``, all of which passed. It was built on 4 threads, where the third run's
layout was built on 6, and its ECO round was undone (setup 0.6 ps worse in that round),
so its placement and timing differ from the third run's for more than the grid. The fast-corner
hold slack of +0.9 ps, on the input path ``asm_in_data[205]``, is the thinnest margin of the new
layout and should be watched on the next full build. The whole sign-off was not run on it, and the
drop table in ``doc/integration.rst`` still gives the third run's figures.

The worst ``VSS`` point now lies on the west edge of the channel between J2 and J3. The ``VSS`` M5
straps at x = 19.44 and 68.04 um fall 0.04 um into the side halo of J0 and J2 and stop there, so
the rails of those two channels have two ``VSS`` via stacks each against three for ``VDD``.
Narrowing the side halo would put a strap next to the banks' pin edges, and was not tried.
