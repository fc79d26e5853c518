=========================
Layouts of release 1.3
=========================

Release 1.3 is laid out again from RTL: the first-bad-pivot field folded into the RTL, the E-8
flag fix, the FMA's trailing-zero count as a tree (commit cec8577), and spare cells in the base
layers. Six layouts decided the flow settings. Each ran the whole flow from the same synthesized
netlist (63,675 cells, 8.5% SLVT) to the final GDS, in build folders of their own with 6 threads,
and a whole or partial sign-off run on it. The flow's figures are the router's extraction after the
ECO round; the sign-off figures are those of ``signoff run`` (slack check, one corner a session).

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 12 12

   * - run
     - spares
     - setup, flow (ps)
     - setup SS, sign-off (ps)
     - worst hold, sign-off (ps)
     - cells (clock, hold buffers)
     - routed utilization
   * - 1
     - 72 groups of 18, flop CLK left open
     - +7.2
     - +11.7
     - +2.1 (FF)
     - 80,333 (1,003; 7,388)
     - 64.4%
   * - 2
     - 72 groups, flops on the root clock before the tree
     - +10.1
     - not run
     - not run
     - 80,520 (1,355; 6,857)
     - 64.5%
   * - 3
     - 72 groups, flops on the nearest leaf after the tree, REPAIR_GROWTH 6
     - +10.7
     - +12.1
     - +2.2 (FF)
     - 80,218 (823; 7,469)
     - 63.9%
   * - 4
     - 90 groups of 16, the plan's mix
     - +10.4
     - +16.6
     - +4.0 (TT)
     - 78,843 (755; 6,257)
     - 63.6%
   * - 5
     - as 4, with the review's fixes (S-2 to S-4)
     - -3.5
     - -4.2
     - +2.4 (FF)
     - 78,044 (780; 5,353)
     - 63.3%
   * - 6
     - as 5, x_regs unclone (RTL), link inputs repaired for hold without delay cells
     - +10.6
     - +11.5
     - +6.0 (FF)
     - 79,222 (1,113; 6,970)
     - 63.9%

Run 1 failed sign-off's ``structure`` and ``constrained`` checks: the insertion skipped the spare
flops' CLK, whose pin type is CLOCK, so 144 clock pins were undriven and unclocked. The insertion
now takes clock pins apart::

    fail undriven: 144 undriven nets and pins not listed under [[allow]] what = "undriven":
        spare_g00_13.CLK, spare_g00_14.CLK, spare_g01_13.CLK, ...
    fail registers: 144 registers are clocked in no mode: spare_g00_13/CLK, ...

In run 2 the spare flops hung on ``core_clk`` before the tree. The ungated tree then had to reach
72 sites spread over the die, which took 1,355 clock buffers against 823 in run 3, where each spare
flop joins the nearest leaf net once the tree stands. Runs 1 and 2 also ended at 64.4% and 64.5% routed
utilization, above the 62 +/- 2% band, so run 3 sized the outline with REPAIR_GROWTH 6 instead of 5 (die
236.5 x 147.7 um, 61.8% placed, 63.9% routed).

Run 4 has the mix and count of the floorplan chapter (``runs/spare_plan.rst`` for the worked
example): 90 groups of 14 spares and 2 tie cells, 80 of them by weighted k-means and 10 at the
register bins farthest from the others. Every register lies within 19.9 um of a spare of each
master (29 um with 72 k-means groups alone), under the 22 um of ``SPARE_MAX_DISTANCE``.

The trailing-zero tree moved the worst setup path of the design off the FMA: the worst sign-off
paths of runs 1 and 3 are the assembly link's input pins into ``u_asm_in.pin_data`` (+11.7 and
+12.1 ps at SS), and in run 4 an FMA's leading-zero shift (``s2_total`` into ``s3_shift``,
+16.6 ps). The 1.1 layout had +8.6 ps on the trailing-zero count. Hold is worst on
``asm_out_ready`` into ``u_asm_out.main_data`` and on the link inputs, as in 1.1.

Run 5 took the review's fixes of the spare flops' clock and of the sites at abutting macros, and
missed setup at SS on four link inputs::

    fail setup/func/SS: -0.004167 ns (at least 0), asm_in_data[75] to u_asm_in.pin_data[75]$_DFF_P_/D;
        4 of 31441 endpoints miss, by 0.009419 ns in all

The path is an input buffer and a delay cell, HB4xp67, that hold repair after the tree had put
there: 105 ps at SS for 17 ps at FF. The port registers hang on the ungated root tree, whose long
wires to the south edge scale little between corners, while the budget's mean arrival follows the
lane's gated tree, which is mostly cells. So the port registers are clocked 55 ps before the mean
at SS (315 against 370 ps) and 32 ps after it at FF (204 against 172 ps), and the link inputs need
hold delay at FF while they have about 150 ps for their whole path at SS. Hold repair after the
tree now holds the link's 516 input nets while the delay cells are allowed, and then repairs them
with plain buffers. Run 6, with that change and the RTL without the ``x_regs`` clones, signs off at
+11.5 ps setup at SS (again a link input) and +6.0 ps hold at FF. The repair after routing did not
change this: its rounds were undone in run 5, since they took hold below the flow's 5 ps margin.

Every run inserted more hold buffers than 1.1 (4,576): the repair after detailed routing found the
worst hold below the flow's 5 ps margin and added 1,300 to 1,600 buffers in one round, most of them
on scan inputs. We kept the margin, since the sign-off hold of run 4 is already only +4.0 ps. Run 6 is the layout
of the release (``runs/release_1.3.rst``).
