# partition budgets: ports facing a block port take its budget plus 60 ps
# for the top's buffer and route, the others half the cycle
[[timing.port]]
name = "tx_ref_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "basis_*"
modes = ["func"]
output_ns = [0.0, 0.4521]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.4521]
output_ns = [0.0, 0.4521]

[[timing.port]]
name = ["core_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4521]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4521]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/reference_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reference_unit.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "the register bus carries 16 data bits for every register, and the reference unit's widest register (a tap) has 12"
