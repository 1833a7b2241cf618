include = "signoff/rtu.limits.toml"
design = "design.json"

# The ECO stage's views are the final ones. "-D final=6_final" judges the
# routed design as it was before the ECO.
[vars]
final = "7_eco"

[files]
synth = "build/flow/results/asap7/rtu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rtu/base/$final.odb"
gds = "build/flow/results/asap7/rtu/base/$final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the functional ports in func alone. The scan ports
# get half a core period in func, where they carry no data, and the tester's
# fifth of the shift period in shift. The functional ports keep their func
# budgets against the shift clocks.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops and stitches the chains after global placement, so the RTL has the scan ports but no chains."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously at the pins and released through a two-stage reset synchronizer in their own domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.reset_echo"]
reason = "The APB request and the echo of the core reset flag are levels of a four-phase handshake, each taken into the core domain by an rtu_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.reset_flag"]
reason = "The acknowledge and the core reset flag are levels of a four-phase handshake, each taken into the APB domain by an rtu_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write*", "u_apb.request_addr*", "u_apb.request_wdata*"]
reason = "The request fields are held while the request is up and are loaded into the core's command register only under the synchronized request. The wildcards take in the copies that the flow makes of a field register with many sinks."

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata*", "u_regs.response_error*"]
reason = "The response fields are held while the acknowledge is up and are loaded into the APB read data and error registers only under the synchronized acknowledge or reset flag."

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is tied by the tester for a whole test session and is low in functional operation."

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is low in functional operation and changes only between shift and functional operation."

# NETLIST EXCEPTIONS
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "The lockup latch on chain 0 holds the last apb_clk flop's scan data for half a cycle, so the first core_clk flop sees no hold race in shift."

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot", "apb_pstrb", "apb_pwdata"]
reason = "The slave starts an access on apb_psel alone, ignores the protection type, and keeps only apb_pstrb[0] and apb_pwdata[4:0] because every writable register bit lies in byte 0."

# POWER
# The chip's bumps stand on a 50 um pitch for each rail, VDD at (25 + 50i,
# 25 + 50j) um from the die's origin and VSS offset from them by 25 um in both
# directions, which gives eight VDD and six VSS bumps over this die. Each bump
# is taken onto the nearest M9 strap of its rail (the straps of one rail stand
# 21.6 um apart, so it moves by at most 10.8 um) and feeds that strap at five
# points, 4 um apart, under its 16 um pad. One line below is one bump.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 29.88, 17.0], ["M9", 29.88, 21.0], ["M9", 29.88, 25.0], ["M9", 29.88, 29.0], ["M9", 29.88, 33.0],
  ["M9", 73.08, 17.0], ["M9", 73.08, 21.0], ["M9", 73.08, 25.0], ["M9", 73.08, 29.0], ["M9", 73.08, 33.0],
  ["M9", 116.28, 17.0], ["M9", 116.28, 21.0], ["M9", 116.28, 25.0], ["M9", 116.28, 29.0], ["M9", 116.28, 33.0],
  ["M9", 181.08, 17.0], ["M9", 181.08, 21.0], ["M9", 181.08, 25.0], ["M9", 181.08, 29.0], ["M9", 181.08, 33.0],
  ["M9", 29.88, 67.0], ["M9", 29.88, 71.0], ["M9", 29.88, 75.0], ["M9", 29.88, 79.0], ["M9", 29.88, 83.0],
  ["M9", 73.08, 67.0], ["M9", 73.08, 71.0], ["M9", 73.08, 75.0], ["M9", 73.08, 79.0], ["M9", 73.08, 83.0],
  ["M9", 116.28, 67.0], ["M9", 116.28, 71.0], ["M9", 116.28, 75.0], ["M9", 116.28, 79.0], ["M9", 116.28, 83.0],
  ["M9", 181.08, 67.0], ["M9", 181.08, 71.0], ["M9", 181.08, 75.0], ["M9", 181.08, 79.0], ["M9", 181.08, 83.0]
]
sources.VSS = [
  ["M9", 48.28, 42.0], ["M9", 48.28, 46.0], ["M9", 48.28, 50.0], ["M9", 48.28, 54.0], ["M9", 48.28, 58.0],
  ["M9", 91.48, 42.0], ["M9", 91.48, 46.0], ["M9", 91.48, 50.0], ["M9", 91.48, 54.0], ["M9", 91.48, 58.0],
  ["M9", 156.28, 42.0], ["M9", 156.28, 46.0], ["M9", 156.28, 50.0], ["M9", 156.28, 54.0], ["M9", 156.28, 58.0],
  ["M9", 48.28, 92.0], ["M9", 48.28, 96.0], ["M9", 48.28, 100.0], ["M9", 48.28, 104.0], ["M9", 48.28, 108.0],
  ["M9", 91.48, 92.0], ["M9", 91.48, 96.0], ["M9", 91.48, 100.0], ["M9", 91.48, 104.0], ["M9", 91.48, 108.0],
  ["M9", 156.28, 92.0], ["M9", 156.28, 96.0], ["M9", 156.28, 100.0], ["M9", 156.28, 104.0], ["M9", 156.28, 108.0]
]
