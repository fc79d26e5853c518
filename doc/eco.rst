==================================
Release 1.2: first bad pivot (ECO)
==================================

Release 1.2 reports where a step met its first bad pivot, in STEP_DONE beat 1 [62:48]
(`Interface <interface.rst>`_, First bad pivot). The change is made as a functional ECO on the
signed-off layout of release 1.1. The RTL, bench and flow of 1.1 stay as they are, so that ``make``
still rebuilds the 1.1 database, and the 1.2 changes are patches in ``eco/`` that make applies to
a copy of the tree.

RTL change
==========

The location is captured in the lane, where ``flag_pivot`` is set, and carried to the status
sender beside the flag.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``bts_lane_dense``
     - A pivot index (5 bits) is given beside ``pivot_next``: 0 for u\ :sub:`00` of the pre-pass,
       k+1 for the look-ahead pivot of step k, and the row of u\ :sub:`kk` where the back
       substitution sends it to the reciprocal again.
   * - ``bts_lane_sched``
     - A location register (JUNCTION, local pipe, the row's cell and base, pivot; 19 bits) is
       loaded in the same statement and cycle as ``pivot_check``. In a forward row it takes the
       row of ``w_rc[3:1]``, the same row that sets ``pivot_check``: the pipe from ``ctx_pipe``,
       ``ctx_cell`` and ``ctx_base`` of that row, and the pivot from the reciprocal's source
       (``w_rc[5:4]``: F0, F1 or F2 gives b'\ :sub:`00`, u\ :sub:`11` or u\ :sub:`22`, as the
       forward template places them). The row is selected by comparing the stage field with
       ``slot_q - r`` for each row r, which is ``ctx_of`` written without a subtraction after the
       late field. While the dense solve runs it takes JUNCTION, the dense index as cell, base 0,
       and 0 for pipe and pivot, so that a higher k never compares smaller.
   * - ``bts_lane``
     - A bad pivot (``pivot_check`` and ``bad_pivot``) is held for one cycle in ``pivot_hit``,
       with the location and the cell index formed there as cell minus base. ``pivot_first``
       (valid and location) is loaded from that stage when it is empty or the held location is
       smaller. Both stages are cleared where ``flag_pivot`` is cleared (core reset and
       ``fwd_start``), so a clear in either cycle drops the pivot as it drops the flag. A new
       output carries ``pivot_first``.
   * - ``bts``, ``bts_config``
     - At ``done_load`` the status sender turns each lane's local pipe index into the pipe number
       from the active configuration (the used pipes of that lane in increasing order, as the
       configuration walk assigns them), takes the smallest location over the lanes, and snaps
       it with ``snap_pivot``, the 4-bit pipe number included. A location with JUNCTION set is
       not translated and keeps pipe 0. The snap drives beat 1 [62:48]. No step can start
       before ``done_load`` of the running one (a STEP_START meanwhile is refused as BUSY), so
       the active configuration is still the step's own.

Timing. The first ECO trials timed the location path 876 ps short at SS with the row's cell
index subtracted after the row select, and 535 to 700 ps short with eight subtractions ahead of
it (``runs/eco_pivot.rst``), because the select and the subtraction shared one cycle and the ECO's cells lie spread over
the scheduler's registers. The row's cell and base are therefore sent apart and subtracted a
cycle later in the lane. The compare and the load of ``pivot_first`` also start from that
stage, and not from ``bad_pivot``, which follows the reciprocal's operand late in the cycle.
The field reaches the snap two cycles after the pivot check instead of one, and the forward
sweep, the dense solve and the back substitution lie between the last check and ``done_load``.

Alignment. ``flag_pivot`` is set from ``pivot_check`` and ``bad_pivot`` of the same cycle, and
``bad_pivot`` looks at ``rcp_in`` of that cycle. The location register is written in the same
statement as ``pivot_check``, from the same row select, so both refer to the same reciprocal
operand, and ``pivot_hit`` holds both for the next cycle. The new paths (the row compare and
select into the location register, the 7-bit subtraction into the held location, and the 12-bit
comparison) are single-cycle paths that sign-off times like any other. They add loads to the scheduler's row select, which the fan-out check (at most 24 loads on
a lane register) covers on the ECO database, and the clone list is matched to the ECO netlist.

Status path. The command port and both halves of the status FIFO have no RTL change, since they
carry 64 bits already. Bits 61 and [55:49] were always written 0 in 1.1, so synthesis could have
swept them. The 1.1 synthesis record shows all 512 flops of the FIFO's eight words and all 64
output flops kept (``registers.tsv``, fate ``kept``), since synthesis keeps every register. The
write data of [62:48] are built for beat 1 being zero, so the ECO changes the gates that feed
them and no storage is added.

Layout change
=============

