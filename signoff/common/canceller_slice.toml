# partition budgets: ports facing a block port take its budget plus 60 ps
# for the top's buffer and route, the others half the cycle
[[timing.port]]
name = "rx_in_data*"
modes = ["func"]
input_ns = [0.0, 0.47]

# the strobe fans out to all four slices from one block port
[[timing.port]]
name = "rx_in_strobe"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["op_*", "cw_*"]
modes = ["func"]
input_ns = [0.0, 0.4521]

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
sdc = ["constraints/canceller_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canceller_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"
