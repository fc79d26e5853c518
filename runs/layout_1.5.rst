=========================
Layouts of release 1.5
=========================

Release 1.5 is laid out again from RTL: the STALLED change of release 1.4 folded into the RTL,
model and bench (ef71420 to 0fd76fc), and the mends of a STEP_START taken in the ``step_start``
cycle (7acf933), of the fabric-reset flag under a core reset (d63a38b) and of ``cmd_in`` under a
core reset (0fa4ec0). Each run took the whole flow with 6 threads in a build folder of its own.
The flow's figures are the router's extraction after the ECO round, at SS for setup and FF for
hold; the sign-off figures are those of ``signoff run`` (one corner a session).

.. list-table::
   :header-rows: 1
   :widths: 8 24 16 12 12 12 16

   * - run
     - RTL, setting
     - clock tree at SS (leaves, depth)
     - setup, flow (ps)
     - hold, flow (ps)
     - setup SS, sign-off (ps)
     - hold, sign-off (ps)
   * - 0
     - 1.3 RTL (a87844a), as released
     - 356-368 ps (872, 6-8)
     - +10.6
     - +5.3
     - not run
     - not run
   * - 1
     - STALLED folded (0fd76fc)
     - 419-445 ps (523, 8-10)
     - +1.0
     - +1.3
     - not run
     - not run
   * - 1a
     - placement of run 1, leaves of at most 16 sinks
     - 334-351 ps (805, 6-7)
     - +13.4
     - +5.1
     - not run
     - not run
   * - 1b
     - placement of run 1, leaves of at most 12 sinks
     - 344-367 ps (832, 6-8)
     - +11.0
     - +4.7
     - not run
     - not run
   * - 2
     - the three mends (0fa4ec0), leaves of at most 16
     - 397-411 ps (664, 8-9)
     - +10.8
     - +5.3
     - +11.4
     - +5.3 (FF)

Run 0 rebuilt the released 1.3 layout on this machine and matched its recorded flow figures. Run 1,
with only the STALLED logic added to that RTL, ended at +1.0 ps setup at SS, on the assembly link
inputs into ``u_asm_in.pin_data``::

    1.0   asm_in_data[153] -> u_asm_in.pin_data[153]$_DFF_P_/D (4 hold buffers, 142 ps)
    clock at the port register 363 ps, at the reference register of the budget 445 ps

The tree builder had filled its leaf clusters up to the fan-out limit of 24, which gave 523 leaf
buffers, two more levels and 70 ps more insertion delay than run 0. The link's port registers hang
on a short branch of the root, so they were clocked 82 ps before the mean arrival that the port
budgets count from, where 1.3 had 50 ps. Runs 1a and 1b took run 1's placement again with the leaf
clusters bounded (``-sink_clustering_size``). At 16 the worst path moved into an FMA at +13.4 ps,
and at 12 it stayed on the link inputs at +11.0 ps, so the flow now sets ``CTS_CLUSTER_SIZE`` to
16 (af6d675).

Run 2 is the release layout. The tree came out at depth 8 to 9 even with the bound, but with
13.6 ps of skew, and the flow's +10.8 ps is again on the link (``asm_out_ready`` into
``u_asm_out.beat_sent``, a path of the STALLED logic). The final stage's single-corner timing
reads +2.2 ps on that path because it picks another reference register for the budget (one of
the lane's memory registers with SS alone, one of the status FIFO with both corners loaded), whose
clocks stand 8.6 ps apart.
Sign-off picks its own per corner and gives +11.4 ps. Its first whole run failed only ``record``
(new figures) and ``mutants`` (25 of 30, see ``runs/release_1.5.rst``).