``make pivot_eco`` runs the ECO on the final 1.1 database, fill included, and writes DEF,
netlist, SPEF, GDS and a picture to ``build/pivot_eco/``. Each step is a target of its own.

1. ``eco/make_tree.sh`` copies ``rtl``, ``model``, ``tb``, ``tests`` and ``design.json`` to
   ``build/pivot_eco/tree``, applies the three patches and regenerates the cases with the
   patched model. The copy is synthesized with the script and settings of 1.1.
2. ``eco/patch_netlist.py`` patches the netlist of the final 1.1 database. Resynthesis maps most
   of the logic anew (by structure, 12,640 registers looked changed), so nets are matched by
   function: both netlists are simulated on the same random values of ports, register outputs
   and macro outputs (8,192 patterns in three densities), and a net of the new netlist whose
   values equal a routed net's (or their complement) is taken from the layout. Nets that are
   nearly constant in any density are never matched. The registers whose next state differs
   (120 status FIFO bits) and the new ones (59) get their cones copied until every input is
   found. The status snap's cone is copied back to registers without matching
   (``ECO_EXACT``), since sign-off's equivalence check proved the matched version different
   from the new netlist in 12 bits, where 40 further random seeds found no difference. The
   enables of the two clock gates that synthesis inferred for ``pivot_first`` go into its
   data, since the layout has no such gates. The patched netlist is then compared with the new
   one on other random values (``patch.rpt`` and ``check.rpt``).
3. New registers are scan flops, clocked from the leaf net of the nearest register with the
   same clock (gated clocks compared by their enables' values), and joined to the chain in
   front of a flop of that same leaf, so that the new shift path has no skew against it.
4. ``eco/pivot_eco.tcl`` fixes every start cell and puts all but the rewired ones under
   dont_touch, has the database take on the patched netlist, places the new cells (fill gives
   way) and routes them globally, repairs setup on global-route wires to ``PIVOT_SETUP_MARGIN``
   (25 ps, above the 10 ps that the new paths must keep) with the start cells still under
   dont_touch, routes in detail, refills and extracts. The layout tool's netlist update keeps
   the gates that the copied cones replace, since they are under dont_touch.
5. ``eco/frozen_table.py`` writes the ``[frozen]`` table of ``signoff/bts_eco.toml``
   (``signoff/bts_eco_frozen.toml``) from the patch's report: the start, the kept kinds, and
   as exceptions the ECO's own cells and the 142 rewired start registers by their RTL names.
   ``make pivot_eco`` fails if the committed table differs from the patch.

The sign-off configuration ``signoff/bts_eco.toml`` includes the same locked limits, points
``design`` and ``files.synth`` at the patched copy and its netlist, and keeps ports, pins,
pin_order, outline, placement and logic of the 1.1 database. Its goals, set before the first ECO
run: ``cells_moved`` 0, ``cells_removed`` 0 (sign-off does not count fill that gives way),
``cells_added`` at most 800 (twice the estimate of 400 cells: about 50 flops, the location
select and subtraction in the scheduler, the comparison, the pipe lookup, the FIFO write data and
buffers), and the workload power at most 75 mW.

Tests
=====

The ECO bench is the locked bench with its patch and a patched case set, in the copy. These fail
on the 1.1 RTL: a zero, a subnormal, an infinite and a NaN pivot at a known pipe, cell and pivot;
bad pivots in two pipes, with the higher pipe's met first in time; two bad pivots in one cell; a
bad pivot only in the junction solve with pipe 0 unused (no pipe translation for JUNCTION); a
pipe number behind an unused lower pipe; a step without a bad pivot after one with; a core reset
in mid-step and the step after it; a fabric reset alone during a step with a bad pivot; and a
STEP_DONE held back by a stalled status port while the next step is started. The status packet of a
refused step carries 0 in 1.1 as in 1.2, so it is tested on a planted fault instead (the field
driven for every kind). The model gives the field and ``model/test_model.py`` checks its rule.
Only ``LANES = 1`` is built, so the choice over lanes is not simulated.

The scan shift simulation, the equivalence of the ECO netlist with the patched RTL and every
sign-off check run on the ECO database, as for 1.1.

Status
======

The patches, the ECO and its sign-off configuration are built (``runs/eco_pivot.rst``), and
release 1.2 is commit cf1250d (``runs/release_1.2.rst``). On a clean clone of it ``make signoff``
passed both configurations, the project's own checks passed on the ECO database (``make
pivot_eco_checks``), and ``signoff run signoff/bts_eco.toml --release`` passed with ``frozen``
passing: 604 cells added, none removed, resized or moved, 2,005 nets rerouted. The equivalence
checker proves the ECO netlist equal to the patched RTL (``make pivot_eco_equiv``, also in CI).
