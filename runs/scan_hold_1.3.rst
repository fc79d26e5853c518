=====================================
Scan chains and hold buffers of 1.3
=====================================

The final netlist of release 1.3 (commit 54ec7b1, ``build/final/bts.v``) holds 79,222 cells, and
6,970 of them are hold buffers (``holdN``: ``BUFx2``, ``BUFx4`` and ``HB1xp67`` to ``HB4xp67``).
In every layout of 1.3 the repair after detailed routing found the worst hold just under the
flow's 5 ps margin and added 1,300 to 1,600 buffers in one round, most of them on scan inputs
(``runs/layout_1.3.rst``). We traced the scan chains and the clocks of
their flops to see where the chains cross clock domains and how many of those buffers sit there.
The figures come from ``scripts/scan_hold.py``, which reads the netlist and, for the link
lengths, the DEF::

    python3 scripts/scan_hold.py build/final/bts.v --def build/final/bts.def

It runs in about 10 seconds. ``--links FILE`` also writes one TSV row for every shift link.

Chains and domains
==================

The flow stitches the chains after the first global placement, before the clock tree, in 10 um
bands of rows (``flow/scan.tcl``). Core and fabric flops are kept apart, but nothing else about
the clock is looked at. Of the 14,867 scan flops, 90 are spare flops with ``SI`` tied off. The
other 14,777 form 20 chains: 18 core chains of 746 flops, one of 733, and the fabric chain of 616.
No link joins a ``core_clk`` flop to a ``fab_clk`` flop.

A flop's domain is the clock port or the clock gate found by tracing its ``CLK`` net up through
the tree's buffers and inverters, and its leaf is the net on its own ``CLK`` pin. The scan flops
sit in 903 domains on 1,605 leaf nets. Synthesis inferred 899 of the gates, each on one register
group (``u_asm_in.skid`` or ``g_lane[0].u_lane.u_mem.wd``, for example), and these sit under the
lane gate, under ``core_clk`` or under ``fab_clk``.

.. list-table:: Scan flops by domain group
   :header-rows: 1
   :widths: 46 18 18 18

   * - domain group
     - domains
     - leaf nets
     - flops
   * - inferred gates under the lane gate
     - 564
     - 567
     - 4,415
   * - lane gate (``g_lane[0].u_gate.u_icg``)
     - 1
     - 443
     - 4,183
   * - junction gate (``u_junction_gate.u_icg``)
     - 1
     - 156
     - 2,410
   * - inferred gates under ``core_clk``
     - 271
     - 272
     - 2,139
   * - ``core_clk``
     - 1
     - 86
     - 1,101
   * - inferred gates under ``fab_clk``
     - 64
     - 64
     - 512
   * - ``fab_clk``
     - 1
     - 17
     - 107

Hold buffers on the shift links
===============================

A shift link runs from one flop's ``QN`` to the next flop's ``SI`` through any buffers and
inverters. Of the 14,757 links between flops, 5,900 change domain, and they carry 3,580 of the
4,189 hold buffers on shift paths. Links on one leaf net carry 12. The links are short in every
class (median 1 to 3 um between the flops), which points to the clock arrival at the two flops
rather than the wire between them.

.. list-table:: Shift links by clock relation
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - link
     - links
     - with hold buffers
     - hold buffers
     - per link
   * - same leaf net
     - 5,884
     - 12
     - 12
     - 0.002
   * - same domain, other leaf
     - 2,973
     - 474
     - 581
     - 0.20
   * - root to gated
     - 298
     - 286
     - 506
     - 1.70
   * - gated to root
     - 299
     - 260
     - 357
     - 1.19
   * - gated to gated, one inside the other
     - 699
     - 417
     - 595
     - 0.85
   * - gated to gated, same parent
     - 4,010
     - 809
     - 1,249
     - 0.31
   * - gated to gated, other parents
     - 594
     - 520
     - 873
     - 1.47
   * - ``scan_in`` and ``scan_out`` ports
     - 40
     - 10
     - 16
     - 0.40

A link that needs delay takes one or two buffers (1,442 and 1,291 links), and 55 take three. The
crossings that cost most are those between the levels of the core tree: between the lane gate and
the junction gate, between either of them and ``core_clk``, and between a root or named gate and
the inferred gates below it. Siblings under one parent mostly pass without delay, and the fabric
chain crosses domains 480 times with 24 hold buffers on those links.

