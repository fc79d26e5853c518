=================
Integration notes
=================

``bts`` is delivered as one flat hard macro, hardened at ``LANES = 1`` and ``SCAN_CHAINS = 20``. It
holds one lane, the junction unit, the command port and seven SRAM macros (six ``fakeram_256x128``
and one ``fakeram_256x64``) in one row along its north edge, and 1,440 spare cells for later
metal-only changes (see Spare cells). The chip places four instances of it, each with its assembly
link facing the linearization engine. Port behaviour is specified in `Interface <interface.rst>`_,
and this page covers what the chip's floorplan, clock tree, supply grid, reset logic and tester must
provide. Its figures are those of release 1.7, and the release sections below keep what changed at
each release. Since release 1.2, STEP_DONE beat 1 [62:48] carries the location of the step's first
bad pivot (`Interface <interface.rst>`_, First bad pivot), so software must not take those bits as
zero.

Every figure below names its source. Unless a figure says otherwise, it comes from the layout that
the flow of commit 51decfa builds from its RTL, and from these runs on that layout. This is the
layout of release 1.7. A clean clone of 51decfa built it again, and its final DEF, netlist and
SPEF are byte for byte those of the main build. The sign-off run is that of the clean clone, and
the other runs were made in the main build. The run record is ``runs/layout_1.7.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Source
     - Run
   * - sign-off run
     - the whole sign-off run on that layout in the clean clone, in its release form
       (``signoff run signoff/bts.toml --release``, ``build/signoff/bts/report.json``), for the
       die, core, cells and utilization, the slack of each mode and corner with the timing reports
       beside it (``build/signoff/bts/timing/<mode>/<corner>/``), sign-off's clock arrivals, the
       power by group and the workload's activity. The recording run before it
       (``--record``) gave the same recorded figures and passed every check. The release run failed
       only ``mutants``, where the design's own bench caught 25 of 30 mutants (83.3%, at least 85%
       at a release). The new survivor holds ``u_cmd_port.sts_closed`` at 0 in the parser's wait
       for the status FIFO.
   * - IR check
     - sign-off's ``ir`` check in the same run, with the feed points of ``signoff/bts_power.toml``
       (154 for ``VDD``, 132 for ``VSS``), which the own checks' ``power_sources`` finds to be those
       of this layout
   * - clock report
     - ``scripts/clock_report.sh`` on the final netlist and SPEF of that layout, one timing
       session a corner (``scripts/README.rst``)
   * - LEF, DEF and netlist
     - ``build/views/bts.lef`` (``make views``), and ``build/final/bts.def`` and
       ``build/final/bts.v`` of that layout
   * - views check
     - ``build/views/check.rpt``, the comparison of every view with the layout that ``make views``
       runs, and the layout's port timing beside it (``build/views/timing_<mode>_<corner>.rpt``)
   * - floorplan check
     - ``scripts/check_floorplan.py`` on ``build/final/bts.def`` with ``flow/config.mk`` and the
       kit's technology, cell and SRAM LEFs
   * - own checks
     - ``scripts/run_checks.sh`` on that layout (``build/checks/summary.txt``), for the scan shift
       check, the four-state reset check and the clone list
   * - spare list
     - ``doc/spares.csv``, written by ``scripts/spare_list.py`` from the final DEF

A later layout replaces these figures, and the table above then names its commit.

Release 1.7
===========

Release 1.7 is a new layout, built again from the RTL. The RTL changes only at the command port
(`Control <control.rst>`_, Clearing after a reset). Each FIFO clear now ends only on its own
acknowledge. A new register in each FIFO reader, ``clear_hold``, keeps the writer closed from a
reset of the reader on, also while that reset waits for the previous clear's acknowledge to fall.
The parser takes no command beat while the status FIFO is closed. Synthesis came out 595 cells
larger than in 1.6 (62,028 cells against 61,433, sign-off run). The repair added more to the
synthesized area than in 1.6, most of it hold buffers, so the outline is now sized for 9% of growth
over the synthesized area in place of 6% (``REPAIR_GROWTH`` in ``flow/config.mk``,
``runs/layout_1.7.rst``). The outline, the placement, the pins and the clock trees all differ.
The table gives what the chip must take over from 1.6.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - What
     - Change for the chip
   * - outline, masks
     - every mask changes (new synthesis, placement and routing). The die is 237.870 x 148.770 um,
       2.052 um wider and 1.350 um taller than the 235.818 x 147.420 um of 1.6.
   * - pins
     - every signal pin but twelve (``scan_in[1]`` to ``[9]`` and ``[17]`` to ``[19]``) has moved
       along its edge, and 264 have changed layer, so the chip's routing to the block must be
       taken from the 1.7 LEF. The north pins also stand 1.350 um higher, with the north edge.
       The status pins now start west of the command pins, and ``scan_in[11]`` to ``[16]`` have
       moved from the east corner to the west corner. The last table below gives the ranges. The
       supply straps keep their places, and ``VDD`` has a 22nd strap at the east end of the core
       (x = 233.7 to 234.2 um).
   * - clocks and port timing
     - the budgets are unchanged, but the trees are not. The mean register insertion delay on
       ``core_clk`` is 340.0, 237.5 and 179.0 ps at SS, TT and FF (319.3, 223.4 and 168.8 ps in
       1.6), and on ``fab_clk`` 156.7, 110.7 and 84.5 ps (125.6, 88.8 and 68.1 ps), so the chip's
       clock balance must be redone (see Clocks). The clock-to-output arcs move with the trees.
       At SS ``asm_out_valid`` and ``asm_out_data`` leave 16 to 21 ps later than in 1.6 and
       ``asm_in_ready`` up to 18 ps earlier, and the earliest status outputs leave 40 ps
       (``sts_out_valid``) and 66 ps (``sts_out_data``) later (first table below).
   * - SDC
     - the files keep the form of 1.6, but every one counts its budgets from another register
       clock pin, the one nearest the new mean at its corner, so the chip must read the 1.7 SDC
       beside the 1.7 Liberty views (see Hand-off views). The ``core_clk`` budgets count from
       ``u_junction.y_bus[114]`` at the slow corner, ``g_lane[0].u_lane.u_mem.rq[755]`` at the
       typical and ``g_lane[0].u_lane.u_sched.ctx_cell[34]`` at the fast corner, and the
       ``fab_clk`` budgets from ``u_cmd_port.u_cmd_wr.mem[0][45]``, ``mem[1][34]`` and
       ``mem[2][5]``. The ``func`` and ``shift`` files of a corner name the same pins.
   * - setup at SS, hold at FF
     - setup at SS is now the thinnest figure, +2.5 ps on ``asm_in_data[205]`` into
       ``u_asm_in.pin_data[205]``, against +15.6 ps in 1.6, and 25 of the 256 link data inputs
       have less than 5 ps. Hold at FF is +5.1 ps, on ``asm_out_ready`` into
       ``u_asm_out.main_valid``, against +0.2 ps in 1.6 on ``asm_in_data[244]``. The link's data
       inputs keep at least +7.0 ps of hold at FF (sign-off run, see Port budgets).
   * - scan chains
     - chains 0 to 17 keep 746 flops each and are true. Chain 18 now holds 740 flops and chain 19
       620, and both are true, where they held 737 and 617 and were inverting in 1.6. That is
       14,788 scan flops, 6 more than in 1.6. The first stages of the two new ``clear_hold``
       synchronizers are not scanned. Every chain starts at another flop than in 1.6, so the
       tester's patterns must be made again for 1.7.
   * - spares
     - all 1,440 are free, in 90 groups at new places (see Spare cells)
   * - power, IR drop
     - 64.47 mW at TT on the workload (63.81 mW in 1.6), IR drop 0.94% on ``VDD`` and 1.11% on
       ``VSS`` (1.09% and 1.31%)
   * - commands after a reset
     - the parser takes a command beat only while the status FIFO is open, so every command that
       ``cmd_in`` takes after a reset has ended is answered, for either reset and at any ratio of
       the clocks. In 1.6, after a fabric reset and a core reset a few nanoseconds apart, the
       answer to the first command could be dropped and counted as a dropped status packet, at
       the rated clocks too. After a core reset the first command can now wait in the command FIFO
       until the status FIFO's clear has completed. The figures of the reset tables are unchanged
       (`Interface <interface.rst>`_, Resets).
   * - status FIFO across a fabric reset
     - a fabric reset that falls within two or three fabric cycles after the status FIFO last
       reopened now starts its clear later, at F' in place of F. The FIFO still closes at the
       same edge C, and it reopens later by the same wait (`Interface <interface.rst>`_, Status
       packets across a fabric reset).

