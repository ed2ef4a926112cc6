kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["tx_ref_*", "rx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.99]
output_ns = [0.0, 0.99]

[[goal]]
figure = "bench_sample_cycles"
max = 24

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 61500

# power of the whole block at 46.08 MS/s at the typical corner, in both
# revisions, on the bench's workload and on the full-scale workload: the
# 30.72 MS/s variant's 100.0 mW less its 12 SRAMs' fixed 3 mW, at 1.5 times
# the sample rate, plus 3 mW for each of the 20 SRAMs
[[goal]]
figure = "power_mw"
max = 156.0
