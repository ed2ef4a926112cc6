kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0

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
min = 8880
max = 9250

# power on the bench's workload at the typical corner, in both revisions:
# release 1.0 drew 27.6 mW (base) and 27.9 mW (final)
[[goal]]
figure = "power_mw"
max = 19.0
