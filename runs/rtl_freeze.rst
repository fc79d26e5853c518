==========
RTL freeze
==========

The RTL is frozen at commit 08a8b8c: the files of ``rtl/files.f`` and the design's parameters in
``design.json`` are as that commit left them. It moved from 251b291, the RTL of release 1.0, for
the power recovery of release 1.1, whose reason is the baseline report
(``runs/power_baseline.rst``). The SRAM clock pins took 25.8 mW of 98.2 mW because every macro
took a clock edge in 99% of the cycles, and the junction unit's 2,393 registers held their value
on nearly every edge. Commit 08a8b8c gives each SRAM its own enable and clock gate, lets the read
and link input registers load only with their data, and closes the junction unit's gate in
FORWARD once its last record is written (``runs/power_1.1.rst``). No cycle moves: the bench gives
the same solve cycles (8,964), and the final netlist is proved equal to the RTL.

The freeze of 251b291 had moved from ed7e075 for two reasons from reports. Sign-off's ``rtl``
check found register-file addresses wider than their files and an array index that is 0 after
reset (commit c97e2c2), and the clone list found 21 clone registers that nothing required
(commits c97e2c2 and 251b291, ``runs/clones.rst``).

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
     - lines 99.2% (2,692 of 2,713), branches 96.7% (1,456 of 1,506), bar 90%
     - sign-off ``coverage``, ``runs/signoff_fifth.rst``
   * - mutation bars
     - 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (95%, bar 70%); survivors in
       ``tb/README.rst``
     - sign-off ``mutants``
   * - gate-level simulation of the synthesized and final netlists
     - pass
     - sign-off ``gatesim``
   * - final netlist against the RTL
     - sign-off's ``rtl`` and ``equiv`` pass (17 of 14,851 register next states rest on 64 random
       runs); the project's own proof (``make equiv``) passes
     - sign-off; ``make equiv``
   * - four-state reset simulation
     - no control output unknown after reset
     - ``tools/four_state/run.sh``
   * - unit benches of the lane, the junction unit and the control units
     - pass, with checks that each SRAM takes a clock edge only with its chip enable high
     - ``tests/unit/run_lane.sh``, ``tests/unit/run_junction.sh``, ``tools/unit/run_ctrl.sh``

Nothing is excluded from coverage by hand. The check itself leaves out points in constant
functions or in code that constants switch off.

After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit and in a run record here.