.. list-table:: Clock-to-output at SS with the derates, layout timing of the views check (ps)
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Outputs
     - Clock
     - Latest, 1.6
     - Latest, 1.7
     - Earliest, 1.6
     - Earliest, 1.7
   * - ``asm_in_ready``
     - ``core_clk``
     - 506.5
     - 488.9
     - 432.6
     - 427.8
   * - ``asm_out_valid``
     - ``core_clk``
     - 479.9
     - 500.8
     - 411.7
     - 428.1
   * - ``asm_out_data[95:0]``
     - ``core_clk``
     - 495.1
     - 514.7
     - 395.5
     - 412.0
   * - ``scan_out[18:0]``
     - ``core_clk``
     - 587.6
     - 610.0
     - 462.3
     - 458.3
   * - ``cmd_in_ready``
     - ``fab_clk``
     - 475.5
     - 468.9
     - 278.1
     - 289.0
   * - ``sts_out_valid``
     - ``fab_clk``
     - 410.5
     - 413.7
     - 280.1
     - 320.5
   * - ``sts_out_data[63:0]``
     - ``fab_clk``
     - 334.7
     - 359.5
     - 221.5
     - 287.3

.. list-table:: Pin positions along the edge, 1.6 and 1.7 (x in um)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Edge
     - 1.6
     - 1.7
   * - ``asm_in_data[255:0]``
     - south
     - 16.1 to 43.9
     - 26.9 to 70.4
   * - ``asm_out_data[95:0]``
     - south
     - 123.9 to 146.6
     - 154.0 to 174.5
   * - link handshakes
     - south
     - 185.2 to 189.0
     - 181.5 to 183.8
   * - ``scan_in[19:0]``
     - north
     - 0.8 to 1.5 (12), 234.5 to 235.0 (8)
     - 0.8 to 1.8 (18), 236.9 to 237.0 (2)
   * - ``scan_out[19:0]``
     - north
     - 100.6 to 103.1
     - 73.6 to 76.2
   * - ``scan_en``
     - north
     - 125.5
     - 126.2
   * - ``core_clk``
     - north
     - 142.2 (M5)
     - 147.3 (M7)
   * - ``core_rst_n``, ``fab_rst_n``, ``test_mode``
     - north
     - 187.4, 187.9, 187.7 (M7, M5, M5)
     - 187.3, 187.4, 187.4 (M7, M7, M5)
   * - ``sts_out_*``
     - north
     - 211.5 to 232.0
     - 191.4 to 222.4
   * - ``fab_clk``
     - north
     - 210.5 (M5)
     - 215.1 (M7)
   * - ``cmd_in_*``
     - north
     - 190.0 to 229.3
     - 211.8 to 233.9

Release 1.6
===========

Release 1.6 is a new layout, built again from the RTL. The RTL changes only at the command port,
where ``u_cmd_reset_sync``, the command writer's copy of the core reset on ``fab_clk``, now takes
the core's synchronized reset (the output of ``u_core_reset_sync``) in place of the ``core_rst_n``
pin. Synthesis came out 1,291 cells smaller than in 1.5 (61,433 cells against 62,724, sign-off
run), so the floorplan, the placement, the pins and the clock trees all differ. The table gives what
the chip must take over from 1.5.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - What
     - Change for the chip
   * - outline, masks
     - every mask changes (new synthesis, placement and routing). The die is 235.818 x 147.420 um,
       0.162 um narrower than the 235.980 x 147.420 um of 1.5.
   * - pins
     - every signal pin but ten (``asm_in_data[39]``, ``cmd_in_data[42]`` and ``scan_in[2]`` to
       ``[9]``) has moved, and 245 have changed layer, so the chip's routing to the block must be
       taken from the 1.6 LEF. The last table below gives the ranges. The supply straps keep their
       places.
   * - clocks and port timing
     - the budgets are unchanged, but the trees are not. The mean register insertion delay on
       ``core_clk`` is 319.3, 223.4 and 168.8 ps at SS, TT and FF (358.5, 251.7 and 191.0 ps in
       1.5), and on ``fab_clk`` 125.6, 88.8 and 68.1 ps (126.2, 89.6 and 68.7 ps), so the chip's
       clock balance must be redone (see Clocks). The clock-to-output arcs move with the trees.
       At SS the link's outputs leave 21 to 54 ps earlier than in 1.5, and the latest arrival of
       ``cmd_in_ready`` and ``sts_out_valid`` is 31 ps later (first table below).
   * - SDC
     - the files keep the form of 1.5, but every one counts its budgets from another register
       clock pin, the one nearest the new mean at its corner, so the chip must read the 1.6 SDC
       beside the 1.6 Liberty views (see Hand-off views).
   * - hold at FF
     - sign-off's hold slack at FF is +0.2 ps, on ``asm_in_data[244]`` into
       ``u_asm_in.pin_data[244]``, against +5.3 ps in 1.5 (on a scan link inside the lane). The
       link's data inputs were the thinnest paths of 1.6, 42 of them under 5.3 ps.
   * - scan chains
     - the chains have the lengths and polarities of 1.5. Chains 0 to 17 hold 746 flops and are
       true, chain 18 holds 737 and chain 19 617, both inverting. The chains were stitched again
       in the new placement, however, and every chain now starts at another flop, so the tester's
       patterns must be made again for 1.6.
   * - spares
     - all 1,440 are free, in 90 groups at the places that ``doc/spares.csv`` of 1.6 lists
   * - power, IR drop
     - 63.81 mW at TT on the workload (63.29 mW in 1.5), IR drop 1.09% on ``VDD`` and 1.31% on
       ``VSS`` (0.90% and 1.30%)
   * - ``cmd_in`` under a core reset
     - ``u_cmd_reset_sync`` still asserts as ``core_rst_n`` falls, but it releases two
       ``fab_clk`` edges after the core synchronizer releases, and ``cmd_in`` reopens after a core
       reset at any ratio of the clocks. In 1.5, with ``fab_clk`` slower than about twice
       ``core_clk``, a core reset alone could leave ``cmd_in_ready`` low until a fabric reset. At
       the rated clocks the reset figures are unchanged (`Interface <interface.rst>`_, Resets).

