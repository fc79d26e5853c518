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
tag), with its DEF, its own netlist and the register record of its synthesis. Release 1.2 was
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
logic from the spare cells (floorplan chapter) instead. The patch would map each copied cone onto
free spares near its anchor, and tie off the inputs of the spares that stay unused. The layout
would then have nothing to place: the touched nets get an incremental global route, their old
wires are removed, and they are routed in detail. In the sign-off table ``keep`` would hold
``base_layers`` (the same cells in the same places, fill too) with ``layers`` naming the metal
and via layers that may change, and the exceptions would name the spares used.

The present scripts do not do this. ``eco/patch_netlist.py`` only adds cells, and mapping cones
onto a fixed mix of spares is a new step rather than a setting. ``eco/frozen_table.py`` writes
the keep list of a functional ECO.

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
(`Interface <interface.rst>`_). At that tag the 1.1 RTL, bench and flow stayed as they were, and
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

A release is rebuilt in a clean clone at its tag:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - Tag
     - Commands
   * - 1.0
     - ``v1.0`` (bbe5f32)
     - ``git checkout v1.0``, then ``make signoff``
   * - 1.1
     - ``v1.1`` (fdf9e1e)
     - ``git checkout v1.1``, then ``make signoff``
   * - 1.2
     - ``v1.2`` (cf1250d)
     - ``git checkout v1.2``, then ``make pivot_eco`` (the 1.1 layout, the patched copy in
       ``build/pivot_eco/tree``, its synthesis, the patch and the ECO in ``build/pivot_eco``)
       and ``signoff run signoff/bts_eco.toml``. ``make signoff`` at that tag runs both the 1.1
       and the 1.2 configurations.
