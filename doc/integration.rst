=================
Integration notes
=================

``bts`` is delivered as one flat hard macro, hardened at ``LANES = 1`` and ``SCAN_CHAINS = 20``.
It holds one lane, the junction unit, the command port and seven SRAM macros (six
``fakeram_256x128`` and one ``fakeram_256x64``) in one row along its north edge. The chip places
four instances of it, each with its assembly link facing the linearization engine. Port
behaviour is specified in `Interface <interface.rst>`_, and this page covers what the chip's
floorplan, clock tree, supply grid, reset logic and tester must provide.

Every figure below names its source. Unless a figure says otherwise, it comes from the layout that
the flow of commit 8850d36 builds from the RTL of 08a8b8c, and from these runs on that layout. This
is the layout of release 1.1, as named in ``README.md``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Source
     - Run
   * - fifth sign-off run
     - the whole sign-off run on a clean clone of 8850d36, recorded in ``runs/signoff_fifth.rst``
       and ``runs/signoff.csv`` (``SIGNOFF PASS``). Release 1.1, commit fdf9e1e, rebuilds the same
       DEF, netlist and SPEF byte for byte
   * - release run
     - ``signoff run signoff/bts.toml --release`` on the same layout (``runs/release_1.1.rst``),
       for the power shares, the IR-drop worst points and sign-off's clock arrivals
   * - clock report
     - ``scripts/clock_report.sh`` on the final netlist and SPEF of that layout, one timing
       session a corner (``scripts/README.rst``)
   * - LEF, DEF and netlist
     - ``build/views/bts.lef`` (``make views``), and ``build/final/bts.def`` and
       ``build/final/bts.v`` of that layout
   * - own checks
     - ``scripts/run_checks.sh`` on that layout, run ahead of the fifth sign-off run

A later layout replaces these figures, and the table above then names its commit.

Release 1.2
===========

Release 1.2 is a functional ECO on the release 1.1 layout (`Release 1.2 <eco.rst>`_). STEP_DONE
beat 1 [62:48], zero in 1.1, now carries the location of the step's first bad pivot
(`Interface <interface.rst>`_, First bad pivot): JUNCTION, pipe, cell or dense index, pivot and a
valid bit equal to PIVOT. Software that read the bits as zero must now mask them. Every other bit
of every packet, every cycle count and every other port behaviour is that of 1.1.

