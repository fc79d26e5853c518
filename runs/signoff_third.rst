=============================
Third whole sign-off run
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit fce6f3c, on the layout with the ECO round
(``flow/eco.tcl``, 10 ps of setup margin in the flow's timing) and the RTL of ed7e075. The project's
own checks all passed first (``build/checks/summary.txt``):

::

  slvt           PASS  SLVT 7.4% of 83237 cells (6127), limit 25%
  fanout         PASS  8800 lane registers, at most 24 loads, limit 24
  clones         PASS  29 clones of 14 registers (319 bits) match build/final/bts.v
  stage_slack    PASS  24 stages in 4 units, worst slack from 4.0 ps to 99.2 ps, limits 0 to 140 ps
  floorplan      PASS  floorplan check: PASS (0 failed)
  schedule       PASS  schedule length 945 within the budget of 1000 cycles
  power_sources  PASS  feed points VDD 154, VSS 132
  four_state     PASS  2 passed, 0 failed
  scan_shift     PASS  SCAN SHIFT PASS

The sign-off command passed 27 checks, and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, and record, whose figures this run wrote to ``runs/signoff.csv``). One check
failed:

::

  ERROR rtl          0 of 1 items passed, 4382 s
        error run: nothing behind [[retimed]] changed in the random cycles
        (g_lane[0].u_lane.flag_nonfinite, g_lane[0].u_lane.g_fma[0].u_fma.a_q[0], ... and 1259 more);
        check the design's clocks and each reset's level

Main figures
============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +3.1 / +67.7 / +97.4 ps
   * - hold slack, func, SS / TT / FF
     - +17.9 / +10.1 / +5.2 ps
   * - setup slack, shift, SS
     - +5.66 ns
   * - clock skew, port skew (SS)
     - 17.4 ps, 8.7 ps (limit 35.5 ps)
   * - IR drop, VDD / VSS
     - 1.15% / 2.24% (limit 3%)
   * - power, workload at TT
     - 100.7 mW (46.6 mW in the SRAMs)
   * - line and branch coverage
     - 99.2% (2,733 of 2,754) and 96.7% (1,462 of 1,512)
   * - mutants, all and control
     - 86.7% (26 of 30) and 95% (19 of 20)
   * - cells: synthesized, logic
     - 70,470 and 70,402; 15,052 registers
   * - standard-cell area
     - 12,247 um2
   * - die and core area
     - 35,420 um2 and 33,767 um2
   * - benchmark solve
     - 8,964 cycles (limit 8,999)

The ECO round cleared the 23 setup misses of the second run on the link's input paths.

The rtl check
=============

Without the ``[[retimed]]`` listing the check could not pair 501 registers from arbitrary start
states (``runs/signoff_second.rst``). With it, the check runs the design from its ports at random
and needs the listed registers to move, and none did. A random run cannot start a solver step,
because a step needs well-formed command packets and a configuration with used pipes, and the
lane's clock gate stays shut while no step runs. We see no setting of the check that would drive
the design through its command protocol, so the item stays open in ``signoff/pending`` with a
reason that starts with ``tool:``.

What stands in for it: the equivalence checker proves the final netlist equal to the RTL at every
output from reset, with registers free (``tools/equiv``, ``make equiv``, in CI), and sign-off's
``equiv`` (synthesized against final netlist) and ``gatesim`` (the bench on both netlists) pass.
The check's own proof of outputs, clocks, resets and macro inputs passed in the second run.
