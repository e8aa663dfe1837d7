# tarawera_ecr_143: the 7.0 ns speed grade, with the statement of work's other targets
kind = "block"
kit = "ihp-sg13g2"

# planned size of the statement of work; the size check allows 1.5 times it
cells = 105000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_fanout = 20
# crossings and reset release bounded by one core period
max_delay_ns = 7.0

# clocks by mode; setup uncertainty 3% of each period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample streams to and from the converter interface block
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# frequency word to and from the other instance
[[timing.port]]
name = "fw_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# APB3 on its own clock
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# throughput and latencies from the testbench
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_ref_to_cancel_cycles"
max = 24

# the outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3600000

# workload power at 7.0 ns: release 2.0's 105 mW goal at 8.0 ns, the same energy a cycle
[[goal]]
figure = "power_mw"
max = 120