The ECO keeps the outline, the pins and their order, the place of every cell of 1.1, and its
logic apart from the 120 status FIFO registers that store the field and 16 scan flops whose scan
input now comes from a new register (sign-off's ``frozen`` check). It adds 604 cells, 59 of them
registers, all scanned, so that chains 10 to 16 are 2 to 20 flops longer and the longest holds 766
flops (746 in 1.1, at most 1,200), as the scan shift check of the ECO database reports.
The views of 1.2 (``make pivot_eco`` then ``make views VIEW_STEP=pivot_eco
VIEW_DIR=build/views_eco``) have the same LEF, ports and arcs as 1.1. Their clock figures move by
at most a picosecond: ``core_clk`` reaches its 14,251 registers (59 new) with a mean insertion
delay of 312.6 ps at SS, 220.5 ps at TT and 167.9 ps at FF, against 311.7, 219.9 and 167.3 ps in
1.1, and the registers lie within 24.6 ps of each other at SS (16.1 ps in 1.1), since the new
flops hang on existing leaf nets (``make pivot_eco_clock_report``). The chip's clock balance
should use the 1.2 means. Setup at SS (+8.6 ps) and hold at FF (+4.0 ps) are on 1.1 paths, and the
ECO's own paths keep at least 26.4 ps at SS. The workload power is 63.5 mW at TT (63.3 mW in 1.1):
24.9 mW in the SRAMs, 10.2 mW in the clock network, 15.0 mW in the registers and 13.5 mW in the
other cells, 1.0 mW of leakage included. The static drop is 0.91% on VDD and 1.20% on VSS, at the
places of 1.1. These figures come from the release run of 1.2 on cf1250d
(``runs/release_1.2.rst``). The other figures on this page are those of 1.1.

Outline and placement
=====================

The die is 234.252 x 146.340 um (34,280 um2), and the core lies 2.16 um inside it on every side
(229.932 x 142.020 um). The LEF's origin is the die's south-west corner. Four instances take
137,122 um2 of the chip without any channels.

The LEF obstructs M1 to M7 over the whole outline, together with the threshold-voltage implant
layers. The chip's signals must therefore stay off M1 to M7 over the block and reach every pin from
outside the outline. M8 and M9 carry nothing of the block and are free for the chip's grid and
signals.

The chip's rows must stop at least 0.54 um short of each instance's outline, the same halo that the
block keeps around its own SRAMs, because rows that run into the M1 and M2 obstruction short their
rails there. The east and west edges have no pins, so two instances can stand side by side with no
channel between them. If the chip places cells in a channel between instances or beside one, the
rows there must be at least 14 um long after the halos, because the kit's tap insertion leaves
shorter rows beside a macro without taps. The north and south edges need routing room in front of
them for the pins (see Pins).

Each instance should be placed R0 or MY. Both keep the assembly link on the south edge and the
rows of the chip's M8 straps assumed in the IR analysis (see Supply and IR drop). MY mirrors the
pin positions along the edges (x becomes 234.252 - x). MX and R180 move the link to the north edge
and the straps to other offsets, and the IR analysis must then be rerun.

Pins
====

Every signal pin sits on the north or south edge, on M5 or M7 (the vertical layers), with M5 pins
0.024 x 0.084 um and M7 pins 0.032 x 0.069 um. Neighbouring pins of one layer are at least 0.096 um
(M5) or 0.128 um (M7) apart, every second track. The table groups them as the LEF and the DEF give
them. Positions are the pins' extent along the edge, from the origin.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 10 12 10

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers (M5, M7)
     - x (um)
   * - assembly link in, data
     - ``asm_in_data[255:0]``
     - 256
     - south
     - 148, 108
     - 14.6 to 56.4
   * - assembly link out, data
     - ``asm_out_data[95:0]``
     - 96
     - south
     - 65, 31
     - 113.0 to 137.5
   * - assembly link, handshakes
     - ``asm_in_valid``, ``asm_in_ready``, ``asm_out_valid``, ``asm_out_ready``
     - 4
     - south
     - 2, 2
     - 157.2 to 184.0
   * - clocks
     - ``core_clk`` (x = 138.1), ``fab_clk`` (x = 208.7)
     - 2
     - north
     - 2, 0
     -
   * - resets and test controls
     - ``core_rst_n``, ``fab_rst_n``, ``test_mode``, ``scan_en`` (x = 124.4)
     - 4
     - north
     - 2, 2
     - 124.4 to 181.8
   * - command in
     - ``cmd_in_valid``, ``cmd_in_ready``, ``cmd_in_data[63:0]``
     - 66
     - north
     - 40, 26
     - 183.2 to 213.4
   * - status out
     - ``sts_out_valid``, ``sts_out_ready``, ``sts_out_data[63:0]``
     - 66
     - north
     - 34, 32
     - 216.6 to 229.4
   * - scan in
     - ``scan_in[19:0]``
     - 20
     - north
     - 14, 6
     - 0.8 to 1.3 (8), 232.7 to 233.4 (12)
   * - scan out
     - ``scan_out[19:0]``
     - 20
     - north
     - 11, 9
     - 76.7 to 81.4
   * - supply
     - ``VDD``, ``VSS``
     - 21 straps each
     - whole core
     - M7
     - 6.2 to 223.4

That is 356 pins on the south edge, all between x = 14.6 and 184.0 um, and 178 on the north edge.
On the north edge the scan inputs sit at both corners, eight at the west end and twelve east of the
status pins. ``core_clk`` stands alone between ``scan_en`` and the resets, ``fab_clk`` stands among
the command pins, and ``core_rst_n``, ``fab_rst_n`` and ``test_mode`` (x = 181.2 to 181.8 um) stand
just west of the command pins. The LEF gives each pin's exact shape.

Port budgets
============

Every port is registered inside the block. On the assembly link nothing but a buffer stands between
an input pin and its first flop. The one exception is ``asm_out_ready``, which selects the hold
multiplexer of the 96-bit output register, because the next beat must be loaded at the same edge
that takes the current one. Its time inside the block therefore includes that multiplexer and the
buffers that drive it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 14 24

   * - Ports
     - Clock
     - Outside the block (min, max)
     - Setup uncertainty
     - Left inside the block
   * - ``asm_in_*``, ``asm_out_*``
     - ``core_clk``
     - 0, 461 ps
     - 21 ps
     - 227 ps
   * - ``cmd_in_*``, ``sts_out_*``
     - ``fab_clk``
     - 0, 400 ps
     - 30 ps
     - 570 ps

The delays are input and output delays at the block's pins. They count from the mean arrival of
the clock at the block's own registers, which is how sign-off sets them, and not from the clock
pin. Each input was timed with a ``BUFx4_ASAP7_75t_R`` driver and each output into 10 fF. Hold
uncertainty is 10 ps on both clocks. The fifth sign-off run met these budgets, with the block's
worst slacks at +8.6 ps (setup, SS) and +4.0 ps (hold, FF, from ``asm_out_ready`` into
``u_asm_out.beat_sent``).

Outside the block the chip must meet:

* on every link input, the path from the engine's launching flop (its clock-to-output delay, any
  logic and the wire to the pin) within 461 ps, and on every link output, the path from the pin to
  the engine's capturing flop, setup included, within 461 ps. Both count from the edge at the
  block's registers. The link leaves no cycle for a retiming stage, so the engine must stand close
  to the south edge.
