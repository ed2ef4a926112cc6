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
max = 36

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 61500

# power of the whole block on the bench's workload at the typical corner,
# in both revisions: release 1.0 drew 106.8 mW (base) and 113.5 mW (final)
[[goal]]
figure = "power_mw"
max = 100.0
