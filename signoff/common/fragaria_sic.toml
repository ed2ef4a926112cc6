# budgets that the specification adds to the locked ones: resets, scan
# ports, shift mode, drivers and loads
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4521]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.9042]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/fragaria_sic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fragaria_sic.shift.sdc"]

[[macro]]
name = "canceller_slice"
lef = "$slice/canceller_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/canceller_slice_SS.lib", typical = "$slice/canceller_slice_TT.lib", fast = "$slice/canceller_slice_FF.lib" }
report = "$slice_run/report.json"

[[macro]]
name = "reference_unit"
lef = "$reference/reference_unit.lef"
gds = "$reference/final.gds"
lib = { slow = "$reference/reference_unit_SS.lib", typical = "$reference/reference_unit_TT.lib", fast = "$reference/reference_unit_FF.lib" }
report = "$reference_run/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "coef_data[59]", "coef_data[60]", "coef_data[61]", "coef_data[62]", "coef_data[63]"]
reason = "the registers hold at most 16 bits, so the upper half of the AXI write data is ignored, and bits 63 to 59 of a coefficient word are reserved"