* the same on the command and status streams within 400 ps.
* a minimum of 0 ps outside on every port, which holds as long as the chip's flops on these paths
  are clocked no later than the block's registers (see Clocks). Any later clock at the chip's flops
  must be covered by delay on the chip's side of the path.
* a driver on each input at least as strong as ``BUFx4_ASAP7_75t_R``, and no more than 10 fF of
  wire and pin on each output, or the ports must be timed again with the chip's own figures.

Clocks
======

``core_clk`` (709 ps) and ``fab_clk`` (1,000 ps) are asynchronous, and the chip needs no phase
relation between them. No port uses a divided clock. The block was timed with 21 ps (``core_clk``)
and 30 ps (``fab_clk``) of setup uncertainty and 10 ps of hold uncertainty, and the jitter of the
chip's clocks at the block's pins must stay within these.

The block builds its own trees from its clock pins, and they end in clock gates as well as in
registers. The lane and the junction unit each sit behind their own gate, as before. Each of the
seven SRAMs now has a gate of its own, placed beside the macro's clock pin and open only in the
cycles in which its bank is accessed. Synthesis also puts a gate in front of every group of eight
or more registers that share a load enable. The final netlist holds 897 of these inferred gates
(the ICG cells named ``clockgate$_*``), 833 on ``core_clk`` and 64 on ``fab_clk``, in front of
7,053 registers. Each drives its group directly, except three that drive theirs through a tree
buffer. The chip sees no change at the block's clock pins. Inside the block, a register behind an
inferred gate and every SRAM now have one more ICG on their way from the pin, and the insertion
delays below include it. The table counts the gates in front of each sink.

.. list-table:: Clock gates between the clock pin and each sink, final netlist
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Sinks
     - No gate
     - One gate
     - Two gates
   * - ``core_clk``
     - registers
     - 1,090
     - 8,700
     - 4,402
   * - ``core_clk``
     - SRAM clock pins
     - 0
     - 0
     - 7
   * - ``fab_clk``
     - registers
     - 118
     - 512
     - 0

Two gates means the lane or junction gate followed by an inferred gate or an SRAM's own gate.

