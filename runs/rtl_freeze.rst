==========
RTL freeze
==========

The RTL is frozen at commit 251b291: the files of ``rtl/files.f`` and the design's parameters in
``design.json`` are as that commit left them. It moved from ed7e075 for two reasons from reports:

- Sign-off's ``rtl`` check on the layout of fce6f3c, run without the ``[[retimed]]`` entry, found
  501 of 15,052 registers whose next states differ from the RTL. The scratch files' addresses were
  wider than their files, which one reader folds and the netlist decodes (480 bits and
  ``rc_wb``), and the dense solve read two arrays of ``[1:2]`` with an index that is 0 after reset
  (20 registers behind ``go_mul``). Commit c97e2c2 sizes every register-file address and spells
  the index out.
- The clone list gave no placed path that required the clones. Commits c97e2c2 and 251b291 merge
  the 21 clone registers that neither their loads nor a placement with them merged require
  (``runs/clones.rst``).

Neither change moves a cycle: the bench gives the same solve cycles (8,964), and the final
netlist is proved equal to the RTL.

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
     - lines 99.2% (2,683 of 2,704), branches 96.7% (1,452 of 1,502), bar 90%
     - sign-off ``coverage``, ``runs/signoff_fourth.rst``
   * - mutation bars
     - 27 of 30 (90%, bar 85%) and 19 of 20 control mutants (95%, bar 70%)
     - sign-off ``mutants``
   * - gate-level simulation of the synthesized and final netlists
     - pass
     - sign-off ``gatesim``
   * - final netlist against the RTL
     - sign-off's ``rtl`` and ``equiv`` pass; the project's own proof (``make equiv``) passes
     - sign-off; ``make equiv``
   * - four-state reset simulation
     - no control output unknown after reset
     - ``tools/four_state/run.sh``

Nothing is excluded from coverage by hand. The check itself leaves out points in constant
functions or in code that constants switch off.

After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit and in a run record here.
