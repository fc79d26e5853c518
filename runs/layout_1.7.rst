=====================
Layout of release 1.7
=====================

Release 1.7 is laid out again from RTL with one change at the command port (9c06442). A fabric
reset followed a few nanoseconds later by a core reset let ``cmd_in`` take a command whose answer
was dropped, at the rated clocks too. The command FIFO's clear for the core reset could end one
core edge after the core's release, on the acknowledge of the fabric reset's clear, while the
status FIFO's clear still had to go round, and the status writer dropped the PACKET_ERROR. The
status FIFO's own handshake could also end on the previous clear's ``clearing_ready`` and close the
writer again when the reader saw the request late. Each clear now ends only on its own
acknowledge (``clearing_ready`` answers a request alone, the writer waits for it to fall before a
new request, a reader reset waits for the previous ``clear_ack`` to fall, and ``clear_hold``
closes the writer meanwhile), and the parser takes no command beat while the status writer is
closed (``doc/control.rst``, Clearing after a reset). All runs took the whole flow with 6 threads
in the main build, except the last, which a clean clone repeated.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 10 10 14 14

   * - run
     - RTL, setting
     - die (um)
     - setup, flow (ps)
     - hold, flow (ps)
     - setup SS, sign-off (ps)
     - hold, sign-off (ps)
   * - 3 (1.6)
     - 4bc4984, ``REPAIR_GROWTH`` 6
     - 235.818 x 147.420
     - +7.9
     - +6.4
     - +15.6
     - +0.2 (FF)
   * - 4
     - 9c06442, ``REPAIR_GROWTH`` 6
     - 236.034 x 147.420
     - +4.2
     - +3.3
     - +10.7
     - +3.3 (TT)
   * - 5
     - ``REPAIR_GROWTH`` 9
     - 237.870 x 148.770
     - +3.8
     - +5.0
     - not run
     - not run
   * - 5a
     - run 5 with a soft blockage over the banks
     - 237.870 x 148.770
     - +1.4
     - +7.1
     - +5.2
     - +7.1
   * - 6
     - run 5 with the rows over the banks cut back (51decfa)
     - 237.870 x 148.770
     - +2.6
     - +2.1
     - +2.5
     - +5.1 (FF)

The flow's figures are those of the routed database (``build/route/slack.txt``). Sign-off's are
from its whole run for run 4, from ``signoff run --only slack`` for runs 5a and 6, and are the same
for run 6 in the release clone's whole run.

Run 4: utilization
==================

The mended RTL synthesized to 62,028 cells, 595 more than 1.6, spread over the design. Sign-off's
whole run on the layout passed every check but ``record``, whose figures are those of 1.6. The
project's floorplan check failed on the routed utilization::

    FAIL  utilization 64.2% (cells, taps and macros over a core of 231.71 x 143.10 um), target 62%

The outline is sized for the synthesized area plus ``REPAIR_GROWTH`` (6%) for the repair, but the
repair added 12.5% (10,711 um2 of synthesized cells, spares included, to 12,050 um2 routed; 1.6
added 10.7%). Most of it is hold buffers: the clock tree stage inserted 3,087 and 1,069, the
routing stage 1,725 and then 1,315 more, against 2,550, 1,020 and one round of 1,683 in 1.6.
``REPAIR_GROWTH`` is now 9%, which gives a die of 237.870 x 148.770 um (35,388 um2, within the
35,500 um2 of the specification) and 62.5% in run 5.

Runs 5 and 5a: rows over the banks
==================================

The taller core put its upper edge 2.13 um (seven rows) above the north banks, which stand on the
2.16 um grid of macro corners (1.6 left 0.78 um, two rows, both inside the row halo). The placer
filled those rows over E0 with scheduler registers, and the floorplan check failed on the spare
distance for every master::

    FAIL  spare_distance  AOI22x1_ASAP7_75t_R within 23.8 um of every register
          (worst g_lane[0].u_lane.u_sched.word[380]$_SDFF_PP0_), limit 22 um
    FAIL  spare_distance  SDFHx1_ASAP7_75t_R within 24.6 um of every register ...

The register stood at (132.4, 145.8), over E0, with the nearest group sites 22.3 um away in the
channels on either side, since no site can sit in a macro's halo. A soft placement blockage over
the strip (run 5a) left the site search no better and did not keep the registers out (26.4 to
27.5 um, ``u_sched.lane_ctrl[68]`` at (132.6, 145.5)). A hard one stops detailed placement,
because the rows' taps and end caps lie under it::

    [WARNING DPL-9532] 56 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

``flow/floorplan.tcl`` now cuts every row that starts at or above the banks' top back to its part
east of E1, before the taps go in, so no cell can be placed over the bank row (``doc/plan.rst``,
Floorplan). In run 6 the utilization is 62.8% and every register is within 20.0 um of a spare of
each master.

Run 6: sign-off
===============

A clean clone of 51decfa repeated run 6 byte for byte (DEF, netlist, SPEF) in ``make signoff
SIGNOFF_FLAGS="--record -j 6"``, with every own check passing and ``SIGNOFF PASS bts: 28 passed``.
The release run in the same clone, at 3c26420 (the recorded figures added), passed every check but
one (``runs/release_1.7.rst``)::

    PASS  slack        45 of 45 items passed, 910 s
    PASS  crossings    8 of 8 items passed, 183 s
    PASS  bench        16 of 16 items passed, 1714 s
    FAIL  mutants      1 of 2 items passed, 2399 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL bts (not signed off): 28 passed; failed: mutants

Setup at SS is the thinnest figure, on the link's input paths as in every release::

    setup/func/SS  +2.5 ps  asm_in_data[205] -> u_asm_in.pin_data[205]$_DFF_P_/D

These paths cross the port budget from sign-off's reference register and carry hold buffers on
the way to their flops, so setup and hold at the port trade against each other (``runs/layout_1.5.rst``).
The figure meets the specification's bar of zero on top of the 21 ps setup uncertainty, and was not
repaired further. Hold at FF rose from +0.2 to +5.1 ps.

.. list-table:: Before and after, sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.6 (a7ff66c)
     - 1.7 (run 6)
   * - setup SS, TT, FF (ps)
     - +15.6, +80.2, +111.1
     - +2.5, +76.5, +108.3
   * - hold SS, TT, FF (ps)
     - +5.0, +2.6, +0.2
     - +14.4, +9.1, +5.1
   * - synthesized, placed cells
     - 61,433, 76,878
     - 62,028, 77,676
   * - die (um), utilization
     - 235.818 x 147.420, 63.7%
     - 237.870 x 148.770, 62.8%
   * - workload power at TT
     - 63.81 mW
     - 64.47 mW
   * - IR drop VDD, VSS
     - 1.09%, 1.31%
     - 0.94%, 1.11%

Not checked here: the views, the clock report and the own equivalence run are in
``runs/release_1.7.rst``. The hold buffers of runs 4 to 6 were counted from the logs, not traced to
their endpoints.
