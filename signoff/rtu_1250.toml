include = "signoff/rtu_1250.limits.toml"
design = "design_1250.json"

# The 1.25 GHz grade, built with GRADE=1250 from the sources that make
# g1250-src assembles in build/g1250/src. The threshold swap's database is
# the released one. "-D final=..." judges another stage's database.
[vars]
final = "8_swap"

[files]
synth = "build/flow_1250/results/asap7/rtu/base/1_2_yosys.v"
odb = "build/flow_1250/results/asap7/rtu/base/$final.odb"
gds = "build/flow_1250/results/asap7/rtu/base/$final.gds"

# RESET ORDER RUN
# The bench allows twelve runs, all taken by the release's, so the run of
# the two resets at every spacing is a bench of its own on the ECO 1
# testbench, which make eco1-src writes.
[[extra_bench]]
top = "rtu_tb"
files = ["sim/fakeram7_64x256.sv", "build/eco1/src/tb/rtu_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_order +period_ns=0.8 +latency=17"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtu_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the functional ports in func alone. The scan ports
# get half a core period in func, where they carry no data, and the tester's
# fifth of the shift period in shift. In shift the functional ports keep the
# release's func budgets, because the shift constraints are shared with it.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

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
# directions, which gives eight VDD and six VSS bumps over this die. Each bump's
# 16 um pad feeds every M9 strap of its rail that lies wholly under it (two or
# three of the 2 um straps on a 6 um pitch), at five points 4 um apart along
# the strap. The lists are printed by scripts/bump_sources.tcl from the
# floorplan's straps.
[power]
workload = "test=workload,period_ns=0.8,latency=17"
sources.VDD = [
  ["M9", 23.080, 17.0], ["M9", 23.080, 21.0], ["M9", 23.080, 25.0], ["M9", 23.080, 29.0], ["M9", 23.080, 33.0],
  ["M9", 29.080, 17.0], ["M9", 29.080, 21.0], ["M9", 29.080, 25.0], ["M9", 29.080, 29.0], ["M9", 29.080, 33.0],
  ["M9", 23.080, 67.0], ["M9", 23.080, 71.0], ["M9", 23.080, 75.0], ["M9", 23.080, 79.0], ["M9", 23.080, 83.0],
  ["M9", 29.080, 67.0], ["M9", 29.080, 71.0], ["M9", 29.080, 75.0], ["M9", 29.080, 79.0], ["M9", 29.080, 83.0],
  ["M9", 71.080, 17.0], ["M9", 71.080, 21.0], ["M9", 71.080, 25.0], ["M9", 71.080, 29.0], ["M9", 71.080, 33.0],
  ["M9", 77.080, 17.0], ["M9", 77.080, 21.0], ["M9", 77.080, 25.0], ["M9", 77.080, 29.0], ["M9", 77.080, 33.0],
  ["M9", 71.080, 67.0], ["M9", 71.080, 71.0], ["M9", 71.080, 75.0], ["M9", 71.080, 79.0], ["M9", 71.080, 83.0],
  ["M9", 77.080, 67.0], ["M9", 77.080, 71.0], ["M9", 77.080, 75.0], ["M9", 77.080, 79.0], ["M9", 77.080, 83.0],
  ["M9", 119.080, 17.0], ["M9", 119.080, 21.0], ["M9", 119.080, 25.0], ["M9", 119.080, 29.0], ["M9", 119.080, 33.0],
  ["M9", 125.080, 17.0], ["M9", 125.080, 21.0], ["M9", 125.080, 25.0], ["M9", 125.080, 29.0], ["M9", 125.080, 33.0],
  ["M9", 131.080, 17.0], ["M9", 131.080, 21.0], ["M9", 131.080, 25.0], ["M9", 131.080, 29.0], ["M9", 131.080, 33.0],
  ["M9", 119.080, 67.0], ["M9", 119.080, 71.0], ["M9", 119.080, 75.0], ["M9", 119.080, 79.0], ["M9", 119.080, 83.0],
  ["M9", 125.080, 67.0], ["M9", 125.080, 71.0], ["M9", 125.080, 75.0], ["M9", 125.080, 79.0], ["M9", 125.080, 83.0],
  ["M9", 131.080, 67.0], ["M9", 131.080, 71.0], ["M9", 131.080, 75.0], ["M9", 131.080, 79.0], ["M9", 131.080, 83.0],
  ["M9", 173.080, 17.0], ["M9", 173.080, 21.0], ["M9", 173.080, 25.0], ["M9", 173.080, 29.0], ["M9", 173.080, 33.0],
  ["M9", 179.080, 17.0], ["M9", 179.080, 21.0], ["M9", 179.080, 25.0], ["M9", 179.080, 29.0], ["M9", 179.080, 33.0],
  ["M9", 173.080, 67.0], ["M9", 173.080, 71.0], ["M9", 173.080, 75.0], ["M9", 173.080, 79.0], ["M9", 173.080, 83.0],
  ["M9", 179.080, 67.0], ["M9", 179.080, 71.0], ["M9", 179.080, 75.0], ["M9", 179.080, 79.0], ["M9", 179.080, 83.0]
]
sources.VSS = [
  ["M9", 44.080, 42.0], ["M9", 44.080, 46.0], ["M9", 44.080, 50.0], ["M9", 44.080, 54.0], ["M9", 44.080, 58.0],
  ["M9", 50.080, 42.0], ["M9", 50.080, 46.0], ["M9", 50.080, 50.0], ["M9", 50.080, 54.0], ["M9", 50.080, 58.0],
  ["M9", 56.080, 42.0], ["M9", 56.080, 46.0], ["M9", 56.080, 50.0], ["M9", 56.080, 54.0], ["M9", 56.080, 58.0],
  ["M9", 44.080, 92.0], ["M9", 44.080, 96.0], ["M9", 44.080, 100.0], ["M9", 44.080, 104.0], ["M9", 44.080, 108.0],
  ["M9", 50.080, 92.0], ["M9", 50.080, 96.0], ["M9", 50.080, 100.0], ["M9", 50.080, 104.0], ["M9", 50.080, 108.0],
  ["M9", 56.080, 92.0], ["M9", 56.080, 96.0], ["M9", 56.080, 100.0], ["M9", 56.080, 104.0], ["M9", 56.080, 108.0],
  ["M9", 98.080, 42.0], ["M9", 98.080, 46.0], ["M9", 98.080, 50.0], ["M9", 98.080, 54.0], ["M9", 98.080, 58.0],
  ["M9", 104.080, 42.0], ["M9", 104.080, 46.0], ["M9", 104.080, 50.0], ["M9", 104.080, 54.0], ["M9", 104.080, 58.0],
  ["M9", 98.080, 92.0], ["M9", 98.080, 96.0], ["M9", 98.080, 100.0], ["M9", 98.080, 104.0], ["M9", 98.080, 108.0],
  ["M9", 104.080, 92.0], ["M9", 104.080, 96.0], ["M9", 104.080, 100.0], ["M9", 104.080, 104.0], ["M9", 104.080, 108.0],
  ["M9", 146.080, 42.0], ["M9", 146.080, 46.0], ["M9", 146.080, 50.0], ["M9", 146.080, 54.0], ["M9", 146.080, 58.0],
  ["M9", 152.080, 42.0], ["M9", 152.080, 46.0], ["M9", 152.080, 50.0], ["M9", 152.080, 54.0], ["M9", 152.080, 58.0],
  ["M9", 146.080, 92.0], ["M9", 146.080, 96.0], ["M9", 146.080, 100.0], ["M9", 146.080, 104.0], ["M9", 146.080, 108.0],
  ["M9", 152.080, 92.0], ["M9", 152.080, 96.0], ["M9", 152.080, 100.0], ["M9", 152.080, 104.0], ["M9", 152.080, 108.0]
]
