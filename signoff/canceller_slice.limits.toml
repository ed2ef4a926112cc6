kind = "block"
kit = "asap7"
cells = 44000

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
min = 8870
max = 9250

# power on the bench's workload at the typical corner, in both revisions:
# release 1.0 drew 18.9 mW (base) and 20.4 mW (final)
[[goal]]
figure = "power_mw"
max = 19.5
