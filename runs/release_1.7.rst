===========
Release 1.7
===========

Release 1.7 is laid out again from RTL with the command port's clears mended (9c06442,
``runs/layout_1.7.rst``). The layout's inputs are those of 51decfa, and 3c26420 adds the recorded
figures. A clean clone of 51decfa beside the locked files, with an empty build folder, ran in this
order:

1. ``make signoff SIGNOFF_FLAGS="--record -j 6"``: synthesis and the whole flow, the own checks
   and the whole sign-off run of ``signoff/bts.toml``. The own checks passed (slvt, fanout, clones,
   spare list, stage slack, floorplan, schedule, power sources, four-state, scan shift), and the
   run ended in ``SIGNOFF PASS bts: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record``, writing ``runs/signoff.csv``, which 3c26420 commits.
2. The clone's final DEF, netlist and SPEF are byte for byte those of the main build, on which
   ``make equiv`` (EQUIV PASS), ``make views`` (24 of 24), ``make views_test`` (23 of 23) and
   ``make clock_report`` (CLOCK REPORT PASS) ran.
3. The clone moved to 3c26420, and ``signoff run signoff/bts.toml --release -j 6`` with
   ``signoff/pending`` empty ended in ``SIGNOFF FAIL bts (not signed off): 28 passed; failed:
   mutants`` after 40 minutes. ``record`` passed 16 of 16.

CI, ``bash .ci/run`` with an empty HOME on another clean clone of 3c26420, passed in 1,350 s
(23 minutes) with ``rc=0``, the port-level bench's five runs passing in both simulators.

The release bar that is missed
==============================

At a release only the design's own bench counts for ``mutants``, and the design's own bench is the
locked main bench (``tb/bts_tb.sv``). It caught 25 of 30 mutants of the main draw (83.3%, the bar
is 85%) and 19 of 20 of the control draw. Four survivors are those of 1.3 to 1.6
(``tb/README.rst``). The fifth is new, in the mended RTL::

    23,all,survived,,"rtl/bts_cmd_port.v:86: u_cmd_port.sts_closed stuck at 0 in '!sts_closed',
       in the logic of u_cmd_port.cmd_valid"

It takes away the parser's wait for the status writer, which is the mend of a fault that the main
bench's runs do not reach: the port-level bench's reset_pairs run, which fails on the RTL of
7c4dc9c, catches it, and the sign-off run of step 1, which counts the port-level bench, passed
``mutants``. In the main bench's runs the mutant changes nothing that the bench can see. A watch
bound into ``bts_cmd_port`` on a copy of the RTL with the mutant found one beat offered while the
status writer was closed, in the core_reset run, at the edge after ``core_rst_n`` fell::

    TAKE  3423.0 ns d102000000000000 closed=1 pop=0
    TAKE  3448.0 ns d102000000000000 closed=0 pop=1

The parser takes that beat while it is in reset, so it has no effect, and takes it again after the
reset when the FIFO lets it go. On the RTL of 51decfa the same watch found that beat alone, in the
core_reset run, and no beat offered to the parser while the status writer was closed in the other
eleven runs.

Three ways to reach it from the main bench were tried, and none was taken:

* An assertion of the rule (no command beat taken while the status writer is closed), bound into
  ``bts_cmd_port`` from a second file of the main bench. Sign-off's ``design`` check refuses it::

      fail bench/inside: 1 places where the bench reaches inside the design: tb/bts_rules.sv:20 bind bts_cmd_port

* The same assertion in the RTL, outside synthesis. The mutant runs simulate a netlist that
  sign-off writes from the RTL as synthesis reads it (``mutants/mutated.v``), which has no
  assertions, so it could not fire there. This was read from the run's commands, not tried.
* Other runs of the locked bench. With ``+period_ns`` of 1.0 to 3.0 ns the core_reset and
  fab_reset runs fail without any mutant (their edge windows are those of the rated clocks), and
  the stalls run fails without a mutant from seed 6 on (``cmd_in first taken after power-up at edge
  36, expected 8 to 11``). Seeds 2 to 5 pass with the mutant on.

The locked bench cannot be changed here, so the release bar stays missed by one mutant, and release
1.7 is signed off by ``make signoff`` but not by the release run.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, release run of step 3)
     - 1.6 (a7ff66c)
     - 1.7 (3c26420)
   * - setup SS, TT, FF (ps)
     - +15.6, +80.2, +111.1
     - +2.5, +76.5, +108.3
   * - hold SS, TT, FF (ps)
     - +5.0, +2.6, +0.2
     - +14.4, +9.1, +5.1
   * - shift setup at SS (ns)
     - +5.68
     - +5.69
   * - synthesized, placed cells
     - 61,433, 76,878
     - 62,028, 77,676
   * - die (um)
     - 235.818 x 147.420
     - 237.870 x 148.770
   * - workload power at TT
     - 63.81 mW
     - 64.47 mW
   * - IR drop VDD, VSS
     - 1.09%, 1.31%
     - 0.94%, 1.11%
   * - lines, branches covered
     - 99.2%, 96.7%
     - 99.2%, 96.7%
   * - mutants by the main bench alone
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
