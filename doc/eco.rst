===========
ECO of bts
===========

A functional ECO puts a small RTL change into a routed database of ``bts`` without laying the
block out again. Every start cell keeps its place, size and wires. The change brings cells of its
own, a few start cells are rewired to them, and only the nets that change are routed again.
Sign-off then compares the result with the start database through a ``[frozen]`` table, and
proves its netlist equal to the changed RTL.

An ECO has five parts:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Result
   * - synthesis of the changed RTL
     - the new netlist, its register record and the stage hints of the equivalence check
   * - ``eco/patch_netlist.py``
     - the start database's own netlist with the change patched in, and a report of the patch
   * - ``eco/netlist_eco.tcl``
     - the ECO database, with its DEF, netlist and SPEF (the GDS is merged from the DEF as for
       the final layout)
   * - ``eco/frozen_table.py``
     - the ``[frozen]`` table of the ECO's sign-off configuration
   * - sign-off configuration
     - the checks of the ECO database against the start database and against the RTL

The start database is the final layout of a release (``build/final`` of a clean clone at its
commit), with its DEF, its own netlist and the register record of its synthesis. Release 1.2 was
made this way on the 1.1 layout (see History).

Synthesis
=========

The changed RTL is synthesized with the synthesis script and settings of the start database, in
a build folder of its own, for example::

   make BUILD=build/change synth

This gives ``build/change/synth/bts.v``, its register record ``registers.tsv`` and the stage
hints in ``stages/``. Synthesis keeps every register under its RTL name, and the patch relies on
that, because it pairs the registers of the two netlists by the names in the two records.

Netlist patch
=============

Resynthesis of a slightly changed RTL maps most of the logic anew, so a comparison by structure
would find most registers changed (12,640 in release 1.2). ``eco/patch_netlist.py`` therefore
matches nets by function. Both netlists are simulated on the same 8,192 random patterns of ports,
register outputs and macro outputs, in three densities. A net of the new netlist whose values
equal those of a routed net, or their complement, is taken from the layout, and a net that is
nearly constant in any density is never matched. The registers whose next state differs, and the
new registers, get their fan-in cones copied from the new netlist until every input is found in
the layout. An input port is taken behind its port buffer.

New registers become scan flops (``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3``). Each is
clocked from the leaf net of the nearest start register with the same clock, placed by the cells
its cone starts from, and joined to the scan chain in front of a flop of that same leaf, so that
the new shift path has no skew against it. Gated clocks are compared by the values of their
enables. Where synthesis inferred a clock gate that the layout lacks, its enable goes into the
register's data through a hold multiplexer.

.. list-table:: Arguments of ``eco/patch_netlist.py``
   :header-rows: 1
   :widths: 24 76

   * - Argument
     - Meaning
   * - ``--new``, ``--new-registers``
     - the netlist and register record of the changed RTL's synthesis
   * - ``--routed``
     - the start database's own netlist (``build/final/bts.v``). Its synthesized netlist will
       not do, because the router's netlist update would then take out the scan chains, the
       clock tree and the repair buffers (``runs/eco_netlist_update.rst``).
   * - ``--routed-registers``
     - the register record of the start database's synthesis
   * - ``--def``
     - the start database's DEF, for the places of the cells
   * - ``--lef``, ``--lib``
     - technology, cell and macro LEF, and the slow-corner Liberty that synthesis reads
   * - ``--out``, ``--report``
     - the patched netlist and the report
   * - ``--prefix``
     - name prefix of the added cells and nets (``eco``), for example ``eco_cell_12``. Give
       each ECO on the same database a prefix of its own, so that the frozen table's exception
       names only its cells.
   * - ``--exact``
     - a regular expression on RTL register names. Cones of these registers are copied back to
       registers, macros and ports, which are taken by name, without matching by value.
   * - ``--check``
     - compares ``--routed`` with ``--new`` on other random values and exits 1 on any register,
       macro pin or port that differs

The patch is run once to write the netlist and once with ``--check`` on its own result::

   python3 eco/patch_netlist.py $ARGS --routed build/final/bts.v \
       --out build/change/patch/bts.v --report build/change/patch/patch.rpt
   python3 eco/patch_netlist.py $ARGS --routed build/change/patch/bts.v --check \
       --out build/change/patch/unused.v --report build/change/patch/check.rpt

Here ``$ARGS`` holds the other arguments of the table. The report lists the counts
(``cells_added``, ``registers_changed``, ``registers_added``, ``start_cells_rewired``), the cells
by kind, each changed and new register with its clock and scan place, and every rewired start
cell on a ``rewired`` line.

