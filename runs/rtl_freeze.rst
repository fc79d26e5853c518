==========
RTL freeze
==========

The RTL is frozen at commit ed7e075: the files of ``rtl/files.f`` and the design's parameters in
``design.json`` are as that commit left them. The layout, sign-off and check work since then
(scan-enable repair, supply grid, fan-out limit, clone paths, new bench steps) has called for no
RTL change.

The freeze rests on these runs of that RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench, ten runs in both simulators
     - all pass; benchmark solve 8,964 cycles against 8,999
     - ``tb/run.sh``; sign-off ``bench`` and ``goals``
   * - line and branch coverage of the bench
     - lines 99.2% (2,733 of 2,754), branches 96.7% (1,462 of 1,512), bar 90%
     - sign-off ``coverage``, ``runs/signoff_third.rst``
   * - mutation bars
     - 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (95%, bar 70%)
     - sign-off ``mutants``
   * - gate-level simulation of the synthesized and final netlists
     - pass
     - sign-off ``gatesim``
   * - final netlist against the RTL
     - equivalent at every output with registers free (the project's own proof, 50 s); sign-off's
       ``equiv`` passes, and its ``rtl`` check stays open (``runs/signoff_third.rst``)
     - ``make equiv``; sign-off
   * - four-state reset simulation
     - no control output unknown after reset
     - ``tools/four_state/run.sh``

Nothing is excluded from coverage by hand. The check itself leaves out 69 points in constant
functions or in code that constants switch off. The 21 lines and 50 branches that the bench does
not reach are listed in the coverage report of the run, mostly operand-select arms that no
schedule ROM word selects and counter saturation in the status path.

After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit and in a run record here.
