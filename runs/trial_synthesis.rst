===============
Trial synthesis
===============

We synthesized the whole block at two lanes and at one lane to choose ``LANES`` before the
floorplan was frozen. Both runs used the project's synthesis script (``tools/synth.tcl``) and its
settings from ``flow/config.mk``: the slow-corner Liberty of the RVT, LVT and SLVT cells and the
SRAM Liberty, the ``func`` constraints, registers kept by name, and 4 threads. The only change was
``LANES``, overridden on the read of the RTL in a copy of the script kept outside the repository.
The lane's dense solve had not been built, so its ports were tied low in both runs.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``LANES = 2``
     - ``LANES = 1``
   * - cells, SRAM macros included
     - 113,331
     - 62,314
   * - registers
     - 22,637
     - 13,342
   * - area (um2)
     - 33,473
     - 18,103
   * - SRAM macros
     - 13
     - 7
   * - macro area in the Liberty view (um2)
     - 17,199
     - 8,944
   * - macro footprint in the LEF (um2)
     - 17,556
     - 9,129
   * - standard-cell area (um2)
     - 16,274
     - 9,160
   * - SLVT share of the standard cells
     - 6.0%
     - 5.3%
   * - miss of 709 ps, estimate of the layout
     - 249 ps
     - 242 ps

The area figure counts the macros at their Liberty area, which is smaller than their LEF
footprint, so the standard-cell area is the total less the Liberty area. The floorplan uses the
footprint. In both runs the latest path runs from the assembly link's reset synchronizer to
``asm_out_valid``, which has 461 ps of output delay. The run also removed 348 registers at one
lane that drive nothing, such as command FIFO bits that the parser never reads and
configuration fields of pipes beyond ``4*LANES``.

We repeated the one-lane run on the committed RTL, where ``LANES = 1`` is now the default, with
the unchanged script and one thread. Its reports were identical to the first one-lane run.

Decision
========

The block is built at ``LANES = 1``. The plan was about 80,000 placed cells. Two lanes start at
113,331 synthesized cells before the dense solve, placement buffers and taps are added, which is
already more than the roughly 110,000 cells that the sign-off run can handle on the project's
build machine. One lane at 62,314 leaves room for those additions and comes nearest the plan.
The cost is capacity: one lane holds four pipes and 128 cells, with 7 SRAM macros in place of 13.
The cycle limit of 8,999 still holds for the benchmark network in that lane, by the budget in the
specification, and the floorplan was redesigned as one row of macros because the stacked plan
needs a taller core than one lane gives.

Not covered
===========

* The dense solve is not in these netlists. It will add a few thousand cells to the lane.
* The counts are synthesized cells, not placed ones. Placement repair, port buffers, taps, hold
  buffers and the clock tree come on top.
* Timing was not the aim of the run, and the 242 ps miss at one lane is open.
* The netlists were neither simulated nor checked for equivalence with the RTL.
