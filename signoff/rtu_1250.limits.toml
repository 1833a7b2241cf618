# The 1.25 GHz grade of rtu: the limits of rtu at an 800 ps core period, with
# the core port budgets at the same fraction of the period.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2                # per rail, with every SRAM at full read rate

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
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
input_ns = [0.0, 0.319]
output_ns = [0.0, 0.319]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cost_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pass_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "pass_out_*"
modes = ["func"]
output_ns = [0.0, 0.360]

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
# The die of rtu, 197.424 x 124.2 um (1.6:1), so that the grade takes the
# same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 24520.1