The next table gives the insertion delay from each clock pin, taken midway between the early and
late arrival of each pin as sign-off takes it, and counted from the input of the tree's first
buffer. The delay of the ``BUFx4`` driver that the constraints assume at the pin is left out
(26 ps at SS, 18 ps at TT and 14 ps at FF on ``core_clk``, 4, 3 and 2 ps on ``fab_clk``). Port
registers are the registers that capture the inputs or launch the outputs of the named ports.

.. list-table:: Insertion delay from the clock pin, clock report (ps)
   :header-rows: 1
   :widths: 10 12 26 10 10 10 10 12

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - SS
     - ``core_clk``
     - registers
     - 14,192
     - 304.8
     - 311.7
     - 320.9
     - 16.1
   * - SS
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 304.3
     - 312.8
     - 317.4
     - 13.1
   * - SS
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 311.2
     - 313.3
     - 316.0
     - 4.8
   * - SS
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 311.0
     - 316.3
     - 318.1
     - 7.1
   * - SS
     - ``fab_clk``
     - registers
     - 630
     - 135.4
     - 137.4
     - 139.7
     - 4.4
   * - SS
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 535
     - 135.4
     - 137.2
     - 138.9
     - 3.6
   * - SS
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 76
     - 137.9
     - 139.0
     - 139.7
     - 1.8
   * - TT
     - ``core_clk``
     - registers
     - 14,192
     - 213.7
     - 219.9
     - 226.4
     - 12.8
   * - TT
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 216.7
     - 221.5
     - 224.6
     - 7.9
   * - TT
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 219.1
     - 221.2
     - 223.1
     - 4.0
   * - TT
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 219.6
     - 222.2
     - 223.8
     - 4.2
   * - TT
     - ``fab_clk``
     - registers
     - 630
     - 96.2
     - 97.7
     - 98.6
     - 2.4
   * - TT
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 535
     - 96.2
     - 97.7
     - 98.5
     - 2.3
   * - TT
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 76
     - 97.1
     - 97.8
     - 98.6
     - 1.4
   * - FF
     - ``core_clk``
     - registers
     - 14,192
     - 159.7
     - 167.3
     - 173.9
     - 14.1
   * - FF
     - ``core_clk``
     - SRAM clock pins
     - 7
     - 166.4
     - 169.3
     - 171.8
     - 5.3
   * - FF
     - ``core_clk``
     - port registers, ``asm_in_*``
     - 258
     - 165.7
     - 168.1
     - 169.9
     - 4.2
   * - FF
     - ``core_clk``
     - port registers, ``asm_out_*``
     - 100
     - 166.2
     - 167.4
     - 169.1
     - 2.9
   * - FF
     - ``fab_clk``
     - registers
     - 630
     - 73.0
     - 74.8
     - 75.9
     - 2.9
   * - FF
     - ``fab_clk``
     - port registers, ``cmd_in_*``
     - 535
     - 73.6
     - 74.9
     - 75.9
     - 2.3
   * - FF
     - ``fab_clk``
     - port registers, ``sts_out_*``
     - 76
     - 73.2
     - 73.9
     - 74.7
     - 1.5

The command port's input registers are the eight words of the command FIFO, which is why
``cmd_in_*`` has 535 of them. Every port register stands within 6.4 ps of its clock's register mean
at SS and within 3.9 ps at TT and FF. The SRAM clocks pass their own gates, so the SRAM rows are
measured at the macros' clock pins behind those gates. Their mean arrival is 1.1 ps after the
register mean at SS and at most 2.0 ps after it at any corner. The tree balances the gated branches
against the free ones, and at SS the 14,192 ``core_clk`` registers lie within 16.1 ps of each
other. With the 5% derates, the earliest early arrival of a ``core_clk`` register at SS is
280.7 ps and the latest late arrival 342.7 ps (same report).

