# Ifrane-NMC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # twice the 17,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # crossings between clk and ring_clk, asynchronous resets

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets

[[timing.port]]
name = ["req_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bc_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = ["spill_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench

[[goal]]
figure = "bench_nodes_per_kcycle"        # FIGURE nodes_per_kcycle: broadcasts per 1,000 cycles, workload
min = 4000

[[goal]]
figure = "bench_fills_per_kcycle"        # FIGURE fills_per_kcycle: fill lines accepted per 1,000 cycles
min = 1000

[[goal]]
figure = "bench_request_latency_cycles"  # FIGURE request_latency_cycles: uncontested, port to broadcast
max = 9

[[goal]]
figure = "bench_pop_latency_cycles"      # FIGURE pop_latency_cycles: uncontested, pop to return
max = 5
