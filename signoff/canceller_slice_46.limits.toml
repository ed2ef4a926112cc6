kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
min = 8870
max = 9250

# power at 46.08 MS/s at the typical corner, in both revisions, on the
# bench's workload and on the full-scale workload: the 30.72 MS/s variant's
# 19.5 mW less its two SRAMs' fixed 3 mW, at 1.5 times the sample rate, plus
# 3 mW for each of the four SRAMs
[[goal]]
figure = "power_mw"
max = 32.25