Sign-off counts the port budgets from the clock's mean arrival at this level's registers, with the
driver included. In the release run, on its own extraction, that was 340.0 ps (SS), 239.8 ps (TT)
and 183.1 ps (FF) on ``core_clk``, and 141.3, 100.3 and 76.9 ps on ``fab_clk``. The clock report's
means with the driver's share added back are about 338, 238 and 181 ps on ``core_clk`` and 142,
101 and 77 ps on ``fab_clk``, within 2.3 ps of them. When the chip is signed off, the block is a
macro and its registers are not counted, so the chip's own sign-off does not see where the block's
port registers are clocked. The chip's tree must therefore deliver the edge to each instance's
clock pin earlier than to the engine's flops on the link, by the block's mean register insertion
delay at that corner (311.7 ps at SS, 219.9 ps at TT and 167.3 ps at FF on ``core_clk``). The
spread of the port registers around that mean is already inside the block's budgets. Whatever the
chip misses the mean by comes out of the 461 ps at setup or out of the 0 ps at hold. The block's
hold slack at FF is only 4.0 ps, on the input ``asm_out_ready`` into ``u_asm_out.beat_sent``, so the
balance must be checked at FF as well as at SS, and for each of the four instances. On ``fab_clk``
the same holds with 137.4, 97.7 and 74.8 ps.

The hand-off Liberty views are models of this layout. ``make views`` compares every port's figures
in them with the layout's own timing at each corner (``build/views/check.rpt``), and on this layout
the views were at most 4.4 ps optimistic (SS, ``scan_out[3]``; 2.6 ps on the functional ports,
``asm_out_data[78]``) and 6.4 ps pessimistic, with the clock-to-output arcs derated. For
the final check we advise timing the chip flat, with the block's netlist and SPEF read under each
instance, at every corner, since that shows where the port registers are really clocked.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous. Each may be asserted at any
time and released in any cycle, because the block synchronizes the release in its own domain. Every
register other than the synchronizers takes the synchronized reset synchronously, so a domain's
clock must run while its reset is asserted. A reset pulse must also meet the minimum pulse width of
the synchronizer flop in the Liberty view. Inside the block each reset pin reaches only its
synchronizers, within 709 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Domain
     - Pin
     - Synchronizers
     - Released
   * - core
     - ``core_rst_n``
     - the main core synchronizer, and the link's own one beside the south pins, which clears
       ``asm_in_ready`` and ``asm_out_valid`` as the pin falls
     - at the second ``core_clk`` edge after the pin rises. The two release within one cycle of
       each other, and either order is safe.
   * - fabric
     - ``fab_rst_n``
     - one fabric synchronizer
     - at the second ``fab_clk`` edge after the pin rises

At power-up both resets must be asserted with both clocks running. The four-state reset check
(``tools/four_state``, a simulation of the RTL in the own checks) asserts both for at least ten
core edges, releases the core reset and then the fabric reset one fabric edge later, and resets the
core alone for four core edges in the middle of a step. A chip that holds its resets at least this
long stays within what was checked. After reset the host sends the configuration packets and a
STEP_START on ``cmd_in``. A beat offered on ``asm_in`` is first taken at the 13th core edge after
the fabric edge that takes the STEP_START beat.

Either domain can be reset alone while the other runs. A core reset aborts a running step, and a
fabric reset lets it finish. The block clears both FIFOs through a handshake, so no reset reaches
the other domain's logic. `Interface <interface.rst>`_ (Resets) gives what each port does and the
measured cycles until it takes a transfer again.

Linearization engine
====================

For each backward-Euler step the engine configures the block on ``cmd_in`` and then writes the
step's records on ``asm_in``. The block returns one 96-bit beat a cell on ``asm_out``.
`Interface <interface.rst>`_ gives the packets and the bits of every beat, and the list below
gives what the engine must write:

* the configuration: PIPE_TABLE, LANE_MAP and JUNCTION_MAP, then STEP_START. The block has pipes 0
  to 3, all in lane 0, of up to 128 cells together. A cell count on pipes 4 to 11, or a pipe mapped
  to lanes 1 to 3, refuses the step with error bit 2.
* the cell records of every used pipe in increasing pipe number, cells 0 to n-1, four beats a
  cell with A, B, C and d.
