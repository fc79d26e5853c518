==============
Power baseline
==============

Release 1.0 (commit bbe5f32) draws 98.2 mW at TT in its release run (``signoff run
signoff/bts.toml --release``, SIGNOFF PASS). The figure rests on the workload bench, which runs
``core_clk`` at 0.709 ns and ``fab_clk`` at 1 ns for 21 us (three solve steps of 8,964 cycles) in
a simulation of the routed netlist without cell delays. The tables below split it by part and by
unit. ``scripts/power_breakdown.py`` wrote them from the run's ``power/instances.tsv`` and
``activity/activity.tcl``, the final netlist and the kit's SRAM Liberty files, run from the
project's root on the build folder of the release clone. Its totals for the clock tree, the
registers, the logic and the SRAMs equal the sign-off's own groups in ``report.json`` (11.53,
27.23, 12.76 and 46.67 mW)::

  python3 scripts/power_breakdown.py build/signoff/bts build/final/bts.v

Where the power goes
====================

Nearly half of the power is in the seven SRAMs (46.7 mW). 19.8 mW of it is the specification's
fixed figure, and 25.8 mW, 96% of what the Liberty gives for the SRAMs, is their clock pins. The
view charges 1.345 pJ for every clock transition whatever ``ce_in`` does, so only a clock gate in
front of an SRAM lowers that share. The lane SRAMs see 98.8% of the ``core_clk`` edges through the
lane gate and the store 87.6% through the junction gate, while ``ce_in`` is high for 96% of the
workload on each lane SRAM and 5.8% on the store. The registers take 27.2 mW, the clock tree
11.5 mW (8.6 mW in the 624 buffers behind the lane gate) and the logic 12.8 mW, most of it in the
FMAs, the reciprocal and the lane memory.

Registers that hold
===================

"Edges seen" is the clock pin's activity over that of its clock port, and "Q per edge" is the mean
number of output changes per register for each rising edge at its clock pin. 8,434 registers
(13.2 mW) change on fewer than one edge in 40, although their units see 87.6% of the edges or
more. They are the junction unit (2,393 registers, 3.46 mW), the assembly link in (1,642,
2.77 mW), the command port (1,258, 1.83 mW), the register files (1,184, 1.88 mW), the
configuration (610, 1.04 mW), the dense solve, the operand registers, the assembly link out, the
lane output, the Schur unit and the reset synchronizers. A configuration register, whose output
never changes in the workload, still draws 1.7 uW on the ungated ``core_clk``. The FMAs and the
reciprocal change on about a third of the edges and the lane schedule on 6%.

.. table:: Workload power by part

   ======================================== ===== ======
   Part                                     mW    Share
   ======================================== ===== ======
   SRAMs, fixed figure of the specification 19.80  20.2%
   SRAMs, clock pins by the Liberty         25.81  26.3%
   SRAMs, other pins, outputs and leakage    1.06   1.1%
   clock tree                               11.53  11.7%
   registers                                27.23  27.7%
   combinational and buffer cells           12.76  13.0%
   tie, fill and tap cells                   0.00   0.0%
   total                                    98.19 100.0%
   ======================================== ===== ======

.. table:: SRAMs (mW)

   ================================= =============== ===== ========= ==== ===== ===== ==========
   Macro                             Cell            Fixed Clock pin Rest Total Share Edges seen
   ================================= =============== ===== ========= ==== ===== ===== ==========
   g_lane[0].u_lane.u_mem.u_e0.u_ram fakeram_256x128  3.00      3.75 0.13  6.88  7.0%      98.8%
   g_lane[0].u_lane.u_mem.u_e1.u_ram fakeram_256x128  3.00      3.75 0.13  6.88  7.0%      98.8%
   g_lane[0].u_lane.u_mem.u_j0.u_ram fakeram_256x128  3.00      3.75 0.18  6.93  7.1%      98.8%
   g_lane[0].u_lane.u_mem.u_j1.u_ram fakeram_256x128  3.00      3.75 0.18  6.93  7.1%      98.8%
   g_lane[0].u_lane.u_mem.u_j2.u_ram fakeram_256x128  3.00      3.75 0.16  6.90  7.0%      98.8%
   g_lane[0].u_lane.u_mem.u_j3.u_ram fakeram_256x128  3.00      3.75 0.14  6.89  7.0%      98.8%
   u_junction.u_store.u_ram          fakeram_256x64   1.80      3.32 0.13  5.26  5.4%      87.6%
   all SRAMs                         7 macros        19.80     25.81 1.06 46.67 47.5%
   ================================= =============== ===== ========= ==== ===== ===== ==========

.. table:: Clock tree

   ========== ===================== ===== ===== =====
   Clock      Cells                 Count mW    Share
   ========== ===================== ===== ===== =====
   core_clk   buffers                 162  2.52  2.6%
   core_clk   clock gates               2  0.05  0.0%
   core_clk   buffers behind a gate   624  8.59  8.7%
   fab_clk    buffers                  45  0.38  0.4%
   all clocks                         833 11.53 11.7%
   ========== ===================== ===== ===== =====

.. table:: Clock gates, each with the buffers behind it

   ====================== ======== ========= ====== ==== ============
   Gate                   Clock    Registers Macros mW   Edges passed
   ====================== ======== ========= ====== ==== ============
   g_lane[0].u_gate.u_icg core_clk      8560      6 6.91        98.8%
   u_junction_gate.u_icg  core_clk      2393      1 1.73        87.6%
   ====================== ======== ========= ====== ==== ============