A match by value can be wrong on inputs that the patterns missed. Only the equivalence checks
decide, and they once refuted a match that 40 further random seeds had not (the status snap of
release 1.2). The registers of such a match go into ``--exact``.

Layout
======

``eco/netlist_eco.tcl`` runs in the router with ``flow/setup.tcl``, in one session with the slow
and fast corners, and reads these settings besides those of every layout step (``DESIGN``,
``BUILD``, ``THREADS``, ``FILL_CELLS``, ``RCX_RULES``, the LEF and Liberty lists):

.. list-table:: Settings of ``eco/netlist_eco.tcl``
   :header-rows: 1
   :widths: 30 50 20

   * - Variable
     - Meaning
     - Default
   * - ``ECO_START``
     - start database (``.odb``)
     - ``$BUILD/final/bts.odb``
   * - ``ECO_STEP``
     - build folder and step name of the result
     - ``netlist_eco``
   * - ``ECO_NETLIST``
     - the patched netlist
     -
   * - ``ECO_PATCH_REPORT``
     - the patch's report, for its ``rewired`` lines
     -
   * - ``ECO_NETLIST_SETUP_MARGIN``
     - setup margin of the repair, in ps
     -

The script fixes every start cell but fill and puts all but the rewired ones under dont_touch.
The router's netlist update (hook ``eco_netlist``) then has the database take on the patched
netlist, and the gates that the copied cones replace stay, since they are under dont_touch. From
there every start cell is under dont_touch, so that repair can size and buffer only the new cells
and their nets. The hook ``eco_place`` places the new cells (fill gives way) and routes them
globally. ``repair_timing -setup`` works on global-route wires up to the margin, and the hook
``eco_route`` routes in detail and fails on any router violation or wiring fault
(``drc.rpt`` in the result folder). The script then fills again, joins the supplies, returns the
start cells to PLACED, extracts, and writes SPEF, netlist, reports and the saved database into
``$BUILD/$ECO_STEP``. The hooks are in ``tools/hooks/`` (``tools/README.rst``).

The margin must lie above the 10 ps that new paths must keep at SS, since detailed routing takes
some of it back. Release 1.2 used 25 ps. Hold is not repaired by the script. In the rounds of
release 1.2 the router's repair on routed wires at both corners also buffered 1,159 paths of the
start layout for hold, so hold is left to sign-off's ``slack`` check at every corner.

Frozen table
============

``eco/frozen_table.py`` writes the ``[frozen]`` table from the patch's report:

.. list-table:: Arguments of ``eco/frozen_table.py``
   :header-rows: 1
   :widths: 20 80

   * - Argument
     - Meaning
   * - ``--report``
     - report of the patch
   * - ``--registers``
     - register record of the start database's synthesis, which gives the RTL names
   * - ``--start``
     - start database as sign-off reads it, from the project root (``build/final/bts.def``)
   * - ``--prefix``
     - the patch's prefix (``eco``)
   * - ``--change``
     - what the changed registers take, in words, for the table's reason
   * - ``--out``
     - the table, written, or compared with ``--check``
   * - ``--check``
     - fails when ``--out`` differs from what the report gives

The table keeps ports, pins, pin order, outline, placement and logic. Its exceptions are the
patch's own cells (``PREFIX_*``) and the rewired start registers by their RTL names, which are
the changed registers and the scan flops that now follow a new register. The script fails when a
rewired cell has no register record or is neither of these. The table is committed beside the
sign-off configuration, and ``--check`` after each ECO run keeps it in step with the patch.

Sign-off
========

The ECO's sign-off configuration includes the locked limits, the power and common settings of
``signoff/bts.toml`` and the frozen table, and names the new synthesis, so that ``equiv`` proves
the ECO netlist against it and ``rtl`` against the changed RTL:

.. code-block:: toml

   include = ["signoff/bts.limits.toml", "signoff/bts_power.toml", "signoff/bts_common.toml",
              "signoff/bts_change_frozen.toml"]
   name = "bts-change"
   design = "design.json"

   [files]
   synth = "build/change/synth/bts.v"
   def = "build/netlist_eco/bts.def"
   gds = "build/netlist_eco/bts.gds"

   [[goal]]
   figure = "cells_moved"
   max = 0

   [[goal]]
   figure = "cells_removed"
   max = 0