.. list-table:: Clock-to-output at SS with the derates, layout timing of the views check (ps)
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Outputs
     - Clock
     - Latest, 1.5
     - Latest, 1.6
     - Earliest, 1.5
     - Earliest, 1.6
   * - ``asm_in_ready``
     - ``core_clk``
     - 527.7
     - 506.5
     - 454.9
     - 432.6
   * - ``asm_out_valid``
     - ``core_clk``
     - 534.1
     - 479.9
     - 458.1
     - 411.7
   * - ``asm_out_data[95:0]``
     - ``core_clk``
     - 532.3
     - 495.1
     - 432.4
     - 395.5
   * - ``scan_out[18:0]``
     - ``core_clk``
     - 625.7
     - 587.6
     - 488.8
     - 462.3
   * - ``cmd_in_ready``
     - ``fab_clk``
     - 444.3
     - 475.5
     - 288.9
     - 278.1
   * - ``sts_out_valid``
     - ``fab_clk``
     - 379.2
     - 410.5
     - 288.9
     - 280.1
   * - ``sts_out_data[63:0]``
     - ``fab_clk``
     - 330.5
     - 334.7
     - 257.2
     - 221.5

.. list-table:: Pin positions along the edge, 1.5 and 1.6 (x in um)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Edge
     - 1.5
     - 1.6
   * - ``asm_in_data[255:0]``
     - south
     - 18.8 to 64.0
     - 16.1 to 43.9
   * - ``asm_out_data[95:0]``
     - south
     - 154.5 to 172.2
     - 123.9 to 146.6
   * - link handshakes
     - south
     - 185.5 to 189.3
     - 185.2 to 189.0
   * - ``scan_in[19:0]``
     - north
     - 0.8 to 1.3 (8), 234.4 to 235.1 (12)
     - 0.8 to 1.5 (12), 234.5 to 235.0 (8)
   * - ``scan_out[19:0]``
     - north
     - 74.6 to 77.0
     - 100.6 to 103.1
   * - ``scan_en``
     - north
     - 124.7
     - 125.5
   * - ``core_clk``
     - north
     - 149.1
     - 142.2
   * - ``core_rst_n``, ``fab_rst_n``, ``test_mode``
     - north
     - 201.7, 201.8, 202.0 (M7, M5, M7)
     - 187.4, 187.9, 187.7 (M7, M5, M5)
   * - ``cmd_in_*``
     - north
     - 204.8 to 231.7
     - 190.0 to 229.3
   * - ``fab_clk``
     - north
     - 217.7 (M7)
     - 210.5 (M5)
   * - ``sts_out_*``
     - north
     - 202.3 to 232.2
     - 211.5 to 232.0

Release 1.5
===========

Release 1.5 is a new layout, built again from the RTL. Release 1.4 was the 1.3 layout with a
metal-only ECO (commit ca35a3e) that added the STALLED flag, STEP_DONE beat 0 [37]
(`Interface <interface.rst>`_, Back-pressure flag). In 1.5 that flag is part of the RTL, so no
spare cell is used. The table gives what the chip must take over from 1.3 and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - What
     - Change for the chip
   * - outline, masks
     - every mask changes (new placement and routing). The die is 235.980 x 147.420 um, against
       236.250 x 147.690 um in 1.3 and 1.4.
   * - pins
     - every group of pins spans another range of its edge, so the chip's routing to the block must
       be taken from the 1.5 LEF. The south pins span x = 18.8 to 189.3 um (19.0 to 186.7 um
       before), with the link handshakes at 185.5 to 189.3 um (173.5 to 186.7 um).
       ``core_clk`` moved from x = 148.9 to 149.1 um, and ``fab_clk`` from 217.5 to 217.7 um and
       from M5 to M7. ``core_rst_n``, ``fab_rst_n`` and ``test_mode`` moved from x = 181.4, 193.3
       and 185.0 um to 201.7, 201.8 and 202.0 um, and ``scan_en`` stays at 124.7 um. Eight scan
       inputs sit at the west corner and twelve at the east corner (13 and 7 before). ``VDD`` has
       21 straps where it had 22.
   * - clocks and port timing
     - the budgets (461 ps on the link, 400 ps on the command and status streams) are unchanged,
       but the trees are not. The mean register insertion delay on ``core_clk`` is 358.5, 251.7
       and 191.0 ps at SS, TT and FF (320.0, 224.8 and 170.4 ps before), and on ``fab_clk``
       126.2, 89.6 and 68.7 ps (141.1, 100.2 and 76.7 ps), so the chip's clock balance must be
       redone (see Clocks). The clock-to-output arcs move with the tree, for example ``asm_in_ready``
       late at SS from 487.4 to 528.2 ps. Hold at FF is 5.3 ps (6.0 ps before), and the input
       ``asm_in_valid`` has as little.
   * - SDC
     - one file for each mode and corner, ``bts_<mode>_<corner>.sdc``, in place of one for each
       mode. Each is plain SDC that a timer reads alone (checked in OpenSTA), with propagated
       clocks, and its port budgets count from a named register clock pin (see Hand-off views).
   * - ``cmd_in`` under a core reset
     - ``cmd_in_ready`` falls as ``core_rst_n`` falls and rises when the parser is out of reset
       and the command FIFO clear has completed (`Interface <interface.rst>`_, Resets). In 1.3 and
       1.4 it stayed high for 2 to 3 fabric edges and the beats taken then were lost.
   * - fabric-reset flag [46]
     - a core reset no longer clears a pending [46]. After a fabric reset that ends before a core
       reset, with no status packet between them, the next packet carries [46] as well as [47]
       (`Interface <interface.rst>`_, Status packets).
   * - STEP_START
     - a STEP_START taken in the cycle in which another one starts its step is refused with BUSY
       (`Interface <interface.rst>`_, Step start).
   * - scan chains
     - chains 0 to 17 hold 746 flops and are true, chain 18 holds 737 and chain 19 617, both
       inverting. Chain 18 held 733 flops and chain 19 held 616 and was true in 1.3,
       and 1.4 added a flop to each of chains 1, 15 and 16 and made them inverting. The tester's
       patterns must be made again for 1.5.
   * - spares
     - all 1,440 are free, at the places that ``doc/spares.csv`` of 1.5 lists
   * - power, IR drop
     - 63.29 mW at TT on the workload (64.67 mW in 1.3 and 1.4), IR drop 0.90% on ``VDD`` and
       1.30% on ``VSS`` (0.91% and 1.24%)

Outline and placement
=====================

The die is 237.870 x 148.770 um (35,388 um2), and the core lies 2.16 um inside it on every side
(233.550 x 144.450 um). The die was 235.818 x 147.420 um in 1.6, so the chip's floorplan must take
the new outline. The LEF's origin is the die's south-west corner. Four instances take 141,552 um2
of the chip without any channels. The core holds 77,676 placed cells (sign-off run), and cells,
taps and macros fill 62.8% of it (floorplan check).

The LEF obstructs M1 to M7 over the whole outline, together with the threshold-voltage implant
layers. The chip's signals must therefore stay off M1 to M7 over the block and reach every pin from
outside the outline. M8 and M9 carry nothing of the block and are free for the chip's grid and
signals.

The chip's rows must stop at least 0.54 um short of each instance's outline, the same halo that the
block keeps around its own SRAMs, because rows that run into the M1 and M2 obstruction short their
rails there. The east and west edges have no pins, so two instances can stand side by side with no
channel between them. If the chip places cells in a channel between instances or beside one, the
rows there must be at least 14 um long after the halos, because the kit's tap insertion leaves
shorter rows beside a macro without taps. The north and south edges need routing room in front of
them for the pins (see Pins).