* the junction records of junctions 0 to 5, two beats each with K_j and r_j. Every junction is
  sent, and an unused one carries K = I and r = 0.
* one G record (G_jp, two beats) for each used pipe whose outlet is a junction, in increasing pipe
  number.

A step therefore takes ``4 x (sum of n) + 12 + 2 x (pipes with an outlet junction)`` beats. Cell
beats are taken at up to one a cycle, and junction and G beats at most one in four cycles. The
results leave in the lane's retirement order, not in cell order, and the reference model in
``model/`` prints that order for every case.

The block solves exactly this system::

    cell i of a pipe:  A_i x_(i-1) + B_i x_i + C_i x_(i+1) = d_i
    junction j:        K_j y_j + sum over pipes p with outlet j of G_jp x_(n-1)(p) = r_j

The inlet cell of a pipe sees its inlet junction's state through A_0, and the outlet cell sees its
outlet junction's state through C_(n-1). A boundary end is folded into B and d by the engine, and
the block takes that end's state as +0.0.

Note that a junction's balance can couple only to the outlet cells of the pipes that end at it
(review case R2-3 in `Design review <design_review.rst>`_, still open). A term in the first cell of
a pipe that starts at the junction has no place in the record, because carrying it would cost about
63 more operations a row (197 against 144 issue slots), which the 48-cycle row can't hold. The
engine must write its junction balance in this form and express any dependence on the outgoing
pipes' inlet cells through y_j (in K_j) or move it into r_j. For example, with pipe 0 running from
junction 0 to junction 1 and pipe 1 from junction 1 to junction 2, junction 1's record holds K_1
and r_1, pipe 0's G record couples junction 1 to pipe 0's last cell, and pipe 1's first cell meets
junction 1 only through its own A_0. What this form costs in the accuracy of the simulation has not
been studied here.

The solve time limit of 8,999 cycles applies to the benchmark network (four pipes of 32 cells and
six junctions), which took 8,964 cycles in the fifth sign-off run, counted from the last input beat
to the last output beat. A bad pivot is not trapped. In 1.1 the PIVOT flag in STEP_DONE is then
the only sign of it, and release 1.2 adds its location.

Supply and IR drop
==================

The block's grid uses M1 and M2 follow-pin rails and M5, M6 and M7 straps. The M7 straps run north
to south over the whole core and are the block's ``VDD`` and ``VSS`` pins, 21 of each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails
     - 0.018
     - one row
   * - M5
     - north to south
     - 0.12
     - 5.4
   * - M6
     - east to west
     - 0.288
     - 10.8
   * - M7 (pins)
     - north to south
     - 0.544
     - 10.8

The static IR drop of the block is limited to 3% per rail, measured at its M7 supply pins. The
chip's own grid drop, from its bumps down to those pins, adds to it, and the chip budgets that share
itself. The analysis assumes that the chip's M8 straps run east to west across the block,
alternating ``VDD`` and ``VSS`` every 10.8 um, with the first ``VDD`` strap 10.8 um above the
block's south edge (``VDD`` at y = 10.8 + 21.6k um, ``VSS`` at y = 21.6 + 21.6k um, from the LEF
origin), and that each strap connects to every M7 pin of its own net that it crosses. The IR check
feeds each net at exactly those crossings (147 for ``VDD``, 126 for ``VSS``), which
``scripts/power_sources.py`` reads from the routed DEF into ``signoff/bts_power.toml``. If the
chip's straps land elsewhere or with fewer vias, the analysis must be rerun with the chip's
positions.

.. list-table:: Power and IR drop, fifth sign-off run
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - power on the workload at TT
     - 63.3 mW, of it 24.9 mW in the SRAMs, 10.1 mW in the clock network and 1.0 mW leakage
       (release run)
   * - workload
     - the bench's ``workload`` run, three steps of the benchmark network back to back with
       ``asm_out`` always ready, 20.6 us, so about 1,300 nJ at 63.3 mW
   * - static IR drop, ``VDD``
     - 0.91% (6.3 mV), worst in the reciprocal at x = 227.3, y = 66.2 um
   * - static IR drop, ``VSS``
     - 1.20% (8.4 mV), worst beside a leaf buffer of the lane's clock tree at x = 96.8,
       y = 9.2 um

