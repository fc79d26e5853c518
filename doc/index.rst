==========
Esensa-BTS
==========

Esensa-BTS is the block-tridiagonal flow solver of the engine hardware-in-the-loop chip, one flat
ASAP7 hard macro with one sweep lane and seven SRAM macros.

* `Specification <plan.rst>`_: the design, the exact order of operations, memories, row schedule,
  cycle budget, size, clocking and floorplan.
* `Interface <interface.rst>`_: ports, packets, beat formats and what each reset does.
* `Lane <lane.rst>`_: the sweep lane, its row schedule table and FP32 units.
* `Junction unit <junction.rst>`_: the junction store and the junction phase.
* `Control <control.rst>`_: command port, configuration, step phases and reset timing.
* `Integration notes <integration.rst>`_: pins, budgets, clocks, supply and hand-off views.
* `Design review <design_review.rst>`_: review findings with their fixes and tests.
* `Trial synthesis <../runs/trial_synthesis.rst>`_: the run that set the number of lanes.
