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
     - A location register (JUNCTION, local pipe, cell index, pivot) is loaded in the same
       statement and cycle as ``pivot_check``. In a forward row it takes the row of ``w_rc[3:1]``
       through ``ctx_of``, the same row that sets ``pivot_check``: the pipe from ``ctx_pipe``, the
       cell index as ``ctx_cell - ctx_base`` of that row, and the pivot from the reciprocal's
       source (``w_rc[5:4]``: F0, F1 or F2 gives b'\ :sub:`00`, u\ :sub:`11` or u\ :sub:`22`, as
       the forward template places them). While the dense solve runs it takes JUNCTION, the dense
       index, and 0 for pipe and pivot, so that a higher k never compares smaller.
   * - ``bts_lane``
     - ``pivot_first`` (valid and location) is loaded when ``pivot_check`` and ``bad_pivot`` are
       both high and it is empty or the new location is smaller. It is cleared where
       ``flag_pivot`` is cleared (core reset and ``fwd_start``). A new output carries it.
   * - ``bts``, ``bts_config``
     - At ``done_load`` the status sender turns each lane's local pipe index into the pipe number
       from the active configuration (the used pipes of that lane in increasing order, as the
       configuration walk assigns them), takes the smallest location over the lanes, and snaps
       it with ``snap_pivot``, the 4-bit pipe number included. A location with JUNCTION set is
       not translated and keeps pipe 0. The snap drives beat 1 [62:48]. No step can start
       before ``done_load`` of the running one (a STEP_START meanwhile is refused as BUSY), so
       the active configuration is still the step's own.

Alignment. ``flag_pivot`` is set from ``pivot_check`` and ``bad_pivot`` of the same cycle, and
``bad_pivot`` looks at ``rcp_in`` of that cycle. The location register is written in the same
statement as ``pivot_check``, from the same row select, so both refer to the same reciprocal
operand. The new paths (the row select through ``ctx_of`` and the 7-bit subtraction into the
location register, and the 13-bit comparison) are single-cycle paths that sign-off times like any
other. They add loads to the scheduler's row select, which the fan-out check (at most 24 loads on
a lane register) covers on the ECO database, and the clone list is matched to the ECO netlist.

Status path. The command port and both halves of the status FIFO have no RTL change, since they
carry 64 bits already. Bits 61 and [55:49] were always written 0 in 1.1, so synthesis could have
swept them. The 1.1 synthesis record shows all 512 flops of the FIFO's eight words and all 64
output flops kept (``registers.tsv``, fate ``kept``), since synthesis keeps every register. The
write data of [62:48] are built for beat 1 being zero, so the ECO changes the gates that feed
them and no storage is added.

Layout change
=============

The ECO runs on the final 1.1 database, fill included, as a script (``eco/pivot_eco.tcl``), and
writes DEF, netlist, SPEF and GDS to ``build/pivot_eco/``. Fill is removed only where a new cell
needs its sites, and those fill cells are the only start cells removed.

1. The patched RTL is synthesized with the script and settings of 1.1.
2. The new netlist is compared with the 1.1 netlist register by register (registers, macros and
   ports keep their names). The fan-in cones of the new registers, and of the registers whose next
   state changes (the snapped status, the FIFO's write data of [62:48]), are copied from the new
   netlist into the database, ending at register outputs and ports that both have. Gates of 1.1
   that the copied cones replace stay in place without loads rather than being removed, and are
   listed. New cells are placed beside what they connect to, and no start cell is moved. Start
   cells whose inputs change (the cones' endpoints, the chain and clock connections) are listed
   with their reason under the ``[frozen]`` exceptions.
3. Each new register is a scan flop, clocked from the leaf net of the clock tree that clocks its
   neighbours (the lane's or the configuration's gated clock, as the RTL gives), and joined to the
   nearest scan chain between two flops of that chain. Chains stay under 1,200 flops.
4. Incremental global route, the wires of every touched net destroyed, detailed route, timing
   repair on new and touched nets only, fill, and the views written as for 1.1. Clock nets keep
   their wires except the leaf nets that gain a sink, and hold is judged at FF by sign-off.

The sign-off configuration ``signoff/bts_eco.toml`` includes the same locked limits, points
``design`` and ``files.synth`` at the patched copy and its netlist, and keeps ports, pins,
pin_order, outline, placement and logic of the 1.1 database under ``[frozen]``, with the ECO's
own cells, the displaced fill and the listed start cells as exceptions. Its goals, set before the
first ECO run: ``cells_moved`` 0, ``cells_removed`` at most the displaced fill, ``cells_added``
at most 800 (twice the estimate of 400 cells: about 50 flops, the location select and subtraction
in the scheduler, the 13-bit comparison, the pipe lookup, the FIFO write data and buffers), and
the workload power at most 75 mW.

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

The specification, this plan and its review are done. The patches, the ECO run and the sign-off of
1.2 are not, so no figure of 1.2 exists. ``eco/patch_netlist.py`` (the cone copy of step 2) has not
finished a run yet. A trial showed that the layout tool's netlist update, given the synthesized
netlist, rewrites 30,113 nets of the 1.1 database, since that netlist has no scan flops or repair
buffers, while given the 1.1 database's own netlist it changes nothing. The ECO therefore patches
the database's own netlist and lets the tool take on that.