Each instance should be placed R0 or MY. Both keep the assembly link on the south edge and the
rows of the chip's M8 straps assumed in the IR analysis (see Supply and IR drop). MY mirrors the
pin positions along the edges (x becomes 237.870 - x). MX and R180 move the link to the north edge
and the straps to other offsets, and the IR analysis must then be rerun.

Pins
====

Every signal pin sits on the north or south edge, on M5 or M7 (the vertical layers), with M5 pins
0.024 x 0.084 um and M7 pins 0.032 x 0.069 um. Neighbouring pins of one layer are at least 0.096 um
(M5) or 0.128 um (M7) apart, every second track. The table groups them as the LEF and the DEF give
them. Positions are the pins' extent along the edge, from the origin. The pins have moved since
1.6 (see Release 1.7), so the chip's routing to the block must be taken from the 1.7 LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 10 12 10

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers (M5, M7)
     - x (um)
   * - assembly link in, data
     - ``asm_in_data[255:0]``
     - 256
     - south
     - 155, 101
     - 26.9 to 70.4
   * - assembly link out, data
     - ``asm_out_data[95:0]``
     - 96
     - south
     - 57, 39
     - 154.0 to 174.5
   * - assembly link, handshakes
     - ``asm_in_valid``, ``asm_in_ready``, ``asm_out_valid``, ``asm_out_ready``
     - 4
     - south
     - 3, 1
     - 181.5 to 183.8
   * - clocks
     - ``core_clk`` (x = 147.3), ``fab_clk`` (x = 215.1)
     - 2
     - north
     - 0, 2
     -
   * - resets and test controls
     - ``core_rst_n``, ``fab_rst_n``, ``test_mode``, ``scan_en`` (x = 126.2)
     - 4
     - north
     - 2, 2
     - 126.1 to 187.4
   * - command in
     - ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data[63:0]``
     - 66
     - north
     - 40, 26
     - 211.8 to 233.9
   * - status out
     - ``sts_out_valid``, ``sts_out_ready``, ``sts_out_data[63:0]``
     - 66
     - north
     - 45, 21
     - 191.4 to 222.4
   * - scan in
     - ``scan_in[19:0]``
     - 20
     - north
     - 13, 7
     - 0.8 to 1.8 (18), 236.9 to 237.0 (2)
   * - scan out
     - ``scan_out[19:0]``
     - 20
     - north
     - 10, 10
     - 73.6 to 76.2
   * - supply
     - ``VDD``, ``VSS``
     - 22 straps each
     - whole core
     - M7
     - 6.2 to 234.2

That is 356 pins on the south edge, all between x = 26.9 and 183.8 um, and 178 on the north edge.
On the north edge the scan inputs sit at both corners, eighteen at the west end (``scan_in[1]`` to
``[9]`` and ``[11]`` to ``[19]``) and two at the east end (``scan_in[0]`` and ``[10]``), and the
scan outputs stand together between them. ``scan_en`` and ``core_clk`` stand alone, followed by
``core_rst_n`` (x = 187.3 um) and by ``fab_rst_n`` and ``test_mode``, which share x = 187.4 um on
M7 and M5. The status pins follow from x = 191.4 um, from x = 211.8 um on the command and status
pins are interleaved, with ``fab_clk`` among them at x = 215.1 um, and from x = 222.4 um to
233.9 um only command pins remain. The LEF gives each pin's exact shape.

Port budgets
============

Every port is registered inside the block. On the assembly link only buffers stand between an
input pin and its first flop: the input buffer and, where hold needed them, plain buffers that
hold repair added.
The one exception is ``asm_out_ready``, which selects the hold multiplexer of the 96-bit output
register, because the next beat must be loaded at the same edge that takes the current one. Its
time inside the block therefore includes that multiplexer and the buffers that drive it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 14 24

   * - Ports
     - Clock
     - Outside the block (min, max)
     - Setup uncertainty
     - Left inside the block
   * - ``asm_in_*``, ``asm_out_*``
     - ``core_clk``
     - 0, 461 ps
     - 21 ps
     - 227 ps
   * - ``cmd_in_*``, ``sts_out_*``
     - ``fab_clk``
     - 0, 400 ps
     - 30 ps
     - 570 ps

The delays are input and output delays at the block's pins. They count from the mean arrival of
the clock at the block's own registers, which is how sign-off sets them, and not from the clock
pin. Each input was timed with a ``BUFx4_ASAP7_75t_R`` driver and each output into 10 fF. Hold
uncertainty is 10 ps on both clocks. The sign-off run met these budgets in both modes at every
corner:

.. list-table:: Worst slack, sign-off run (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +2.5
     - +14.4
   * - ``func``
     - TT
     - +76.5
     - +9.1
   * - ``func``
     - FF
     - +108.3
     - +5.1
   * - ``shift``
     - SS
     - +5,687.9
     - +14.4
   * - ``shift``
     - TT
     - +5,769.8
     - +9.1
   * - ``shift``
     - FF
     - +5,816.2
     - +5.1

The worst setup path runs from ``asm_in_data[205]`` into ``u_asm_in.pin_data[205]`` at SS, and
from ``asm_out_ready`` into ``u_asm_out.main_data[13]`` at TT and FF. At SS 25 of the 256 link data
inputs have less than 5 ps of setup slack. Hold is worst from ``asm_out_ready`` into
``u_asm_out.main_valid`` at every corner. The link's data inputs have at least +44.7 ps of hold at
SS, +18.3 ps at TT and +7.0 ps at FF (``asm_in_data[89]``), and at FF 43 of them have less than
10 ps (sign-off's timing reports and tables).

Outside the block the chip must meet:

* on every link input, the path from the engine's launching flop (its clock-to-output delay, any
  logic and the wire to the pin) within 461 ps, and on every link output, the path from the pin to
  the engine's capturing flop, setup included, within 461 ps. Both count from the edge at the
  block's registers. The link leaves no cycle for a retiming stage, so the engine must stand close
  to the south edge.
* the same on the command and status streams within 400 ps.
* a minimum of 0 ps outside on every port, which holds as long as the chip's flops on these paths
  are clocked no later than the block's registers (see Clocks). Any later clock at the chip's flops
  must be covered by delay on the chip's side of the path.
* a driver on each input at least as strong as ``BUFx4_ASAP7_75t_R``, and no more than 10 fF of
  wire and pin on each output, or the ports must be timed again with the chip's own figures.

Clocks
======

``core_clk`` (709 ps) and ``fab_clk`` (1,000 ps) are asynchronous, and the chip needs no phase
relation between them. No port uses a divided clock. The block was timed with 21 ps (``core_clk``)
and 30 ps (``fab_clk``) of setup uncertainty and 10 ps of hold uncertainty, and the jitter of the
chip's clocks at the block's pins must stay within these.

The block builds its own trees from its clock pins, and they end in clock gates as well as in
registers. The lane and the junction unit each sit behind their own gate. Each of the seven SRAMs
has a gate of its own, placed beside the macro's clock pin and open only in the cycles in which
its bank is accessed. Synthesis also puts a gate in front of every group of eight or more
registers that share a load enable. The final netlist holds 899 of these inferred gates (the ICG
cells named ``clockgate$_*``), 835 on ``core_clk`` and 64 on ``fab_clk``, in front of 7,066
registers. Each drives its group directly, except four that drive theirs through tree buffers. The
tree builder bounds each leaf cluster at 16 sinks (``CTS_CLUSTER_SIZE`` in ``flow/config.mk``). A
register behind an inferred gate and every SRAM have one more ICG on their way from the pin, and the
insertion delays below include it. The 90 spare flops are clocked as well (see Spare cells). The
table counts the gates in front of each sink.

.. list-table:: Clock gates between the clock pin and each sink, final netlist
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Sinks
     - No gate
     - One gate
     - Two gates
   * - ``core_clk``
     - registers
     - 1,112
     - 8,660
     - 4,415
   * - ``core_clk``
     - spare flops
     - 19
     - 69
     - 0
   * - ``core_clk``
     - SRAM clock pins
     - 0
     - 0
     - 7
   * - ``fab_clk``
     - registers
     - 125
     - 512
     - 0
   * - ``fab_clk``
     - spare flops
     - 2
     - 0
     - 0

Two gates means the lane or junction gate followed by an inferred gate or an SRAM's own gate.

The next table gives the insertion delay from each clock pin, taken midway between the early and
late arrival of each pin as sign-off takes it, and counted from the input of the tree's first
buffer. The delay of the ``BUFx4`` driver that the constraints assume at the pin is left out
(28.1 ps at SS, 19.2 ps at TT and 14.7 ps at FF on ``core_clk``, 9.4, 6.3 and 4.8 ps on
``fab_clk``). The register rows include the spare flops (88 on ``core_clk``, 2 on ``fab_clk``).
Port registers are the registers that capture the inputs or launch the outputs of the named
ports.

.. list-table:: Insertion delay from the clock pin, clock report (ps)
   :header-rows: 1
   :widths: 10 12 26 10 10 10 10 12

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - SS
     - ``core_clk``
     - registers
     - 14,275
     - 311.4
     - 340.0
     - 356.1
     - 44.7
   * - SS
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 340.2
     - 345.6
     - 348.7
     - 8.5
   * - SS
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 342.5
     - 346.6
     - 348.8
     - 6.3
   * - SS
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 341.0
     - 342.1
     - 346.5
     - 5.5
   * - SS
     - ``fab_clk``
     - registers
     - 639
     - 132.2
     - 156.7
     - 159.2
     - 27.1
   * - SS
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 538
     - 154.4
     - 156.5
     - 158.4
     - 4.0
   * - SS
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 78
     - 157.2
     - 157.8
     - 158.4
     - 1.3
   * - TT
     - ``core_clk``
     - registers
     - 14,275
     - 215.3
     - 237.5
     - 251.4
     - 36.1
   * - TT
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 239.5
     - 241.5
     - 245.0
     - 5.5
   * - TT
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 240.0
     - 245.2
     - 247.1
     - 7.2
   * - TT
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 239.4
     - 240.1
     - 242.5
     - 3.1
   * - TT
     - ``fab_clk``
     - registers
     - 639
     - 92.9
     - 110.7
     - 112.1
     - 19.2
   * - TT
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 538
     - 109.2
     - 110.7
     - 111.9
     - 2.7
   * - TT
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 78
     - 109.6
     - 110.4
     - 111.1
     - 1.5
   * - FF
     - ``core_clk``
     - registers
     - 14,275
     - 160.4
     - 179.0
     - 191.5
     - 31.2
   * - FF
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 179.1
     - 182.2
     - 191.2
     - 12.1
   * - FF
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 180.6
     - 186.4
     - 188.2
     - 7.6
   * - FF
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 180.6
     - 181.2
     - 182.4
     - 1.8
   * - FF
     - ``fab_clk``
     - registers
     - 639
     - 70.5
     - 84.5
     - 85.8
     - 15.3
   * - FF
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 538
     - 82.7
     - 84.8
     - 85.8
     - 3.1
   * - FF
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 78
     - 82.4
     - 83.3
     - 83.9
     - 1.6

The command port's input registers are the eight words of the command FIFO, which is why
``cmd_in_*`` has 538 of them. Every port register stands within 8.8 ps of its clock's register
mean at SS, 9.6 ps at TT and 9.2 ps at FF, the farthest of them on ``asm_in_*``, whose registers
sit 6.6, 7.7 and 7.4 ps after the mean on average. The SRAM clocks pass their own gates, so the
SRAM rows are measured at the macros' clock pins behind those gates. Their mean arrival is 5.6 ps
after the register mean at SS, 4.0 ps at TT and 3.2 ps at FF. The registers as a whole spread
wider, 44.7 ps on ``core_clk`` at SS, and with the 5% derates the earliest early arrival of a
``core_clk`` register at SS is 290.4 ps and the latest late arrival 380.9 ps (same report). That
spread is timed inside the block. At the ports the chip sees only the port registers.

Sign-off counts the port budgets from the clock's mean arrival at this level's registers, with the
driver included. In the sign-off run, on its own extraction, that was 370.2 ps (SS), 258.5 ps (TT)
and 195.3 ps (FF) on ``core_clk``, and 166.8, 117.4 and 89.7 ps on ``fab_clk``. The clock report's
means with the driver's share added back are 368.1, 256.7 and 193.7 ps on ``core_clk`` and 166.1,
117.0 and 89.3 ps on ``fab_clk``, so sign-off's means are 1.6 to 2.1 ps later on ``core_clk`` and
0.4 to 0.7 ps later on ``fab_clk``. When the chip is signed off, the block is a
macro and its registers are not counted, so the chip's own sign-off does not see where the block's
port registers are clocked. The chip's tree must therefore deliver the edge to each instance's
clock pin earlier than to the engine's flops on the link, by the block's mean register insertion
delay at that corner (340.0 ps at SS, 237.5 ps at TT and 179.0 ps at FF on ``core_clk``). These
means were 319.3, 223.4 and 168.8 ps in 1.6, so the chip's clock balance must be redone for 1.7.
The spread of the port registers around the mean is already inside the block's budgets. Whatever
the chip misses the mean by comes out of the 461 ps at setup or out of the 0 ps at hold. The
block's setup slack at SS is only 2.5 ps, on the input ``asm_in_data[205]`` into
``u_asm_in.pin_data[205]``, and its hold slack at FF 5.1 ps, on ``asm_out_ready`` into
``u_asm_out.main_valid``, so the balance must be checked at SS as well as at FF, and for each of
the four instances. On ``fab_clk`` the same holds with 156.7, 110.7 and 84.5 ps, which were 125.6,
88.8 and 68.1 ps in 1.6.

The hand-off Liberty views are models of this layout. ``make views`` compares every port's figures
in them with the layout's own timing at each corner (views check). On the functional ports the
views were at most 1.6 ps optimistic (``sts_out_data[51]``, late clock-to-output at SS) and
5.2 ps pessimistic (``cmd_in_valid`` setup at SS), with the clock-to-output arcs derated. The
shift views give the scan ports the same arcs as the functional ones (see Hand-off views). For the
final check we advise timing the chip flat, with the block's netlist and SPEF read under each
instance, at every corner, since that shows where the port registers are really clocked.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous. Each may be asserted at any
time and released in any cycle, because the block synchronizes the release in its own domain. Every
register other than the synchronizers takes the synchronized reset synchronously, so a domain's
clock must run while its reset is asserted. A reset pulse must also meet the minimum pulse width of
the synchronizer flop in the Liberty view. Inside the block each reset pin reaches only its
synchronizers, within 709 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Domain
     - Pin
     - Synchronizers
     - Released
   * - core
     - ``core_rst_n``
     - the main core synchronizer, and the link's own one beside the south pins, which clears
       ``asm_in_ready`` and ``asm_out_valid`` as the pin falls
     - at the second ``core_clk`` edge after the pin rises. The two release within one cycle of
       each other, and either order is safe.
   * - core, at the command port
     - ``core_rst_n``, through the main core synchronizer
     - ``u_cmd_reset_sync``, on ``fab_clk``, which closes ``cmd_in`` as the pin falls
     - at the second ``fab_clk`` edge after the main core synchronizer releases. ``cmd_in`` stays
       closed until the parser is out of reset and the command FIFO clear has completed.
   * - fabric
     - ``fab_rst_n``
     - one fabric synchronizer
     - at the second ``fab_clk`` edge after the pin rises

At power-up both resets must be asserted with both clocks running. The four-state reset check
(``tools/four_state``, a simulation of the RTL in the own checks) asserts both for at least ten
core edges, releases the core reset and then the fabric reset one fabric edge later, and resets the
core alone for four core edges in the middle of a step. A chip that holds its resets at least this
long stays within what was checked. After reset the host sends the configuration packets and a
STEP_START on ``cmd_in``. A beat offered on ``asm_in`` is first taken at the 13th core edge after
the fabric edge that takes the STEP_START beat, or at the 14th when the first synchronizer flop
misses the new write pointer.

Either domain can be reset alone while the other runs. A core reset aborts a running step, and a
fabric reset lets it finish. The block clears both FIFOs through a handshake, and the parser takes
command beats only while the status FIFO is open, so every command that ``cmd_in`` takes after a
reset has ended is answered. Apart from the command port's copy of the core reset, which only
closes ``cmd_in``, no reset reaches the other domain's logic. `Interface <interface.rst>`_ (Resets)
gives what each port does and the measured cycles until it takes a transfer again.

Linearization engine
====================

For each backward-Euler step the engine configures the block on ``cmd_in`` and then writes the
step's records on ``asm_in``. The block returns one 96-bit beat a cell on ``asm_out``.
`Interface <interface.rst>`_ gives the packets and the bits of every beat, and the list below
gives what the engine must write:

* the configuration: PIPE_TABLE, LANE_MAP and JUNCTION_MAP, then STEP_START. The block has pipes 0
  to 3, all in lane 0, of up to 128 cells together. A cell count on pipes 4 to 11, or a pipe mapped
  to lanes 1 to 3, refuses the step with error bit 2.
* the cell records of every used pipe in increasing pipe number, cells 0 to n-1, four beats a
  cell with A, B, C and d.
* the junction records of junctions 0 to 5, two beats each with K_j and r_j. Every junction is
  sent, and an unused one carries K = I and r = 0.
* one G record (G_jp, two beats) for each used pipe whose outlet is a junction, in increasing pipe
  number.

A step therefore takes ``4 x (sum of n) + 12 + 2 x (pipes with an outlet junction)`` beats. Cell
beats are taken at up to one a cycle, and junction and G beats at most one in four cycles. The
results leave in the lane's retirement order, not in cell order, and the reference model in
``model/`` prints that order for every case.

The block solves exactly this system::

    cell i of a pipe:  A_i x_(i-1) + B_i x_i + C_i x_(i+1) = d_i
    junction j:        K_j y_j + sum over pipes p with outlet j of G_jp x_(n-1)(p) = r_j

The inlet cell of a pipe sees its inlet junction's state through A_0, and the outlet cell sees its
outlet junction's state through C_(n-1). A boundary end is folded into B and d by the engine, and
the block takes that end's state as +0.0.

Note that a junction's balance can couple only to the outlet cells of the pipes that end at it
(review case R2-3 in `Design review <design_review.rst>`_, still open). A term in the first cell of
a pipe that starts at the junction has no place in the record, because carrying it would cost about
63 more operations a row (197 against 144 issue slots), which the 48-cycle row can't hold. The
engine must write its junction balance in this form and express any dependence on the outgoing
pipes' inlet cells through y_j (in K_j) or move it into r_j. For example, with pipe 0 running from
junction 0 to junction 1 and pipe 1 from junction 1 to junction 2, junction 1's record holds K_1
and r_1, pipe 0's G record couples junction 1 to pipe 0's last cell, and pipe 1's first cell meets
junction 1 only through its own A_0. What this form costs in the accuracy of the simulation has not
been studied here.

The solve time limit of 8,999 cycles applies to the benchmark network (four pipes of 32 cells and
six junctions), which took 8,964 cycles in the sign-off run, counted from the last input beat to
the last output beat. A bad pivot is not trapped. The PIVOT flag in STEP_DONE and the location in
beat 1 [62:48] are then the only signs of it.

Supply and IR drop
==================

The block's grid uses M1 and M2 follow-pin rails and M5, M6 and M7 straps (final DEF). The M7
straps run north to south over the whole core and are the block's ``VDD`` and ``VSS`` pins, 22 of
each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails
     - 0.018
     - one row
   * - M5
     - north to south
     - 0.12
     - 5.4
   * - M6
     - east to west
     - 0.288
     - 10.8
   * - M7 (pins)
     - north to south
     - 0.544
     - 10.8

The static IR drop of the block is limited to 3% per rail, measured at its M7 supply pins. The
chip's own grid drop, from its bumps down to those pins, adds to it, and the chip budgets that share
itself. The analysis assumes that the chip's M8 straps run east to west across the block,
alternating ``VDD`` and ``VSS`` every 10.8 um, with the first ``VDD`` strap 10.8 um above the
block's south edge (``VDD`` at y = 10.8 + 21.6k um, ``VSS`` at y = 21.6 + 21.6k um, from the LEF
origin), and that each strap connects to every M7 pin of its own net that it crosses. The IR check
feeds each net at exactly those crossings (154 for ``VDD``, 132 for ``VSS``), which
``scripts/power_sources.py`` reads from the routed DEF into ``signoff/bts_power.toml``. If the
chip's straps land elsewhere or with fewer vias, the analysis must be rerun with the chip's
positions.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - power on the workload at TT
     - 64.5 mW, of it 24.9 mW in the SRAMs, 11.2 mW in the clock network and 1.0 mW leakage
       (sign-off run)
   * - workload
     - the bench's ``workload`` run, three steps of the benchmark network back to back with
       ``asm_out`` always ready, 20.6 us, so about 1,326 nJ at 64.5 mW (sign-off run)
   * - static IR drop, ``VDD``
     - 0.94% (6.6 mV), worst beside ``clkbuf_4_13_0__015657_``, a buffer of the lane's gated
       clock tree in the strip east of SRAM E1, at x = 194.7, y = 74.8 um (IR check)
   * - static IR drop, ``VSS``
     - 1.11% (7.8 mV), worst beside ``_094291_``, an ``AO32`` gate in the first stage of FMA 1,
       near the south edge at x = 139.9, y = 9.2 um (IR check)