``scripts/power_breakdown.py`` splits the power of the release run by part, and its totals equal
sign-off's own groups.

.. list-table:: Workload power at TT by part, release run
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - mW
     - Share
   * - SRAMs, fixed figure of the specification
     - 19.80
     - 31.3%
   * - SRAMs, clock pins
     - 4.03
     - 6.4%
   * - SRAMs, other pins, outputs and leakage
     - 1.04
     - 1.6%
   * - clock tree, its buffers and gates
     - 10.13
     - 16.0%
   * - registers
     - 14.91
     - 23.6%
   * - logic
     - 13.38
     - 21.1%
   * - total
     - 63.29
     - 100%

The SRAMs' clock pins take only 4.0 mW, because each macro now sees a clock edge only in the
cycles of its own accesses, 5.8% of the core clock's edges for the junction store and 11.2% to
22.5% for the lane banks. The clock network holds 906 gates and 793 buffers, 602 of them behind a
gate. Like every SRAM figure, the SRAM rows rest on the kit's typical-only views and are estimates
(see Estimates). Sign-off's goal for the block is at most 75 mW on this workload.

At 0.7 V the 63.3 mW is about 90 mA on each rail. The chip's four instances running the workload
at once draw four times that, about 253 mW. The activity comes from a simulation without cell
delays, so glitch power is left out. The analysis adds 3.0 mW for each 256x128 macro and 1.8 mW for
the 256x64 macro to the macro Liberty's own power, 19.8 mW in all.

The M5 and M7 pitches were halved from 10.8 and 21.6 um after the first whole sign-off run, in
which the drop was 3.0% on ``VDD`` and 3.5% on ``VSS`` (``runs/signoff_first.rst``,
``runs/ir_grid.rst``). After the third run, which read 2.24% on ``VSS``, the ``VSS`` rail below
each SRAM got its vias (``runs/ir_grid.rst``).

Test
====

``scan_en`` and ``test_mode`` must be held low in functional use, where the constraints hold them
at 0. For scan shift the tester holds both high. Every clock gate, those of the RTL and those that
synthesis inferred, takes ``scan_en`` or ``test_mode`` as its test enable, so every gate is open
while the chains shift. ``test_mode`` makes each reset pin act directly on its domain in place of
its synchronizer, so the tester holds both resets inactive (high) while shifting. Shift runs at
100 MHz on both clocks, with 4 ns of the 10 ns period given to the tester on each side of the scan
ports. In functional mode the scan ports keep half a period outside (354 ps on the core chains,
500 ps on the fabric chain).

There are 20 chains of at most 1,200 flops. Chains 0 to 18 hold the core flops and chain 19 the
fabric flops, so each chain shifts on one clock. Every scan flop inverts, because the kit's scan
flop has only an inverted output, and buffers or inverters between flops can add further
inversions. Each chain therefore has its own polarity, which the tester's patterns must follow.
The scan shift check (``tools/scan_shift/``) traces the routed netlist, prints each chain's
length, clock and polarity, and shifts patterns through every chain in simulation. On this layout
(own checks) it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Polarity, ``scan_out`` against ``scan_in``
   * - 0 to 18
     - ``core_clk``
     - 746
     - true
   * - 19
     - ``fab_clk``
     - 616
     - true

That is 14,790 scan flops. 32 flops are not scanned: the first stage of each crossing
synchronizer, the reset synchronizers and the two link flops with an asynchronous clear. The check
covers shift only. Capture with ``scan_en`` low and at-speed paths have not been simulated, and
fault coverage is unknown, because the project has no ATPG. A new layout can change the
polarities, which the tester must then take from that layout's report.

Estimates
=========

The kit's SRAM views are abstract and have a typical corner only. The same typical view is read at
SS and FF, with a 10% derate on its delays in place of the 5% of the cells, so every figure that
rests on it is an estimate:

