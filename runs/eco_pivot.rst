Release 1.2 ECO runs
====================

The first-bad-pivot field was taken into the final 1.1 database (``build/final``, rebuilt from
commit de6afc2's flow with setup +4.1 ps and hold +6.0 ps after routing, as released) in five
rounds. Each round synthesized the patched copy with the 1.1 script, patched the 1.1 netlist with
``eco/patch_netlist.py`` and ran the ECO layout, with 6 threads (8 in the first two). Slack is
the flow's own at SS, or sign-off's where a line says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - Round
     - What changed
     - Result
     - Cause and what followed
   * - 1
     - RTL patch of 49457ff (cell subtraction after the row select), 347 cells by the patch,
       netlist update without dont_touch
     - setup -876 ps
     - The location register's path (row select, then a 7-bit ripple subtraction) was the worst.
       A separate timing session with the router's quick extraction read -262 ps on it, which
       round 2 showed to be optimistic (+18 ps there, where sign-off read -978 ps). The update also removed 97 gates that the copied cones replaced. The RTL
       forms each row's cell index ahead of the select, and start cells go under dont_touch.
   * - 2
     - each row subtracted ahead of the select (0e798d0), 349 cells, start cells under
       dont_touch (0 removed)
     - sign-off setup -978 ps
     - New registers were clocked from the leaf nearest the die's corner, since the anchor of a
       cone that starts at new nets was (0, 0), so the cones spread over 80 um. With the anchor
       taken from the cone's placed inputs the flow read -702 ps. The router's own repair on
       routed wires then reached -19 ps, but with both corners it also buffered 1,159 paths of
       1.1 for hold and added 390 buffers, so it was dropped.
   * - 3
     - a bad pivot held one cycle in the lane (``pivot_hit``), compare and load from that stage
     - setup -535 ps
     - The row select and eight subtractions still shared one cycle, with x1 cells driving 10 to
       18 fF over spread wires. The routed repair gained nothing in 14 rounds and left 3 opens.
   * - 4
     - the row's cell and base sent apart and subtracted in the lane's held stage; repair of
       setup on global-route wires before detailed routing, start cells under dont_touch
     - setup +4.1 ps (a 1.1 path), sign-off equiv and hold fail
     - Repair took the ECO from -457 ps to +6.9 ps on global-route wires. Sign-off then proved 12
       bits of the status snap different from the new netlist (a match by value that 40 more
       random seeds did not refute) and found hold -3.0 ps at FF on a new scan path, from a new
       flop on one leaf into a flop on another. The snap's cone is now copied back to registers,
       and a new flop's chain goes on to a flop of its own leaf.
   * - 5
     - exact copy of the snap's cone (``ECO_EXACT``), same-leaf scan, repair to 25 ps
     - sign-off frozen, slack and equiv pass
     - 405 cells by the patch, 692 cells added in all (goal 800), none removed, resized or
       moved, 2,135 nets rerouted; setup +8.6 ps at SS and hold +4.7 ps at FF, both on 1.1
       paths; the ECO's own paths keep at least 18.0 ps at SS.

The whole sign-off run of round 5 then passed 28 checks and failed ``electrical``: the snap's
exact cone read ``core_rst_n`` at the pin, beside its port buffer (``port_buffers``). The patch now
takes an input port's net behind its only buffer (958f2ae), and ``electrical``, ``frozen``,
``slack`` and ``equiv`` passed on that layout with the same timing. The ECO's own paths keep at
least 26.4 ps there (``eco_paths``). With that change the ECO adds 604 cells (88 fewer; where
they went was not looked into) and reroutes 2,005 nets; the release run of that layout passed
(``runs/release_1.2.rst``).

Rounds 4 and 5 ran ``make pivot_eco``, and a second run of round 5's commit gave the same DEF
byte for byte. Sign-off lines of round 5 (``--only frozen,slack,equiv``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    figures: cells_added=692 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2135
    setup_slack_func_SS_ns=0.008624 hold_slack_func_FF_ns=0.004688

The ECO script no longer reads the 1.1 SPEF before the update. In round 2 the flow read
-1,142 ps with it and -1,050 ps without it, and sign-off -978 ps on the first of these layouts;
the cause of the difference was not looked into.
