=================
Integration notes
=================

``bts`` is delivered as one flat hard macro, hardened at ``LANES = 1`` and ``SCAN_CHAINS = 20``.
It contains six ``fakeram_256x128`` macros and one ``fakeram_256x64``, all in one row along the
north edge. The core is planned at about 222 x 139 um (estimate) and is fixed when the outline is
frozen from the placed cell area, as derived in the `Specification <plan.rst>`_ (Floorplan). The
LEF gives the final size. Port behaviour is specified in `Interface <interface.rst>`_.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 44 10 16

   * - Interface
     - Ports
     - Pins
     - Edge
   * - assembly link in
     - ``asm_in_valid``, ``asm_in_ready``, ``asm_in_data[255:0]``
     - 258
     - south
   * - assembly link out
     - ``asm_out_valid``, ``asm_out_ready``, ``asm_out_data[95:0]``
     - 98
     - south
   * - command in
     - ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data[63:0]``
     - 66
     - north
   * - status out
     - ``sts_out_valid``, ``sts_out_ready``, ``sts_out_data[63:0]``
     - 66
     - north
   * - clocks and resets
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - 4
     - north
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     - north
   * - supply
     - ``VDD``, ``VSS``
     - M7 straps
     - whole core

That is 356 signal pins on the south edge and 178 on the north edge. The south edge is free of
macros and gives about 0.62 um of edge per pin, many routing tracks, so pin density sets no limit
there. Along the north edge the macro row takes 173 um, so the north pins use the strip east of
it, the channels between the macros, and the space over the macros on M5 and M7. Exact pin
positions and layers are in the LEF.

Port budgets
============

Every port is registered inside the block. On the assembly link nothing but a buffer stands
between an input pin and its first flop, with one exception: ``asm_out_ready`` selects the hold
multiplexer of the 96-bit output register, because the next beat must be loaded at the same edge
that takes the current one. Its 227 ps on chip therefore include that multiplexer and the buffers
that drive it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 15 20

   * - Ports
     - Clock
     - External delay (min, max)
     - Uncertainty
     - Left on chip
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

The delays are input and output delays at the block's pins, against the clock at the block's clock
pin. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Hold uncertainty is
10 ps on both clocks. The assembly link leaves no cycle for a retiming stage, so the chip's wire
from the linearization engine must fit in the 461 ps.

Clocks and resets
=================

``core_clk`` (709 ps) and ``fab_clk`` (1,000 ps) are asynchronous, and the chip needs no phase
relation between them. No port uses a divided clock. The block builds its own clock trees from
its clock pins, and the Liberty views give the insertion delay that the chip's tree must match at
the ports.

``core_rst_n`` and ``fab_rst_n`` are active low. Each may be asserted at any time, asynchronously,
and released in any cycle, since the block synchronizes the release in its own domain. A reset
pulse must meet the minimum pulse width of the synchronizer flop in the Liberty view. Both resets
must be asserted at power-up. Either domain can be reset alone while the other runs, and the
`Interface <interface.rst>`_ (Resets) says what the host then sees.

Test
====

``scan_en`` and ``test_mode`` must be held low in functional use. For scan, ``test_mode`` is held
high, which makes the reset pins act directly, and the tester holds both resets inactive while
shifting. Shift runs at 100 MHz on both clocks through 20 chains of at most 1,200 flops. Core and
fabric flops are on separate chains. Every scan flop inverts, and so may buffers between them, so
each chain has its own polarity. The scan shift check (``tools/scan_shift/``) traces the routed
netlist and prints each chain's length, clock and polarity, which the tester's patterns must
follow.

Supply and IR drop
==================

The block's grid uses M1 and M2 follow-pin rails and M5, M6 and M7 straps. The M7 straps run
north to south over the whole core and are the block's ``VDD`` and ``VSS`` pins. Signals use M1 to
M7, so M8 and M9 are free for the chip's grid.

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

The M5 and M7 pitches were halved from 10.8 and 21.6 um after the first whole sign-off run, in which
the drop was 3.0% on ``VDD`` and 3.5% on ``VSS``. The drop there came mostly from the rails between
M5 straps and from the spacing of the feed points (``runs/signoff_first.rst``).

The static IR drop of the block is at most 3% per rail, measured at its M7 supply pins. The chip
budgets the drop of its own grid above those pins. For the analysis we assume the chip's M8 straps
run east to west across the block, alternating ``VDD`` and ``VSS`` every 10.8 um, with the first
``VDD`` strap 10.8 um above the block's south edge (``VDD`` at y = 10.8 + 21.6k um, ``VSS`` at
y = 21.6 + 21.6k um, from the LEF origin). Each strap is assumed to connect to every M7 pin of its
own net that it crosses. The IR check feeds each net at exactly those crossings, which
``scripts/power_sources.py`` reads from the routed DEF into ``signoff/bts_power.toml``. If the
chip's straps land elsewhere or with fewer vias, the analysis must be rerun with the chip's
positions.

The analysis adds 3.0 mW for each 256x128 macro and 1.8 mW for the 256x64 macro to the macro
Liberty's own power, 19.8 mW in all, on the workload's activity. The kit's SRAM views are
abstract, so every figure that rests on them is an estimate. The measured drop and power are
given in the README.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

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
     - outline, signal pins, M7 supply pins and routing obstructions on M1 to M7
   * - Liberty
     - timing views of the block at the slow and fast corners, mode ``func``
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - extracted parasitics at maximum and minimum RC
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - clone list
     - every cloned register with the placed path that required it, matched against the final
       netlist
