# The first ECO on the released block keeps every limit of rtu.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2                # per rail, with 2.0 mW for each SRAM

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORT BUDGETS
[[timing.port]]
name = "cu_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "cost_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pass_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "pass_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_candidate_cycles"      # mean cycles per 32x32 candidate, workload run
max = 128

[[goal]]
figure = "bench_latency_cycles"        # last buffer read to cost at the port
max = 29

# OUTLINE
# Fixed at RTL freeze from the first full pass: a die of 197.424 x 124.2 um
# (1.6:1, 54% starting utilization of cells and SRAMs over the core).
[[goal]]
figure = "die_area_um2"
max = 24520.1
