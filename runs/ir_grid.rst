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
