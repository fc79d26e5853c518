=======================
First whole sign-off run
=======================

``make signoff`` rebuilt the block from the RTL of commit 812624b (the same RTL as 5fa6230) to a
routed, filled GDS and ran the sign-off command on it, in both modes at the SS, TT and FF corners.
This was the first time every check met the real one-lane layout. The run was started before the
lane's part-select fix (ed7e075), so its mutation check still met the bench failure on the RTL as
Yosys reads it:

::

  OPEN  mutants      0 of 1 items passed, 423 s
        error run: with no mutant on, run test=workload of bts_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL ... ERROR asm_out beat 0: got 3e52c6cbbf64028a3e436b0e,
        expected 3e920c90bf6140393e2c0d45

Checks that passed on their items, and failed only because ``signoff/pending`` still listed them
from before the run (the rows are now removed): size, structure, antenna, placement, grid,
coverage, equiv, gatesim, parasitics, slack (setup, hold, recovery, removal, gating and pulse
width, in both modes at every corner), corners, macros, crossings, lvs, drc, power and clocks. Lock,
design and bench passed outright. The synthesized netlist held 70,603 cells.

The one real miss among the finished checks is electrical:

::

  OPEN  electrical   9 of 13 items passed, 650 s
        fail slew/func/SS: 48 pins over; worst rebuffer923/A 0.5131 ns (at most 0.32),
        g_lane[0].u_lane.preload_count_q[1]$_SDFFE_PP0P_/SE 0.4977 ns (at most 0.32)

The scan-enable tree and one repair buffer drive too many pins. The fix belongs in the flow's
repair under case analysis of ``scan_en`` and in a stronger repair buffer, followed by another
layout pass.

Static IR drop came out just over the limit:

::

  OPEN  ir           0 of 2 items passed, 1986 s
        fail drop/VDD: 3.0063 % (at most 3), 21 mV at g_lane[0].u_lane.u_mem.res_e_q[2]
        fail drop/VSS: 3.4944 % (at most 3), 24.5 mV at clkbuf_leaf_108__015885_ (68.58, 143.64)

The feed points in ``bts.toml`` were typed for an earlier outline and don't follow the present one.
They must be regenerated from the chip's assumed strap landings before this figure can be judged,
and the M7 straps may then still need widening.

Clocks (a built tree, clock-pin slew, port registers near the mean arrival), sdc, constrained,
exceptions and routing (the router's checker afresh, opens, shorts) passed later in the run. When
these results were taken, it had not finished rtl, goals and record. Those rows stay in ``signoff/pending`` with that reason.

The mutation check on the fixed RTL (ed7e075) was run on its own afterwards:

::

  OPEN  mutants      1 of 2 items passed, 787 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)

The control-logic bar passed. The seven survivors are listed in ``signoff/pending`` and need
better tests.

Not run: the project's own checks on the final netlist (stage slack, fan-out, clone list) and the
scan shift simulation.