The power by part below is sign-off's own grouping of the sign-off run, with the SRAMs' fixed
figure taken from ``signoff/bts.limits.toml``.

.. list-table:: Workload power at TT by part, sign-off run
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - mW
     - Share
   * - SRAMs, fixed figure of the specification
     - 19.80
     - 30.7%
   * - SRAMs, pins, outputs and leakage
     - 5.08
     - 7.9%
   * - clock tree, its buffers and gates
     - 11.16
     - 17.3%
   * - registers, the 90 spare flops (0.14 mW) included
     - 15.22
     - 23.6%
   * - logic
     - 13.21
     - 20.5%
   * - total
     - 64.47
     - 100%

``scripts/power_breakdown.py`` splits the SRAMs' 5.08 mW of Liberty power into 4.03 mW on their
clock pins and 1.05 mW on their other pins, outputs and leakage (sign-off run). Each macro sees a
clock edge only in the cycles of its own accesses, 5.8% of the core clock's edges for the junction
store and 11.2% to 22.5% for the lane banks (the sign-off run's activity). The clock network holds
908 gates and 1,076 buffers, 822 of them behind a gate (final netlist). Like every SRAM figure, the
SRAM rows rest on the kit's typical-only views and are estimates (see Estimates). Sign-off's goal
for the block is at most 75 mW on this workload.

At 0.7 V the 64.5 mW is about 92 mA on each rail. The chip's four instances running the workload
at once draw four times that, about 258 mW. The activity comes from a simulation without cell
delays, so glitch power is left out. The analysis adds 3.0 mW for each 256x128 macro and 1.8 mW for
the 256x64 macro to the macro Liberty's own power, 19.8 mW in all.

Test
====

``scan_en`` and ``test_mode`` must be held low in functional use, where the constraints hold them
at 0. For scan shift the tester holds both high. Every clock gate, those of the RTL and those that
synthesis inferred, takes ``scan_en`` or ``test_mode`` as its test enable, so every gate is open
while the chains shift. ``test_mode`` makes each reset pin act directly on its domain in place of
its synchronizer, so the tester holds both resets inactive (high) while shifting. Shift runs at
100 MHz on both clocks, with 4 ns of the 10 ns period given to the tester on each side of the scan
ports. In functional mode the scan ports keep half a period outside (354 ps on the core chains,
500 ps on the fabric chain).

There are 20 chains of at most 1,200 flops. Chains 0 to 18 hold the core flops and chain 19 the
fabric flops, so each chain shifts on one clock. Every scan flop inverts, because the kit's scan
flop has only an inverted output, and buffers or inverters between flops can add further
inversions. Each chain therefore has its own polarity, which the tester's patterns must follow.
The scan shift check (``tools/scan_shift/``) traces the routed netlist, prints each chain's
length, clock and polarity, and shifts patterns through every chain in simulation. On this layout
(own checks) it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Polarity, ``scan_out`` against ``scan_in``
   * - 0 to 17
     - ``core_clk``
     - 746
     - true
   * - 18
     - ``core_clk``
     - 740
     - true
   * - 19
     - ``fab_clk``
     - 620
     - true

That is 14,788 scan flops. Chains 18 and 19 hold three flops more each than in 1.6 and are now
true, where both were inverting in 1.6. The chains were stitched again in the 1.7 placement, and
every chain starts at another flop than in 1.6 (scan shift check of both layouts), so the tester's
patterns must be made again from this layout's netlist. 36 flops are not scanned: the first stage
of each crossing synchronizer, the two of ``clear_hold`` included, the reset synchronizers and the
two link flops with an asynchronous clear. The 90 spare flops stand outside the chains, and the
check fails if a chain reaches one. The check covers shift only. Capture with ``scan_en`` low and
at-speed paths have not been simulated, and fault coverage is unknown, because the project has no
ATPG. A new layout can change the polarities, which the tester must then take from that layout's
report.

Spare cells
===========

The base layers carry 1,440 spare cells in 90 groups, so that a later change of the logic can be
made in metal alone (`Specification <plan.rst>`_, Floorplan, Spare cells). They serve no function of
the present logic, and the chip has nothing to connect to them. No spare is used in 1.7. The logic
that the 1.4 ECO put into 18 of them has been part of the RTL since 1.5, and ``doc/spares_1.4.csv``
stays only as the record of 1.4. ``doc/spares.csv`` lists every spare with its master, place,
orientation, group, region and state (``free``, or ``tie`` for the tie cells), and the hand-off
carries the same list as ``bts_spares.csv``.

Every group holds the same 14 spares and 2 tie cells. Legalization sets a group into three to
seven rows and 3.5 to 7.4 um of their length (spare list). The groups stand where the
registers are, so every register lies close to a spare of each master. The last column gives the
largest distance from any register to the nearest spare of that master (floorplan check, limit
22 um, which keeps a spare's new wire at about 4 fF).

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 34 14 16 36

   * - Master
     - In a group
     - In the block
     - Farthest register (um)
   * - ``INVx2_ASAP7_75t_R``
     - 4
     - 360
     - 19.4
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 180
     - 19.1
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 180
     - 19.0
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 90
     - 20.0
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 90
     - 19.3
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 90
     - 19.5
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 90
     - 19.1
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 90
     - 19.1
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 1
     - 90
     - 19.0
   * - ``TIELOx1_ASAP7_75t_R`` (tie)
     - 2
     - 180
     -

The region of a group in ``doc/spares.csv`` is the unit that most of the 30 named cells nearest
to it belong to. The spares follow the register density, so the lane holds most of them:

.. list-table:: Spare groups by region, spare list
   :header-rows: 1
   :widths: 40 46 14

   * - Part
     - Regions
     - Groups
   * - lane memory
     - ``g_lane[0].u_lane.u_mem``
     - 14
   * - register files
     - ``g_lane[0].u_lane.u_regs_f0``, ``_f1``, ``_f2``, ``_rc``
     - 11
   * - FMAs
     - ``g_lane[0].u_lane.g_fma[0]`` to ``[2]``, ``.u_fma``
     - 9
   * - lane schedule
     - ``g_lane[0].u_lane.u_sched``
     - 11
   * - reciprocal
     - ``g_lane[0].u_lane.u_rcp``
     - 5
   * - dense solve
     - ``g_lane[0].u_lane.u_dense``
     - 3
   * - rest of the lane
     - ``g_lane[0].u_lane`` itself, ``.u_out``, and ``.u_operand`` of FMAs 0 and 2
     - 5
   * - junction unit
     - ``u_junction``, ``u_junction.u_copy``, ``u_junction.g_lane[0].u_exchange``
     - 11
   * - assembly link
     - ``u_asm_in`` (8), ``u_asm_out`` (3)
     - 11
   * - command port
     - ``u_cmd_port.u_cmd_wr``, ``u_cmd_port.u_sts_wr``
     - 5
   * - configuration
     - ``u_config``
     - 5
   * - total
     -
     - 90

The spares are handled as follows (`Specification <plan.rst>`_, Spare cells, Handling):

* Names are ``spare_gNN_K`` for the spares of group NN and ``spare_gNN_tieK`` for its two tie
  cells, in group order from the south-west.
* Every input of a spare gate is tied to one of its group's own TIELO cells, at most 15 inputs a
  tie cell, and every output is left open. The gates, the tie cells and the tie nets are
  dont_touch, so that repair neither removes nor buffers them.
* A spare flop has D, SI and SE tied low and QN open, and stays out of the scan chains. After the
  clock tree is built, its CLK joins the nearest leaf net in the clock domain of its nearest
  register, never a leaf below a gate that synthesis added and never one that already drives 24
  loads. On this layout 60 spare flops run on the lane's gated clock, 9 on the junction unit's,
  19 on the ``core_clk`` root tree, most of them by the link, the configuration and the command
  port, and 2 on ``fab_clk`` in the command port (final netlist). A spare flop is not dont_touch,
  because the clock tree builder stops on a cell that is.
* Sign-off sees the spares as ordinary cells. They have no timed path (tied inputs, open
  outputs), the equivalence checks find no output that they drive, and LVS and DRC treat them as
  any other cell.

The spares take 149.6 um2 by their masters' LEF sizes, 0.44 points of the core's 62.8%
(spare list, floorplan check). On the workload they draw 0.14 mW, almost all of it in the clock
pins of the 90 spare flops, and 0.15 uW of that is leakage (sign-off run).

A metal-only change uses the spares in this order:

#. Clear dont_touch on the spares that the change uses and on their tie nets.
#. Cut each used input's connection to its tie net.
#. Wire the inputs and outputs of the spares to the logic in metal.
#. Splice a used spare flop into a scan chain of its own clock domain beside it, also in metal.
   Its clock pin already sits on a leaf of that domain. Note that the scan shift check fails
   when a chain reaches a spare flop, so a spliced spare flop must be listed in the file of used
   spares that ``CHECK_SPARES_USED`` names for ``scripts/run_checks.sh``.
#. Reroute the affected nets, sign the layout off again and write its views afresh.

Near any one place the groups hold only part of the block's spares. Within 20 um of a register
there are at least one and typically three groups, about 36 logic spares and 3 flops, among them
3 AOI22 (`Specification <plan.rst>`_, Spare cells, Count and cost). A change of about three
multiplexers, or a dozen simple gates and a few flops, in one unit can therefore be made in metal.
A change the size of the 1.2 first-bad-pivot function, which would have taken 903 spares, needs
new base layers.

Estimates
=========

The kit's SRAM views are abstract and have a typical corner only. The same typical view is read at
SS and FF, with a 10% derate on its delays in place of the 5% of the cells, so every figure that
rests on it is an estimate:

* the timing of every path into and out of the SRAMs at every corner, and with it the block's
  setup and hold slack where those paths are the worst
* the SRAM rows of the clock table, whose tree delay depends on the view's clock-pin load
* the SRAMs' share of the block's power (24.9 mW of the 64.5 mW in the sign-off run), which
  includes the 19.8 mW added on top of the view's own figure, and the IR drop that follows from it
* the layout of the SRAMs themselves, which the GDS doesn't hold (see Hand-off views), so the
  block's DRC and LVS cover nothing inside the macros

The clock table is measured on the flow's own extraction, while sign-off extracts afresh. On this
layout sign-off's mean arrivals are 1.6 to 2.1 ps later on ``core_clk`` and 0.4 to 0.7 ps later
on ``fab_clk`` (see Clocks).

Hand-off views
==============

``make views`` builds every view from the final layout. Each Liberty view is written in a session
of its own, with one mode's constraints and one corner loaded, and from the constraints without the
``set_driving_cell`` lines, so that no view counts the assumed driver into its arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed layout. The kit's SRAM macros have no layout of their own, so they are
       referenced by name (``fakeram_256x128``, ``fakeram_256x64``) and filled in by the chip
       from its own SRAM views.
   * - LEF
     - outline, signal pins, M7 supply pins, and obstructions on M1 to M7 and the implant layers
       over the whole outline
   * - Liberty
     - timing views of the block, one for each mode and corner: ``bts_func_slow.lib``,
       ``bts_func_typical.lib`` and ``bts_func_fast.lib`` for the functional mode, and
       ``bts_shift_slow.lib``, ``bts_shift_typical.lib`` and ``bts_shift_fast.lib`` for scan
       shift. Each library is named as its file and holds the one cell ``bts``.
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - the parasitics of the final layout, one extraction (the kit has one set of RC rules)
   * - SDC
     - the block's constraints, one file for each mode and corner, named as the Liberty views
       (``bts_func_slow.sdc`` to ``bts_shift_fast.sdc``, six files). Each is plain SDC that a timer
       reads alone. The clocks are propagated, and every port budget counts from a named register
       clock pin (``-reference_pin``), the one whose arrival is nearest the mean of the block's
       registers at that corner. The pins differ from corner to corner (``scripts/README.rst``,
       Delivered SDC).
   * - spare list
     - ``bts_spares.csv``, every spare cell with its place, the same file as ``doc/spares.csv``
   * - clone list
     - ``doc/clones.csv``, every cloned register with the placed path that required it, matched
       against the final netlist (24 clones of 9 registers, own checks)

The chip reads the ``func`` views in its functional scenarios and the ``shift`` views in its scan
shift scenarios, at the matching corner. We deliver a view per mode rather than one view with the
arcs of both modes, because the chip is signed off one scenario at a time, each with one mode's
constraints and one set of libraries, and a view per mode fits that without the timer having to pick
a mode inside a library. The two modes differ in more than the scan ports. Shift holds ``scan_en``
and ``test_mode`` at 1, and ``test_mode`` takes each reset pin through its synchronizer's bypass, so
the shift views have arcs from ``fab_rst_n`` to ``cmd_in_ready`` and ``sts_out_valid``, and from
``core_rst_n`` to ``cmd_in_ready``, that the functional views lack. The scan ports have setup, hold
and clock-to-output arcs in both modes, and on this layout they are the same in both at every
corner. The Liberty views hold no port budget. The shift SDC files carry the tester's 4 ns on either
side of the scan ports, counted from the block's mean register arrival.

A scenario must read the SDC of the corner that it times, beside the Liberty view of the same name,
because the reference pin of another corner is off that corner's mean by the pin's spread. To clock
the scan chains behind the clock gates, which shift holds open, OpenSTA needs the kit's sequential
Liberty with the ``when`` condition removed from the clock gates' falling arc, as sign-off and
``make views`` do. Otherwise OpenSTA passes no clock through a gate that is held open, and the
chains behind the gates have no clock in ``shift``.

Every view already carries the block's on-chip-variation derate, the 5% that the block's sign-off
applies to every cell and wire delay. The setup and hold arcs contain it as the writer derives them
from the block's paths, and the clock-to-output and reset-to-output tables are scaled by 1.05 for
the late arcs and 0.95 for the early ones, which the views mark with an ``sdf_cond``. At the slow
corner, for example, ``asm_in_ready`` rises 489.3 ps after ``core_clk`` in the view's late arc,
and the layout gives 488.9 ps with the derates (views check). The chip must therefore time the
``bts`` instances with a cell derate of 1.0, set on the instances after its design-wide derates
(``set_timing_derate -early -cell_delay 1.0`` and ``-late`` on each instance), or their arcs are
derated twice. The ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs keep the insertion
delay without derate. Slews are not derated.

``make views`` compares every view with the layout's own timing in the same mode and corner
(``build/views/check.rpt``, and ``scripts/README.rst`` for the method). The functional views are
compared on every signal port, and the shift views on the scan ports. Each delivered SDC is read
alone by OpenSTA and must give the constraints and port slacks of sign-off's own reading at that
corner. On this layout all 24 checks pass. The functional views were at most 1.6 ps optimistic
(``sts_out_data[51]``, late clock-to-output at SS) and 5.2 ps pessimistic (``cmd_in_valid`` setup
at SS), and the shift views at most 0.7 ps optimistic (``scan_out[14]``, late clock-to-output at
TT) and 1.5 ps pessimistic (``scan_out[12]``, early clock-to-output at SS). The 1,066 port slacks of
each delivered SDC were within 0.009 ps of sign-off's reading.
