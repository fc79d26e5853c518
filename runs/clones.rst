============================
Clones and what requires them
============================

The hand-off lists every cloned register with what requires it (``doc/clones.csv``). Until the RTL
of ed7e075 the list gave each clone's own worst path in the final layout, with slacks up to
+412 ps, which shows no need. A clone now stands only if one register would drive more than 24
loads without it (the flow's fan-out limit), or if a placement with the clones merged leaves the
worst path from the original under the flow's 10 ps setup margin. ``make clone_list`` measures both
(``scripts/README.rst``).

Runs
====

All runs are placements at ``THREADS = 6``, timed by ``scripts/clone_paths.tcl`` at SS with ideal
clocks and wires estimated from the placement. Slack at this stage comes before any timing repair,
so the design's worst slack is negative in every run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - design's worst slack (ps)
     - use
   * - every clone merged, first
     - 4a864aa, merged by hand
     - -39.1
     - first look: the lane reset, run flag, back mode, Schur kind, latch load, Schur pipe and dense
       flag copies keep 29 ps or more merged
   * - every clone merged, second
     - working tree before c97e2c2
     - -43.9
     - the three FMA result registers merged keep +29.3 ps (-18.1 ps in the first run)
   * - ``make clone_list``, merged placement
     - c97e2c2 with its clones merged
     - -72.3
     - slot copies +19.3 ps with 23 loads, Schur mode copies +94.6 ps with 19 loads: both merged
       in 251b291
   * - ``make clone_list``
     - 251b291
     - -41.2 (merged copy -72.3)
     - the committed column

The first two runs disagreed by 47 ps on the FMA result registers, and the first and third by
18 ps on the slot copies, so a placed path this far from timing repair is a noisy measure. The RTL
follows the run of its own commit in each case.

Result
======

The RTL of 251b291 keeps 27 clones of 10 registers, all required by their loads:

.. list-table::
   :header-rows: 1

   * - register
     - clones
     - loads merged
     - worst path with the clones merged (ps)
   * - ``phase_next``
     - 2
     - 49
     - +76.0
   * - ``x_regs_c0``
     - 3
     - 55
     - +51.7
   * - ``rc_sel``
     - 3
     - 27
     - +120.9
   * - ``e0_wsel_q[0]``
     - 7
     - 103
     - not merged (single bits)
   * - ``s2_negative[0]`` in each FMA
     - 3 each
     - 72 to 80
     - not merged (single bits)
   * - ``s3_shift[0]`` in each FMA
     - 1 each
     - 30 to 39
     - not merged (single bits)

Merged, the lane reset (3 clones), the run flag (3), the slot (3), the Schur mode (2), the back
mode (1), the Schur kind (2), the latch load (1), the Schur pipe (1), the FMA results (2) and the
dense solve flag (3) are gone, 21 clone registers in all, and the final netlist of the release
layout passes the clone check against the list.

Weaknesses
==========

- The three registers that the merged placement times keep 51.7 ps or more without their clones,
  because placement buffers their nets. Their clones stand on the load count alone, as the rule
  says, and not on timing.
- The single-bit clones are not merged by ``scripts/merge_clones.py``, so they can only be
  required by their loads.
- A second placement of the same RTL at another thread count would give other paths; the figures
  hold for ``THREADS = 6``.
