=====================
Layout of release 1.6
=====================

Release 1.6 is laid out again from RTL with one change at the command port (4bc4984). The command
writer's copy of the core reset, ``u_cmd_reset_sync``, took the ``core_rst_n`` pin, and a flop
(``clear_wait``) set while that copy was high waited for the reader's ``clearing`` to be seen after
the copy released. With ``fab_clk`` slower than about twice ``core_clk``, the whole clear could end
on the core side before the copy released, and ``cmd_in`` then stayed closed until a fabric reset.
The copy now takes the core's synchronized reset, so it asserts with the pin as before but
releases two fabric edges after the core does, and ``clear_wait`` is set by the writer's own reset
alone. The flow and its settings are those of release 1.5. The run took the whole flow with 6
threads in the main build.

.. list-table::
   :header-rows: 1
   :widths: 8 24 16 12 12 12 16

   * - run
     - RTL, setting
     - clock tree at SS (leaves, depth)
     - setup, flow (ps)
     - hold, flow (ps)
     - setup SS, sign-off (ps)
     - hold, sign-off (ps)
   * - 2 (1.5)
     - 0fa4ec0, leaves of at most 16
     - 397-411 ps (664, 8-9)
     - +10.8
     - +5.3
     - +11.4
     - +5.3 (FF)
   * - 3
     - 4bc4984, leaves of at most 16
     - 352-370 ps (764, 5-8)
     - +7.9
     - +6.4
     - +15.6
     - +0.2 (FF)

The change itself is a few gates, but synthesis came out 1,291 cells smaller (61,433 against
62,724), spread over the whole design (1,009 fewer ``INVx1`` and 998 fewer ``AO32x1``, more
``OA332``, ``OAI22`` and ``OA222``), so the floorplan, which follows the synthesized area, is
0.162 um narrower and every placement differs. Sign-off's ``equiv``, ``rtl`` and ``gatesim``
passed on the netlist, and the project's own equivalence run proves it against the RTL.

Sign-off's first whole run (``signoff run signoff/bts.toml --record -j 6`` on 2e4e99c's layout)
failed only ``crossings``, on the new path from the core synchronizer into the clear pins of the
fabric copy::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset_sync.sync (core_clk)
         to u_cmd_reset_sync.sync (fab_clk)

It is a reset crossing by design (asserted at once, released by two flops on ``fab_clk``), and
``signoff/bts_common.toml`` now lists it with that reason (fcc98b1). ``crossings`` then passed, 8
of 8. The other checks passed in that run: setup +15.6, +80.2 and +111.1 ps (SS, TT, FF), hold
+5.0, +2.6 and +0.2 ps, shift +5.68 ns, 76,878 placed cells, die 235.818 x 147.420 um, 63.8 mW,
IR drop 1.09% on ``VDD`` and 1.31% on ``VSS``, mutants 26 of 30 by the main bench alone.

Hold at FF is the thinnest figure, on the link inputs into ``u_asm_in.pin_data``::

    hold/func/FF  0.2 ps  asm_in_data[244] -> u_asm_in.pin_data[244]$_DFF_P_/D
                  3 hold buffers, clock at the port register 195.6 ps,
                  at sign-off's reference register u_asm_in.skid[1][174] 169.1 ps

The flow's own session, with both corners loaded, counts the budget from another register and
reads +6.4 ps at FF on the same layout. The ECO round keeps a setup margin for that difference
(``ECO_SETUP_MARGIN``) but no hold margin, so the hold repair stops short of sign-off's reading.
The path meets the specification's bar of zero, on top of the 10 ps hold uncertainty of the
constraints, and was not repaired further.
