=====================================
Metal-only ECO of 1.4 (STALLED flag)
=====================================

The 1.4 change adds STALLED to STEP_DONE beat 0 [37] (`Interface <../doc/interface.rst>`_) as a
metal-only ECO on the 1.3 layout (commit 54ec7b1). The runs below were made in the main build on
the commits of this record, ``make stall_eco`` each time, with the flow's own timing (SS setup,
FF hold, extracted). Each run kept every cell of 1.3 in place and used only spares.

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 12 22

   * - run
     - method
     - kept layers (M5, V4 and up)
     - setup / hold (ps)
     - result
   * - 1
     - every changed net stripped and routed again on M2 to M4
     - M5 and V4 changed on 3 nets
     - not timed
     - ``_033588_``, ``_035402_`` and ``net9028`` each had one M5 hop in 1.3, which the strip removed
   * - 2
     - changed nets keep their valid wiring, ``_035402_`` keeps its loads and takes a new driver
     - unchanged
     - -12.2 / +5.3
     - the tap on ``net9028`` (``main_valid`` behind one inverter) slowed the ``asm_out_valid`` path
       by 33 ps
   * - 3
     - the value taken at the ``asm_out_valid`` port, high nets routed one at a time, the block pin
       and its upper wiring left out of the scratch session
     - unchanged
     - +10.6 / +5.3
     - 0 router violations, 0 antenna faults, 0 wiring faults

In run 2 the spare buffer that took ``net9028`` stood 24 um away, and the inverter that drives the
net went from 35.5 to 56.3 ps::

   1.3:  35.5  458.9 ^ _071502_/Y (INVx1_ASAP7_75t_R)    ...  slack 60.3 (SDC alone, no derates)
   run 2: 56.3  479.8 ^ _071502_/Y (INVx1_ASAP7_75t_R)   ...  slack 26.9

In run 3 the first try with the port tap reached the M7 pin anew through M5, M6 and M7, and
``_033588_`` climbed to M6 when every net with upper wiring was routed with the highest top
(M7). Both were cured by the routing steps in ``doc/eco.rst`` (step 3 and 4), and the setup slack
equals 1.3's +10.6 ps.

Run 3 is the ECO database of ``build/stall_eco``: 18 spares (3 flops, 4 INV, 4 NAND2, 3 OAI21,
1 NOR2, 3 BUF), 12 start pins rewired, 47 nets changed (13 of them tie nets), longest new net
25 um between cell centres. The layer report (``build/stall_eco/layers.rpt``)::

   layers without change: V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
   kept layers (M5 V4 and above): start 190479 statements 8ef16200d5e3...
   kept layers (M5 V4 and above): ECO   190479 statements 8ef16200d5e3...
   metal_splice: check passed

So the change costs the masks of M1 to M4 and V1 to V3. The nets that change on each of those
layers are listed in ``build/stall_eco/route/splice.rpt``.

``bts_eco_1.4_changed.png`` shows the 47 changed nets (red and yellow) over the cells: from the
``asm_out_valid`` port at the south edge up the east side to the status assembly in the north.

Before the layout, the patch of the full synthesis of the changed RTL copied the cones of 15
unchanged lane registers (``u_mem.wd[1][17..31]``), because the two syntheses fill the RTL's
undefined lane source 3 differently. Mapped onto spares, that patch needed 92 spares and failed
the distance limit. ``--undefined`` keeps those cones (``doc/eco.rst``, step 1).

Checks of run 3 so far, in the main build:

* own checks (``make stall_eco_checks``): slvt, fanout, clones, spare_list (``doc/spares_1.4.csv``),
  stage_slack, schedule, power_sources, four_state and eco_paths pass (ECO paths: 11 endpoints,
  worst +81.2 ps at SS). The floorplan and scan_shift checks failed on the first run, because
  they still held every spare flop off the chains. Both now take the used spares, and pass
  when run alone (all 20 chains shift; floorplan PASS with 18 spares in use).
* the bench of the patched copy passes its 12 runs, and fails on the 1.3 RTL in the stalls,
  core_reset and fab_reset runs. ``tests/eco/stall_mutants.sh`` kills 8 of 8 planted faults.
  A flag cleared only by a step start, without the reset, cannot be told apart at the ports
  (every STEP_DONE belongs to a step that started after the last reset) and is not a test.

* sign-off of the ECO configuration in the main build (``signoff run signoff/bts_stall.toml -j 6``,
  not a release run): ``frozen`` passed 12 of 12 items (no cell added, removed, moved or resized;
  base layers, pins, outline, ports, clock tree and M5 to M7 with V4 to V6 unchanged), and
  ``slack``, ``equiv``, ``electrical``, ``crossings`` and ``placement`` passed; the other checks'
  results are in the README where the run finished in time.
* the project's own equivalence run (``make stall_eco_equiv``) ended without an answer (exit 2,
  "no relation between the registers was found"), with the stage hints of the full resynthesis
  and the three spare flops unpaired by name. That is no pass. Sign-off's ``equiv`` against the
  reference netlist passed, and CI runs that instead.

``HOME= bash .ci/run`` on a clean clone of f000689 passed in about 13 minutes with the ECO steps
(bench of the patched copy, ``make stall_eco``, sign-off's ``equiv`` on the ECO database), and
rebuilt the final and ECO DEFs and the edit list byte for byte as the main build.

The same configuration with ``--record`` in the main build, the figures of which are in
``signoff.csv``::

   PASS  frozen       12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS bts-1.4-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46
   setup +10.1 / +70.4 / +101.9 ps, hold +10.3 / +9.7 / +6.6 ps (SS / TT / FF)
   worst setup: asm_in_data[82] to u_asm_in.pin_data[82] (1.3 path); asm_out_valid output +61.3 ps

``signoff run signoff/bts_stall.toml --release -j 6`` in the main build at b4b1193, with
``signoff/pending`` empty::

   SIGNOFF PASS bts-1.4-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release procedure on a clean clone, the views, the clock report and the clone list of the ECO
database are in ``release_1.4.rst``.