.. table:: Registers and logic by unit

   ============================ =================================== ========= ===== ===== ========== ========== =========== ===== =====
   Unit                         Prefix                              Registers mW    Share Edges seen Q per edge Logic cells mW    Share
   ============================ =================================== ========= ===== ===== ========== ========== =========== ===== =====
   lane schedule                g_lane[0].u_lane.u_sched                 1259  2.38  2.4%      98.8%      0.061        7817  0.70  0.7%
   operand registers            g_lane[0].u_lane.g_fma[0].u_operand        96  0.15  0.2%      98.8%      0.006         227  0.00  0.0%
   operand registers            g_lane[0].u_lane.g_fma[1].u_operand        96  0.15  0.2%      98.8%      0.006         247  0.00  0.0%
   operand registers            g_lane[0].u_lane.g_fma[2].u_operand        96  0.15  0.2%      98.8%      0.006         213  0.00  0.0%
   FMA                          g_lane[0].u_lane.g_fma[0].u_fma           596  1.65  1.7%      98.8%      0.321        7892  2.56  2.6%
   FMA                          g_lane[0].u_lane.g_fma[1].u_fma           596  1.65  1.7%      98.8%      0.312        6609  2.30  2.3%
   FMA                          g_lane[0].u_lane.g_fma[2].u_fma           596  1.68  1.7%      98.8%      0.331        5601  2.23  2.3%
   reciprocal                   g_lane[0].u_lane.u_rcp                    727  2.03  2.1%      98.8%      0.383        4027  1.96  2.0%
   lane memory                  g_lane[0].u_lane.u_mem                   1993  3.48  3.5%      98.8%      0.044        7688  1.64  1.7%
   register file                g_lane[0].u_lane.u_regs_f0                576  0.91  0.9%      98.8%      0.010        1218  0.23  0.2%
   register file                g_lane[0].u_lane.u_regs_f1                256  0.41  0.4%      98.8%      0.017         562  0.20  0.2%
   register file                g_lane[0].u_lane.u_regs_f2                224  0.36  0.4%      98.8%      0.021         352  0.16  0.2%
   register file                g_lane[0].u_lane.u_regs_rc                128  0.20  0.2%      98.8%      0.005         361  0.10  0.1%
   dense solve                  g_lane[0].u_lane.u_dense                  503  0.88  0.9%      98.8%      0.020        1308  0.03  0.0%
   Schur                        g_lane[0].u_lane.u_schur                   52  0.09  0.1%      98.8%      0.001         204  0.00  0.0%
   lane output                  g_lane[0].u_lane.u_out                    181  0.29  0.3%      98.8%      0.005         521  0.01  0.0%
   lane, own registers          g_lane[0].u_lane                          585  1.08  1.1%      98.8%      0.075        1888  0.05  0.0%
   junction unit, exchange      u_junction.g_lane[0].u_exchange          1084  1.58  1.6%      87.6%      0.001        4971  0.36  0.4%
   junction unit, copy          u_junction.u_copy                         341  0.50  0.5%      87.6%      0.002        1003  0.01  0.0%
   junction unit, load          u_junction.u_load                         159  0.25  0.3%      87.6%      0.010         995  0.03  0.0%
   junction unit, store         u_junction.u_store                                                                       87  0.00  0.0%
   junction unit, own registers u_junction                                809  1.14  1.2%      87.6%      0.001        2982  0.02  0.0%
   junction unit, total         u_junction                               2393  3.46  3.5%      87.6%      0.002       10038  0.42  0.4%
   command port                 u_cmd_port                               1258  1.83  1.9%     100.0%      0.000        3731  0.00  0.0%
   configuration                u_config                                  610  1.04  1.1%     100.0%      0.000        1791  0.00  0.0%
   step control                 u_step_ctrl                                26  0.05  0.0%     100.0%      0.071         132  0.01  0.0%
   assembly link in             u_asm_in                                 1642  2.77  2.8%     100.0%      0.017        4174  0.12  0.1%
   assembly link out            u_asm_out                                 317  0.52  0.5%     100.0%      0.005        1242  0.01  0.0%
   reset synchronizers          u_*_reset_sync                              6  0.01  0.0%     100.0%      0.000           3  0.00  0.0%
   clock gate enables           ICG enable pins                                                                           5  0.00  0.0%
   ports                        output ports                                                                            213  0.01  0.0%
   all units                                                            14812 27.23 27.7%      97.3%      0.076       68064 12.76 13.0%
   tie, fill and tap cells                                                                                           420615  0.00  0.0%
   ============================ =================================== ========= ===== ===== ========== ========== =========== ===== =====

The rows add up to 78.39 mW of instance power, as instances.tsv does, plus 19.80 mW of fixed SRAM power, 98.19 mW in all.
The instance figures hold no internal power for the SRAM bus pins (addr_in, wd_in), which the Liberty puts at 0.31 mW.

Estimates and limits
====================

- The SRAM views of the kit are typical only, so every SRAM figure here is an estimate, and so is
  the fixed 19.8 mW. The activity leaves out glitches, since the simulation has no cell delays.
- The sign-off's power tool reads no internal power from the bus groups of the SRAM Liberty, so
  ``addr_in`` and ``wd_in`` are missing from the instance figures. The script checks that each
  SRAM's internal power lies between the Liberty's figure without and with those pins.
- A logic cell counts to the unit of most of the endpoints that it reaches, and a tie goes to the
  unit that sorts first. Ties put 1,753 cells (0.31 mW) in ``g_fma[0]``, which is most of its
  lead over the other FMAs. The reset synchronizers' bypass cells count to the units they reset.
- The script was seen to fail on ``instances.tsv`` cut between lines and inside a line, on a cut
  ``activity.tcl`` and one with a line it cannot read, on a missing file and on an SRAM Liberty
  with twice the clock pin's energy.
