# [frozen] table of the release 1.2 ECO, written by eco/frozen_table.py from
# the netlist patch's report (make pivot_eco compares it). Do not edit.

[frozen]
start = "build/final/bts.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = [
    "eco_pivot_*",
    "u_cmd_port.u_sts_wr.mem[0][48]",
    "u_cmd_port.u_sts_wr.mem[0][49]",
    "u_cmd_port.u_sts_wr.mem[0][50]",
    "u_cmd_port.u_sts_wr.mem[0][51]",
    "u_cmd_port.u_sts_wr.mem[0][52]",
    "u_cmd_port.u_sts_wr.mem[0][53]",
    "u_cmd_port.u_sts_wr.mem[0][54]",
    "u_cmd_port.u_sts_wr.mem[0][55]",
    "u_cmd_port.u_sts_wr.mem[0][56]",
    "u_cmd_port.u_sts_wr.mem[0][57]",
    "u_cmd_port.u_sts_wr.mem[0][58]",
    "u_cmd_port.u_sts_wr.mem[0][59]",
    "u_cmd_port.u_sts_wr.mem[0][60]",
    "u_cmd_port.u_sts_wr.mem[0][61]",
    "u_cmd_port.u_sts_wr.mem[0][62]",
    "u_cmd_port.u_sts_wr.mem[1][48]",
    "u_cmd_port.u_sts_wr.mem[1][49]",
    "u_cmd_port.u_sts_wr.mem[1][50]",
    "u_cmd_port.u_sts_wr.mem[1][51]",
    "u_cmd_port.u_sts_wr.mem[1][52]",
    "u_cmd_port.u_sts_wr.mem[1][53]",
    "u_cmd_port.u_sts_wr.mem[1][54]",
    "u_cmd_port.u_sts_wr.mem[1][55]",
    "u_cmd_port.u_sts_wr.mem[1][56]",
    "u_cmd_port.u_sts_wr.mem[1][57]",
    "u_cmd_port.u_sts_wr.mem[1][58]",
    "u_cmd_port.u_sts_wr.mem[1][59]",
    "u_cmd_port.u_sts_wr.mem[1][60]",
    "u_cmd_port.u_sts_wr.mem[1][61]",
    "u_cmd_port.u_sts_wr.mem[1][62]",
    "u_cmd_port.u_sts_wr.mem[2][48]",
    "u_cmd_port.u_sts_wr.mem[2][49]",
    "u_cmd_port.u_sts_wr.mem[2][50]",
    "u_cmd_port.u_sts_wr.mem[2][51]",
    "u_cmd_port.u_sts_wr.mem[2][52]",
    "u_cmd_port.u_sts_wr.mem[2][53]",
    "u_cmd_port.u_sts_wr.mem[2][54]",
    "u_cmd_port.u_sts_wr.mem[2][55]",
    "u_cmd_port.u_sts_wr.mem[2][56]",
    "u_cmd_port.u_sts_wr.mem[2][57]",
    "u_cmd_port.u_sts_wr.mem[2][58]",
    "u_cmd_port.u_sts_wr.mem[2][59]",
    "u_cmd_port.u_sts_wr.mem[2][60]",
    "u_cmd_port.u_sts_wr.mem[2][61]",
    "u_cmd_port.u_sts_wr.mem[2][62]",
    "u_cmd_port.u_sts_wr.mem[3][48]",
    "u_cmd_port.u_sts_wr.mem[3][49]",
    "u_cmd_port.u_sts_wr.mem[3][50]",
    "u_cmd_port.u_sts_wr.mem[3][51]",
    "u_cmd_port.u_sts_wr.mem[3][52]",
    "u_cmd_port.u_sts_wr.mem[3][53]",
    "u_cmd_port.u_sts_wr.mem[3][54]",
    "u_cmd_port.u_sts_wr.mem[3][55]",
    "u_cmd_port.u_sts_wr.mem[3][56]",
    "u_cmd_port.u_sts_wr.mem[3][57]",
    "u_cmd_port.u_sts_wr.mem[3][58]",
    "u_cmd_port.u_sts_wr.mem[3][59]",
    "u_cmd_port.u_sts_wr.mem[3][60]",
    "u_cmd_port.u_sts_wr.mem[3][61]",
    "u_cmd_port.u_sts_wr.mem[3][62]",
    "u_cmd_port.u_sts_wr.mem[4][48]",
    "u_cmd_port.u_sts_wr.mem[4][49]",
    "u_cmd_port.u_sts_wr.mem[4][50]",
    "u_cmd_port.u_sts_wr.mem[4][51]",
    "u_cmd_port.u_sts_wr.mem[4][52]",
    "u_cmd_port.u_sts_wr.mem[4][53]",
    "u_cmd_port.u_sts_wr.mem[4][54]",
    "u_cmd_port.u_sts_wr.mem[4][55]",
    "u_cmd_port.u_sts_wr.mem[4][56]",
    "u_cmd_port.u_sts_wr.mem[4][57]",
    "u_cmd_port.u_sts_wr.mem[4][58]",
    "u_cmd_port.u_sts_wr.mem[4][59]",
    "u_cmd_port.u_sts_wr.mem[4][60]",
    "u_cmd_port.u_sts_wr.mem[4][61]",
    "u_cmd_port.u_sts_wr.mem[4][62]",
    "u_cmd_port.u_sts_wr.mem[5][48]",
    "u_cmd_port.u_sts_wr.mem[5][49]",
    "u_cmd_port.u_sts_wr.mem[5][50]",
    "u_cmd_port.u_sts_wr.mem[5][51]",
    "u_cmd_port.u_sts_wr.mem[5][52]",
    "u_cmd_port.u_sts_wr.mem[5][53]",
    "u_cmd_port.u_sts_wr.mem[5][54]",
    "u_cmd_port.u_sts_wr.mem[5][55]",
    "u_cmd_port.u_sts_wr.mem[5][56]",
    "u_cmd_port.u_sts_wr.mem[5][57]",
    "u_cmd_port.u_sts_wr.mem[5][58]",
    "u_cmd_port.u_sts_wr.mem[5][59]",
    "u_cmd_port.u_sts_wr.mem[5][60]",
    "u_cmd_port.u_sts_wr.mem[5][61]",
    "u_cmd_port.u_sts_wr.mem[5][62]",
    "u_cmd_port.u_sts_wr.mem[6][48]",
    "u_cmd_port.u_sts_wr.mem[6][49]",
    "u_cmd_port.u_sts_wr.mem[6][50]",
    "u_cmd_port.u_sts_wr.mem[6][51]",
    "u_cmd_port.u_sts_wr.mem[6][52]",
    "u_cmd_port.u_sts_wr.mem[6][53]",
    "u_cmd_port.u_sts_wr.mem[6][54]",
    "u_cmd_port.u_sts_wr.mem[6][55]",
    "u_cmd_port.u_sts_wr.mem[6][56]",
    "u_cmd_port.u_sts_wr.mem[6][57]",
    "u_cmd_port.u_sts_wr.mem[6][58]",
    "u_cmd_port.u_sts_wr.mem[6][59]",
    "u_cmd_port.u_sts_wr.mem[6][60]",
    "u_cmd_port.u_sts_wr.mem[6][61]",
    "u_cmd_port.u_sts_wr.mem[6][62]",
    "u_cmd_port.u_sts_wr.mem[7][48]",
    "u_cmd_port.u_sts_wr.mem[7][49]",
    "u_cmd_port.u_sts_wr.mem[7][50]",
    "u_cmd_port.u_sts_wr.mem[7][51]",
    "u_cmd_port.u_sts_wr.mem[7][52]",
    "u_cmd_port.u_sts_wr.mem[7][53]",
    "u_cmd_port.u_sts_wr.mem[7][54]",
    "u_cmd_port.u_sts_wr.mem[7][55]",
    "u_cmd_port.u_sts_wr.mem[7][56]",
    "u_cmd_port.u_sts_wr.mem[7][57]",
    "u_cmd_port.u_sts_wr.mem[7][58]",
    "u_cmd_port.u_sts_wr.mem[7][59]",
    "u_cmd_port.u_sts_wr.mem[7][60]",
    "u_cmd_port.u_sts_wr.mem[7][61]",
    "u_cmd_port.u_sts_wr.mem[7][62]",
    "g_lane[0].u_lane.rst_q",
    "g_lane[0].u_lane.u_dense.y_valid",
    "g_lane[0].u_lane.u_sched.fma_ctrl[92]",
    "g_lane[0].u_lane.u_sched.word[10]",
    "g_lane[0].u_lane.u_sched.word[167]",
    "g_lane[0].u_lane.u_sched.word[16]",
    "g_lane[0].u_lane.u_sched.word[243]",
    "g_lane[0].u_lane.u_sched.x_regs_c0[26]",
    "g_lane[0].u_lane.u_sched.x_regs_c3[6]",
    "g_lane[0].u_lane.u_schur.out_q[2]",
    "g_lane[0].u_lane.u_schur.ready_q[0][0]",
    "g_lane[0].u_lane.u_schur.ready_q[1][0]",
    "g_lane[0].u_lane.u_schur.ready_q[4][2]",
    "u_asm_in.in_left[5]",
    "u_asm_out.turn[1]",
    "u_config.out_beats[6]",
]
reason = "The ECO adds its own cells (eco_pivot_*). The status FIFO registers (120) take the first-bad-pivot field in bits 62 to 48 of their write data, and the scan flops (16) that follow a new register in its chain take that register's output on their scan input."