.. list-table:: Crossings by domain group, the ten with most hold buffers
   :header-rows: 1
   :widths: 64 12 12 12

   * - from, to
     - links
     - with hold buffers
     - hold buffers
   * - lane gate, inferred gates under the lane gate
     - 347
     - 249
     - 391
   * - ``core_clk``, inferred gates under ``core_clk``
     - 213
     - 209
     - 379
   * - junction gate, inferred gates under the lane gate
     - 184
     - 172
     - 315
   * - inferred gates under the lane gate, same group
     - 1,850
     - 176
     - 237
   * - inferred gates under ``core_clk``, same group
     - 1,216
     - 175
     - 233
   * - inferred gates under ``core_clk``, inferred gates under the lane gate
     - 115
     - 115
     - 225
   * - inferred gates under ``core_clk``, ``core_clk``
     - 212
     - 180
     - 221
   * - inferred gates under the lane gate, lane gate
     - 352
     - 168
     - 204
   * - lane gate, junction gate
     - 133
     - 117
     - 196
   * - inferred gates under the lane gate, junction gate
     - 177
     - 132
     - 192

Between single domains, the lane gate and the junction gate lead by far (133 and 132 links,
196 and 186 hold buffers), followed by the lane gate and ``core_clk`` (58 and 53 links, 103 and
84 hold buffers). No pair of inferred gates has more than 7.

Hold buffers on functional paths
================================

The other 2,781 hold buffers are on functional paths. The script follows each one through
buffers and inverters to the pins it feeds.

.. list-table:: Functional hold buffers
   :header-rows: 1
   :widths: 30 56 14

   * - from
     - in front of
     - hold buffers
   * - ``asm_in_data``
     - ``D`` of ``u_asm_in.pin_data`` (``core_clk``)
     - 839
   * - registers and logic
     - SRAM ``wd_in``
     - 799
   * - registers and logic
     - other SRAM pins (``addr_in``, ``we_in``, ``ce_in``)
     - 75
   * - registers and logic
     - ``D`` of other registers
     - 1,047
   * - ``cmd_in_data``, ``asm_in_valid``, ``asm_out_ready``
     - registers and logic
     - 12
   * - registers
     - ``asm_out_data`` and logic alone
     - 9

The 839 on the link inputs are the plain buffers that the hold repair after the tree has put
there in place of delay cells since run 6 of the 1.3 layouts. The SRAM write data takes the next
largest share. Of the 930 buffers that run from a register straight to another register's ``D``,
876 cross clock domains as the shift links do. There are 523 between gates of different parents,
such as ``u_asm_in.ld_data`` into ``g_lane[0].u_lane.u_mem.ld_data_q``, and 314 from the root to
a gate, such as ``u_asm_in.pin_data`` into ``u_asm_in.skid``.

Options for the next layout
===========================

These are choices for the re-implementation, not decisions.

1. Order the chains by domain and then by place. The gates are in the netlist when the chains
   are stitched, so ``flow/scan.tcl`` can sort by domain before its bands. With each domain in one
   piece, at least 891 crossings remain (903 domains, the lane and junction gates split over
   several chains, less the first link of each chain) against 5,900 today. The links inside a
   scattered domain would be longer, which we did not measure.
2. Stitch again after the clock tree, by leaf net. Links on one leaf net carry 0.002 hold
   buffers each against 0.20 for links on other leaves of the same domain. There are 1,605 leaf
   nets, so at least 1,585 leaf changes remain against 8,873 today. The stitching would then have
   to run between the tree and the hold repair.
3. Put a lockup latch on every crossing that remains. A latch on the launching flop's clock that
   is open while that clock is low holds the data for half a shift cycle, whatever the skew. A
   ``DLLx1`` latch is 0.81 um wide against 0.27 um for a ``BUFx2`` or ``HB2xp67``. That is 5,900
   latches with today's order, so it only pays together with option 1.
4. Keep the order and the buffers. They cost area, but sign-off passes with them.

Not checked
===========

The classes are taken from the netlist alone. We did not measure clock arrival or skew per leaf,
so the reading above, that the buffers follow the clock arrival between the levels of the tree,
is unconfirmed. The hold slack of the ``SI`` pins in the ``shift`` mode was not timed either. The
netlist does not tell which repair round added each buffer. A functional hold buffer that feeds
logic is counted as in front of that logic, and its cone was not followed to the registers behind
it. The gains of the options are bounds from the domain and leaf counts, not layouts.
