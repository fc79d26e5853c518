# Sign-off configuration of bts
include = "signoff/bts.limits.toml"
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

# Feed points where the chip's M8 straps are assumed to cross the block's M7
# supply straps, as the integration notes state: VDD at y = 10.8 + 21.6k um and
# VSS at y = 21.6 + 21.6k um, each landing on every M7 strap of its own net
# (VSS at x = 6.48 + 21.6k um, VDD 0.672 um east of it). One line is one M8
# strap over the outline of the one-lane floorplan (die 231.8 x 145.0 um).
[power]
sources.VDD = [
    ["M7", 7.152, 10.8], ["M7", 28.752, 10.8], ["M7", 50.352, 10.8], ["M7", 71.952, 10.8], ["M7", 93.552, 10.8], ["M7", 115.152, 10.8], ["M7", 136.752, 10.8], ["M7", 158.352, 10.8], ["M7", 179.952, 10.8], ["M7", 201.552, 10.8], ["M7", 223.152, 10.8],
    ["M7", 7.152, 32.4], ["M7", 28.752, 32.4], ["M7", 50.352, 32.4], ["M7", 71.952, 32.4], ["M7", 93.552, 32.4], ["M7", 115.152, 32.4], ["M7", 136.752, 32.4], ["M7", 158.352, 32.4], ["M7", 179.952, 32.4], ["M7", 201.552, 32.4], ["M7", 223.152, 32.4],
    ["M7", 7.152, 54.0], ["M7", 28.752, 54.0], ["M7", 50.352, 54.0], ["M7", 71.952, 54.0], ["M7", 93.552, 54.0], ["M7", 115.152, 54.0], ["M7", 136.752, 54.0], ["M7", 158.352, 54.0], ["M7", 179.952, 54.0], ["M7", 201.552, 54.0], ["M7", 223.152, 54.0],
    ["M7", 7.152, 75.6], ["M7", 28.752, 75.6], ["M7", 50.352, 75.6], ["M7", 71.952, 75.6], ["M7", 93.552, 75.6], ["M7", 115.152, 75.6], ["M7", 136.752, 75.6], ["M7", 158.352, 75.6], ["M7", 179.952, 75.6], ["M7", 201.552, 75.6], ["M7", 223.152, 75.6],
    ["M7", 7.152, 97.2], ["M7", 28.752, 97.2], ["M7", 50.352, 97.2], ["M7", 71.952, 97.2], ["M7", 93.552, 97.2], ["M7", 115.152, 97.2], ["M7", 136.752, 97.2], ["M7", 158.352, 97.2], ["M7", 179.952, 97.2], ["M7", 201.552, 97.2], ["M7", 223.152, 97.2],
    ["M7", 7.152, 118.8], ["M7", 28.752, 118.8], ["M7", 50.352, 118.8], ["M7", 71.952, 118.8], ["M7", 93.552, 118.8], ["M7", 115.152, 118.8], ["M7", 136.752, 118.8], ["M7", 158.352, 118.8], ["M7", 179.952, 118.8], ["M7", 201.552, 118.8], ["M7", 223.152, 118.8],
    ["M7", 7.152, 140.4], ["M7", 28.752, 140.4], ["M7", 50.352, 140.4], ["M7", 71.952, 140.4], ["M7", 93.552, 140.4], ["M7", 115.152, 140.4], ["M7", 136.752, 140.4], ["M7", 158.352, 140.4], ["M7", 179.952, 140.4], ["M7", 201.552, 140.4], ["M7", 223.152, 140.4],
]
sources.VSS = [
    ["M7", 6.480, 21.6], ["M7", 28.080, 21.6], ["M7", 49.680, 21.6], ["M7", 71.280, 21.6], ["M7", 92.880, 21.6], ["M7", 114.480, 21.6], ["M7", 136.080, 21.6], ["M7", 157.680, 21.6], ["M7", 179.280, 21.6], ["M7", 200.880, 21.6], ["M7", 222.480, 21.6],
    ["M7", 6.480, 43.2], ["M7", 28.080, 43.2], ["M7", 49.680, 43.2], ["M7", 71.280, 43.2], ["M7", 92.880, 43.2], ["M7", 114.480, 43.2], ["M7", 136.080, 43.2], ["M7", 157.680, 43.2], ["M7", 179.280, 43.2], ["M7", 200.880, 43.2], ["M7", 222.480, 43.2],
    ["M7", 6.480, 64.8], ["M7", 28.080, 64.8], ["M7", 49.680, 64.8], ["M7", 71.280, 64.8], ["M7", 92.880, 64.8], ["M7", 114.480, 64.8], ["M7", 136.080, 64.8], ["M7", 157.680, 64.8], ["M7", 179.280, 64.8], ["M7", 200.880, 64.8], ["M7", 222.480, 64.8],
    ["M7", 6.480, 86.4], ["M7", 28.080, 86.4], ["M7", 49.680, 86.4], ["M7", 71.280, 86.4], ["M7", 92.880, 86.4], ["M7", 114.480, 86.4], ["M7", 136.080, 86.4], ["M7", 157.680, 86.4], ["M7", 179.280, 86.4], ["M7", 200.880, 86.4], ["M7", 222.480, 86.4],
    ["M7", 6.480, 108.0], ["M7", 28.080, 108.0], ["M7", 49.680, 108.0], ["M7", 71.280, 108.0], ["M7", 92.880, 108.0], ["M7", 114.480, 108.0], ["M7", 136.080, 108.0], ["M7", 157.680, 108.0], ["M7", 179.280, 108.0], ["M7", 200.880, 108.0], ["M7", 222.480, 108.0],
    ["M7", 6.480, 129.6], ["M7", 28.080, 129.6], ["M7", 49.680, 129.6], ["M7", 71.280, 129.6], ["M7", 92.880, 129.6], ["M7", 114.480, 129.6], ["M7", 136.080, 129.6], ["M7", 157.680, 129.6], ["M7", 179.280, 129.6], ["M7", 200.880, 129.6], ["M7", 222.480, 129.6],
]
