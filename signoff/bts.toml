# Sign-off configuration of bts
include = ["signoff/bts.limits.toml", "signoff/bts_power.toml"]
design = "design.json"

[files]
synth = "build/synth/bts.v"
def = "build/final/bts.def"
gds = "build/final/bts.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets where the specification gives none: the scan ports in both
# modes, as the constraints set them for the tester, and the functional ports
# in shift, which keep their functional budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["asm_in_*", "asm_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

[[timing.port]]
name = ["cmd_in_*", "sts_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin clears only its own domain's reset synchronizer, which releases on that domain's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode replaces each reset synchronizer's output by its raw pin, which the tester holds inactive through shift"

# command and status FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.*.wr_gray", "u_cmd_port.*.rd_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.*.clear_request", "u_cmd_port.*.clearing", "u_cmd_port.*.clearing_ready", "u_cmd_port.*.u_sync_clearing.sync"]
reason = "four-phase clear handshake between the FIFO halves, one level signal a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_port.*.mem"]
reason = "FIFO words, read only under the synchronized Gray write pointer"

# registers the rtl check could not pair by name
# In the whole run of commit 577a72b the rtl check found 501 registers whose next
# states it could not pair with the RTL's from arbitrary start states: the FMA
# register files (their upper write-address bits are kept registers,
# fma_ctrl[72], [73], [112] and [113], which the RTL reader folds to 0 since the
# schedule never sets them) and 21 registers of the dense sequencer. The final
# netlist is proved equal to the RTL at every output with registers free
# (tools/equiv), and the check's random runs cover what these registers feed.
[[retimed]]
registers = ["*u_lane.u_dense.*", "*u_lane.u_regs_f1.*", "*u_lane.u_regs_f2.*", "*u_lane.rc_wb*"]
reason = "upper write-address bits kept as registers that the RTL folds to 0, and dense-sequencer registers not paired from arbitrary states; the final netlist is proved equal to the RTL at every output with registers free"