Its goals are set before the first ECO run: no start cell moved or removed (sign-off does not
count fill that gives way), at most twice the estimated count of new cells (``cells_added``), and
the workload power goal of ``signoff/bts.toml`` (75 mW), which is set in that file and not
included. The ECO adds cells inside a frozen core, so the routed
utilization rises (64.0% in release 1.2, above the 62 +/- 2% band of the flow's floorplan), and
the project's floorplan check reads the start database's routed design.

The project's own checks run on the result with ``CHECK_STEP`` set to its folder and
``CHECK_RTL_LIST`` to the changed RTL (``scripts/run_checks.sh``). The equivalence of the ECO
netlist with the RTL runs with ``EQUIV_STAGES`` from the new synthesis
(``tools/equiv/run.sh NETLIST WORKDIR``).

Metal-only change
=================

A metal-only change keeps every base layer. It adds, moves and resizes no cell and builds its
logic from the spare cells (`Floorplan <plan.rst>`_, Spare cells) instead. Release 1.4 was made
this way on the 1.3 layout (``make stall_eco`` at commit ca35a3e), and the steps below use it as
the example. The scripts, patches and sign-off configuration of that ECO stay in ``eco/``, but
the build and CI no longer run them, since the change is now part of the RTL. They run at
ca35a3e, where the sign-off configuration lay in ``signoff/``.

1. The changed RTL is synthesized as above, and ``eco/patch_netlist.py`` patches the layout's
   netlist as for a functional ECO. ``--undefined`` names registers whose RTL leaves a value
   undefined (``bts_lane_mem`` reads lane source 3 past the end of its word). Two syntheses fill
   such values differently, and without it the patch of 1.4 copied the cones of 15 unchanged lane
   registers. Those registers keep the layout's cones, and the check against the RTL decides. The
   same patch is made on the 1.3 synthesis, and that netlist is the reference of the equivalence
   check, because the full new synthesis differs from the layout in those undefined bits.
2. ``eco/spare_map.py`` turns the patch's added logic into an AND-inverter graph and maps it onto
   the spare mix (INV, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, BUF). Each new register takes a free
   spare flop whose clock leaf has the same clock root or gate, since the clock tree is frozen.
   Spares are assigned by wire length, and a connection longer than ``--limit`` (25 um) runs
   through spare BUFs or INV pairs. A value that reaches an output port through logic is taken
   from the port itself, whose buffer drives the board's load. A start net whose loads all move
   to one new net keeps them and takes the new driver instead, so that its wiring can stay. Each
   used flop joins the scan chain in front of a flop of its own clock leaf. The script writes the
   router's edit list (pin moves only), the ECO netlist, which it compares with the patch on
   8,192 random patterns, and a report of every spare used.
3. ``eco/metal_edit.py`` applies the edit list to the start DEF. A changed net keeps the wiring
   that still serves its pins: all of it when it only gains pins, and cut back from each removed
   pin otherwise. It writes a scratch DEF in which every other net is special, with its shapes
   as special wiring, because the router moves the regular wires of other nets to make way.
   A changed net with a block pin goes into the scratch DEF without the pin and without its
   wiring above M4.
4. ``eco/metal_route.tcl`` routes the changed nets in that scratch session on M2 to M4. A net
   whose kept wiring reaches M5 is routed on its own, with its new wiring held to M2 to M4 by a
   hook. Any router violation stops it.
5. ``eco/metal_splice.py`` puts the new wiring into the patched DEF beside the kept statements,
   and compares the result with the start DEF. Components, special nets and every other net
   must be unchanged, and no statement may change on the kept layers (M5 and V4 and above). It
   lists the nets changed on each layer (``build/stall_eco/route/splice.rpt``).
6. ``eco/metal_final.tcl`` checks the routing rules, antennas and opens over the whole layout,
   extracts, and writes the ECO database, netlist and SPEF. The splice check runs again on its DEF
   (``layers.rpt``), and the GDS merge draws ``changed.png``, the changed nets over the cells.

For 1.4 the patch added 5 logic cells and 3 registers. They map onto 18 spares (3 flops, 4 INV,
4 NAND2, 3 OAI21, 1 NOR2 and 3 BUF), 12 start pins are rewired, and 47 nets change, all on
M1 to M4 and V1 to V3. The 47 include 13 tie nets that lose a load. The value of
``asm_out_valid`` for ``valid_seen`` is tapped at the port, since a tap on the inverter in front of
it cost that port path 33 ps. The records are
``runs/eco_stall.rst`` and ``doc/integration.rst`` (spares left).

The sign-off table of a metal-only ECO keeps ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``ports`` and ``clock_tree``, and ``layers`` lists the kept layers
(``eco/bts_stall_frozen.toml``). Its goals of ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` are 0. The used spares keep their instance names. A renamed
spare flop counts in ``frozen`` as a cell removed and another added, so the spare that holds
``u_asm_out.valid_seen`` stays ``spare_g12_13``, and ``doc/spares_1.4.csv`` and the integration
notes say what each used spare holds.

What the scripts still can't do:

* repair timing on a path of the start layout that the change slows, other than by the port tap
  above. Sizing is not possible, and spare buffers are used only for distance.
* a new register behind a clock gate that no free spare flop shares. It would need a hold
  multiplexer from spare gates, and the mapper stops with a message.
* a change larger than the spares near its registers (about three multiplexers or a dozen gates
  and three flops a register). The full patch of 1.4, before ``--undefined``, needed 92 spares.
* a net whose block pin loses its connection, or kept wiring that the router moves. The splice
  then takes the router's wiring for that net, and the layer check decides.

Limits of the scripts
=====================

These cases stop the patch with a message, because each needs layout work that a frozen placement
can't take:

* an output port or a macro input whose function changes
* a changed register whose clock gate changes
* a new register without a scan twin in the table above, or on a clock that no start register
  takes

The scan twins and the cells that the patch adds (``INVx1``, ``AO22x1``, ``TIEHIx1``,
``TIELOx1``) are ASAP7 names written in ``eco/patch_netlist.py``. The own check of the ECO's
paths (``eco_paths``, 10 ps at SS) runs in ``scripts/run_checks.sh`` for a step folder that holds
the patch report (``patch/patch.rpt``).

History
=======

Releases 1.0 and 1.1 were laid out from RTL. Release 1.2 (commit cf1250d) was a functional ECO on
the 1.1 layout. It added the location of the first bad pivot to STEP_DONE beat 1 [62:48]
(`Interface <interface.rst>`_). At that commit the 1.1 RTL, bench and flow stayed as they were, and
the change lived in patches that the build applied to a copy of the tree. The change has since
been taken into ``rtl/``, ``model/`` and ``tb/`` (7c515cd), and release 1.3 is laid out again
from RTL.

In its release run on cf1250d (``runs/release_1.2.rst``) the patch added 405 cells, among them
59 new registers, gave 120 status FIFO registers new data and rewired 136 start cells (those 120
and 16 scan flops that follow a new register). Sign-off's ``frozen`` check counted 604 cells
added, none removed, resized or moved, and 2,005 nets rerouted. Setup slack was +8.6 ps at SS and
hold slack +4.0 ps at FF, both on paths of 1.1, and the ECO's own paths kept at least +26.4 ps at
SS over 179 endpoints. The rounds that led there are in ``runs/eco_pivot.rst``. The first trials
missed setup by 535 to 876 ps, with a row select and a 7-bit subtraction in one cycle on cells
spread over the scheduler's registers, and the RTL was changed to subtract a cycle later. An RTL
change for an ECO should leave its new logic a register stage to spare, because the new cells lie
spread over the registers they tap.

Release 1.3 (commit 54ec7b1) was laid out from RTL with the spare cells, and the 1.4 change is a
metal-only ECO on its layout (above). At the commits of 1.4 the 1.3 RTL, bench, model and flow
stay as they were, so ``make`` still rebuilds the 1.3 database, and the change lives in
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``. The three patches have since been
taken into ``rtl/``, ``model/`` and ``tb/`` (ef71420 to 0fd76fc), and releases 1.5, 1.6 and 1.7
were laid out again from RTL.

A release is rebuilt in a clean clone at its commit. The repository carries no tags, so each
release is named by its commit:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Commands
   * - 1.0
     - bbe5f32
     - ``git checkout bbe5f32``, then ``make signoff``
   * - 1.1
     - fdf9e1e
     - ``git checkout fdf9e1e``, then ``make signoff``
   * - 1.2
     - cf1250d
     - ``git checkout cf1250d``, then ``make pivot_eco`` (the 1.1 layout, the patched copy in
       ``build/pivot_eco/tree``, its synthesis, the patch and the ECO in ``build/pivot_eco``)
       and ``signoff run signoff/bts_eco.toml``. ``make signoff`` at that commit runs both the
       1.1 and the 1.2 configurations.
   * - 1.3
     - 54ec7b1
     - ``git checkout 54ec7b1``, then ``make signoff``
   * - 1.4
     - ca35a3e
     - ``git checkout ca35a3e``, then ``make stall_eco`` (the 1.3 layout, the patched copy, its
       synthesis, the patch, the spare mapping and the routed ECO in ``build/stall_eco``) and
       ``signoff run signoff/bts_stall.toml``. ``make signoff`` at that commit runs both the 1.3
       and the 1.4 configurations.
   * - 1.5
     - 8ff0ff6
     - ``git checkout 8ff0ff6``, then ``make signoff``
   * - 1.6
     - a7ff66c
     - ``git checkout a7ff66c``, then ``make signoff``
   * - 1.7
     - 3c26420
     - ``git checkout 3c26420``, then ``make signoff``
