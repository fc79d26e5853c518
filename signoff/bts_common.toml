# Sign-off settings of bts that release 1.1 and the 1.2 ECO share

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

# core reset into the command writer's synchronizer
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync"]
modes = ["func"]
reason = "the core's synchronized reset clears u_cmd_reset_sync on fab_clk as it asserts, and those two flops release it on fab_clk"

# command and status FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.*.wr_gray", "u_cmd_port.*.rd_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_port.*.clear_request", "u_cmd_port.*.clearing", "u_cmd_port.*.clearing_ready", "u_cmd_port.*.clear_hold", "u_cmd_port.*.u_sync_clearing.sync"]
reason = "four-phase clear handshake between the FIFO halves, one level signal a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_port.*.mem"]
reason = "FIFO words, read only under the synchronized Gray write pointer"
