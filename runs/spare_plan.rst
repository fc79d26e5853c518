Spare mix from the 1.2 ECO
==========================

The spare cells in the base layers take their mix from the 1.2 ECO, which took the first-bad-pivot
field into the 1.1 layout (``runs/eco_pivot.rst``) and is the one functional change the block has
had. We count what that ECO added, what a metal-only version of it would have needed and how far
its cells lie from the logic they touch. The plan built on these figures is in ``doc/plan.rst``
(section Spare cells).

The database is the 1.2 ECO rebuilt from tag v1.2 (cf1250d) with ``make pivot_eco``. A second
checkout of the tag, built clean, gave the same ``final`` and ``pivot_eco`` DEF and netlists byte
for byte. ``scripts/eco_cells.py`` (of the main line) was run in the tag's checkout:

::

    L=$FLOW_HOME/platforms/asap7/lef
    python3 scripts/eco_cells.py --start build/final/bts.def build/final/bts.v \
        --eco build/pivot_eco/bts.def build/pivot_eco/bts.v --patch build/pivot_eco/patch/bts.v \
        --lef $L/asap7_tech_1x_201209.lef $L/asap7sc7p5t_28_R_1x_220121a.lef \
              $L/asap7sc7p5t_28_L_1x_220121a.lef $L/asap7sc7p5t_28_SL_1x_220121a.lef \
              $L/fakeram_256x128.lef $L/fakeram_256x64.lef \
        --palette INV,NAND2,NOR2,AOI21,OAI21,AOI22,XOR2

Some lines of its output::

    cells added 604, removed 0, start cells resized 0, start cells moved 0
    -- threshold flavour: logic R=149 L=32 SL=114; flop R=53 L=5 SL=1; repair R=51 L=10 SL=189
       total 903 (844 logic spares for 295 added logic cells, 59 flops)
       all     n=604 median=2.0 p90=46.0 max=145.8 um
       indirect (no start neighbour of their own): 253; with no start cell reached: 0
       flops 14881; row (standard-cell) area 22944 um2
       flops per bin with rows: min 0, median 212, max 531; bins with rows 73 of 77

Added cells
-----------

The ECO netlist has 604 cells that the start netlist lacks (fill, taps and decaps left out), and
no start cell is removed, resized or moved. They are 295 logic cells, 59 scan flops and 250 cells
of timing repair. The repair's cells are the buffers and the inverters that carry the repair's
names.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Family
     - Logic and flops
     - Repair
     - Masters
   * - INV
     - 81
     - 12
     - logic INVx1 68, INVx2 12, INVx4 1, repair INVx1 12
   * - BUF
     - 0
     - 238
     - BUFx2 109, BUFx3 101, BUFx6f 26, BUFx5 1, BUFx8 1
   * - NAND2
     - 12
     - 0
     - NAND2x1 12
   * - NOR2
     - 19
     - 0
     - NOR2x1 18, NOR2x2 1
   * - AOI21, OAI21, AOI22
     - 3, 2, 0
     - 0
     - x1 only
   * - XOR2, XNOR2
     - 4
     - 0
     - x2 only
   * - flops
     - 59
     - 0
     - SDFHx1 48, SDFHx2 10, SDFHx3 1
   * - others
     - 174
     - 0
     - OA332 36, AO32 29, OR2 23, AND2 21, OA331 16, AO22 15, FA 6, AND5 4, AO332 4, OR3 4,
       AND4 3, AO331 3, AO21 2, OA211 2, OR4 2, AND3 1, AO33 1, OA22 1, OR5 1

Of the logic, 149 cells are R, 32 L and 114 SL. The router's netlist update added the 81 logic
inverters under its own names, where the patch had 131 inverters and a buffer. The repair changed
the master of 122 of the 214 patch gates that kept their names (109 of them by threshold alone)
and of 15 of the 59 flops. Its 250 cells hang on 223 buffer trees, 198 of which start at a net of
a start cell.

Spares for a metal-only version
-------------------------------

The script maps every added logic cell onto the spare functions with the fewest cells, and every
flop onto a spare scan flop. A full adder takes two XOR2, an INV and an AOI22, because the sum and
the carry share A xor B.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Added function
     - Cells
     - Spares per cell
   * - INV, NAND2, NOR2, AOI21, OAI21, XOR2
     - 119
     - one of the same
   * - OA332
     - 36
     - AOI21, OAI21, NAND2, 2 NOR2 and 2 INV
   * - AO32
     - 29
     - AOI22, NAND2 and 2 INV
   * - OR2, AND2
     - 23, 21
     - NOR2 and INV, NAND2 and INV
   * - OA331
     - 16
     - AOI21, OAI21, 2 NOR2 and 2 INV
   * - AO22
     - 15
     - AOI22 and INV
   * - AND3 to AND5, OR3 to OR5, AO21, AO33, AO331, AO332, OA211, OA22, XNOR2, FA
     - 36
     - 2 to 6 each
   * - SDFH
     - 59
     - one spare flop

.. list-table:: Spares that the 1.2 change would have needed
   :header-rows: 1

   * - Spare
     - Count
   * - INV
     - 341
   * - NAND2
     - 140
   * - NOR2
     - 170
   * - AOI21
     - 60
   * - OAI21
     - 63
   * - AOI22
     - 54
   * - XOR2
     - 16
   * - flop
     - 59
   * - total
     - 903