* the timing of every path into and out of the SRAMs at every corner, and with it the block's
  setup and hold slack where those paths are the worst
* the SRAM rows of the clock table, whose tree delay depends on the view's clock-pin load
* the SRAMs' share of the block's power (24.9 mW of the 63.3 mW in the release run), which
  includes the 19.8 mW added on top of the view's own figure, and the IR drop that follows from it
* the layout of the SRAMs themselves, which the GDS doesn't hold (see Hand-off views), so the
  block's DRC and LVS cover nothing inside the macros

The clock table is measured on the flow's own extraction, while sign-off extracts afresh. The two
agree within 2.3 ps on the mean arrivals of this layout (see Clocks).

Hand-off views
==============

``make views`` builds every view from the final layout. Each Liberty view is written in a session
of its own, with one mode's constraints and one corner loaded, and from the constraints without the
``set_driving_cell`` lines, so that no view counts the assumed driver into its arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed layout. The kit's SRAM macros have no layout of their own, so they are
       referenced by name (``fakeram_256x128``, ``fakeram_256x64``) and filled in by the chip
       from its own SRAM views.
   * - LEF
     - outline, signal pins, M7 supply pins, and obstructions on M1 to M7 and the implant layers
       over the whole outline
   * - Liberty
     - timing views of the block, one for each mode and corner: ``bts_func_slow.lib``,
       ``bts_func_typical.lib`` and ``bts_func_fast.lib`` for the functional mode, and
       ``bts_shift_slow.lib``, ``bts_shift_typical.lib`` and ``bts_shift_fast.lib`` for scan
       shift. Each library is named as its file and holds the one cell ``bts``.
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - the parasitics of the final layout, one extraction (the kit has one set of RC rules)
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - clone list
     - ``doc/clones.csv``, every cloned register with the placed path that required it, matched
       against the final netlist

The chip reads the ``func`` views in its functional scenarios and the ``shift`` views in its scan
shift scenarios, at the matching corner. We deliver a view per mode rather than one view with the
arcs of both modes, because the chip is signed off one scenario at a time, each with one mode's
constraints and one set of libraries, and a view per mode fits that without the timer having to
pick a mode inside a library. The two modes differ in more than the scan ports. Shift holds
``scan_en`` and ``test_mode`` at 1, and ``test_mode`` takes each reset pin through its
synchronizer's bypass, so the shift views have arcs from ``fab_rst_n`` to ``cmd_in_ready`` and
``sts_out_valid`` that the functional views lack. The scan ports have setup, hold and
clock-to-output arcs in both modes, and on this layout those arcs are the same in both. A view
holds no port budget, so the tester's 4 ns on either side of the scan ports must come from the
chip's own shift constraints.

Every view already carries the block's on-chip-variation derate, the 5% that the block's sign-off
applies to every cell and wire delay. The setup and hold arcs contain it as the writer derives them
from the block's paths, and the clock-to-output and reset-to-output tables are scaled by 1.05 for
the late arcs and 0.95 for the early ones, which the views mark with an ``sdf_cond``. At the slow
corner, for example, ``asm_in_ready`` rises 463.7 ps after ``core_clk`` in the view, where the
layout gives 443.4 ps without derates and 465.5 ps with them. The chip must therefore time the
``bts`` instances with a cell derate of 1.0, set on the instances after its design-wide derates
(``set_timing_derate -early -cell_delay 1.0`` and ``-late`` on each instance), or their arcs are
derated twice. The ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs keep the insertion
delay without derate. Slews are not derated.

``make views`` compares every view with the layout's own timing in the same mode and corner
(``build/views/check.rpt``, and ``scripts/README.rst`` for the method). The functional views are
compared on every signal port, and the shift views on the scan ports. On this layout the views were
at most 4.4 ps optimistic (``scan_out[3]`` at SS, late clock-to-output, in both modes) and 6.4 ps
pessimistic (``cmd_in_valid`` hold at SS, ``func``).