That is 844 logic spares for 295 logic cells, or 2.9 each. Other palettes were run for
comparison (without ``--patch``, which does not change these totals):

.. list-table::
   :header-rows: 1

   * - Palette
     - Spares in all
   * - INV, NAND2, NOR2, XOR2
     - 1,107
   * - INV, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2 (above)
     - 903
   * - the same and XNOR2 (8 XNOR2, 8 fewer INV and XOR2)
     - 895
   * - the same and NAND3, NOR3, OAI22
     - 693

The timing repair has no counterpart among the spares. A metal-only change either leaves it out
and puts the new loads on the start nets, or spends a spare BUF on each of the 223 trees. It
cannot resize a cell or change its threshold either.

Distance and spread
-------------------

The distance of an added cell is the Manhattan distance from its centre to the nearest start cell
on one of its nets, with a macro taken by its box. Clock, scan enable and scan input pins and nets
of more than 32 loads are left out. A cell with no such neighbour of its own (253 cells, all 59
flops among them) takes the nearest start cell that its cluster of added cells reaches.

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Median (um)
     - 90th percentile (um)
     - Max (um)
   * - logic
     - 295
     - 4.8
     - 52.9
     - 140.6
   * - logic with a start neighbour of its own
     - 131
     - 2.0
     - 10.3
     - 35.5
   * - flops
     - 59
     - 15.2
     - 63.7
     - 120.9
   * - repair
     - 250
     - 0.5
     - 11.4
     - 145.8
   * - all
     - 604
     - 2.0
     - 46.0
     - 145.8

A cell belongs to the module of its hierarchical name. An unnamed cell goes with the most common
module among its nearest named cells. The table gives the units with added logic or flops, and
the box is that of the added cells' centres.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 10 20

   * - Unit
     - Logic / flops / repair
     - Box (um)
     - Spares
     - Distance median / p90 / max (um)
   * - ``g_lane[0].u_lane.u_sched``
     - 120 / 19 / 85
     - 99.7 x 107.5
     - 471
     - 2.0 / 15.7 / 55.6
   * - ``g_lane[0].u_lane``
     - 67 / 26 / 16
     - 57.5 x 39.7
     - 167
     - 14.7 / 116.6 / 145.8
   * - ``u_config``
     - 64 / 14 / 0
     - 54.1 x 46.2
     - 156
     - 36.0 / 58.5 / 66.6
   * - ``g_lane[0].u_lane.u_dense``
     - 18 / 0 / 26
     - 16.8 x 68.3
     - 48
     - 0.4 / 6.6 / 22.0
   * - ``u_cmd_port.u_sts_wr``
     - 15 / 0 / 1
     - 4.3 x 3.8
     - 34
     - 2.0 / 3.2 / 3.5
   * - ``g_lane[0].u_lane.u_rcp``
     - 5 / 0 / 11
     - 55.8 x 43.7
     - 17
     - 0.6 / 1.3 / 2.3
   * - ``u_link_reset_sync``
     - 2 / 0 / 1
     - 29.1 x 34.0
     - 4
     - 10.3 / 20.1 / 20.1
   * - ``u_step_ctrl``
     - 2 / 0 / 0
     - 0.2 x 1.3
     - 4
     - 0.4 / 0.8 / 0.8
   * - ``u_fab_reset_sync``
     - 1 / 0 / 3
     - 137.5 x 89.9
     - 1
     - 12.4 / 21.2 / 21.2
   * - ``u_core_reset_sync``
     - 1 / 0 / 2
     - 49.6 x 12.7
     - 1
     - 0.9 / 1.1 / 1.1

Eleven more units, the three FMAs among them (34, 34 and 19 cells), received only repair buffers,
105 in all. The 604 cells together span 194.2 x 139.9 um of the 229.9 x 142.0 um core.

Register density
----------------

Flops (masters ``DFF*`` and ``SDF*``) of the ECO DEF are counted in bins of 20.90 x 20.29 um,
11 x 7 bins over the core from 2.16, 2.16 to 232.09, 144.18 um. There are 14,881 flops, with a
median of 212 per bin that has rows and at most 531. The table gives the bin centres in um, north
row first.

::

    x        13   34   54   75   96  117  138  159  180  201  222
    y 134     0    0    0   92   98  103    8  246  152  469  442
    y 114    42  126    0  161  103   42    0  257   40  339  276
    y  93    72  178    0  249   57  212   14  208  170  284  128
    y  73    88   90    0  223  154  248   61  253  174  225  233
    y  53   256  203  263  319  288  218   53  222  359  156  158
    y  33   291  406  360  366  286  310  148  203  338  278  180
    y  12   291  531  356  279  156  296  225  337  145  245   42

The nearly empty columns at 54 and 138 um lie over the memory banks ``u_j1``, ``u_j2`` and
``u_e0``, whose rows are cut with their halos. 73 of the 77 bins have rows.

Not checked
-----------

The recipes were compared with the truth tables of 40 of the kit's combinational functions, for
three palettes, by a one-off script that is not kept, so the check cannot be rerun from the tree.
That check did not cover the full-adder recipe in which the sum and the carry use one XOR2. The
units of unnamed cells come from the script's vote and were not checked by hand. All distances
and densities are those of the 1.2 placement.
