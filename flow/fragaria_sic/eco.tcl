source flow/fragaria_sic/setup.tcl
read_stage $results/7_route.odb
extract_routed $results/7_route.spef
report_slack eco_before

# one round of repair on the extracted wires, the only hold repair of the
# flow: the repaired cells are placed in the gaps that the fillers leave,
# and only the nets that they touch are routed again
remove_fillers
global_route -start_incremental
repair_timing -setup

# only the ends under the margin get buffers (HOLD_REPAIR_ARGS). Padding
# the ends that met it narrowly put buffers on most RX out ports, whose
# hold the timer here reads 22 ps under sign-off's figure. The margin of
# 8 ps covers the ends where it reads up to 4 ps over sign-off's, inputs
# and paths from core_clk to axi_clk.
# Flat timing launches the inputs from the register nearest the mean arrival
# over the whole hierarchy. Since release 1.3 the slices' gated coefficient
# slots sit early in their trees and put that register 20 to 30 ps ahead of
# the top's own, so every data input is repaired as if it came 35 ps
# earlier (make flat-timing measures the need in shift mode)
set core_inputs [get_ports -filter "direction == input" {tx_ref_* rx_in_* coef_* core_rst_n scan_in[20] scan_in[21] scan_in[22]}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n scan_in[23]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -35 $core_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min -35 $axi_inputs
repair_timing -hold -hold_margin 8 {*}$::env(HOLD_REPAIR_ARGS)

# shift mode times the functional inputs from the mean arrival of every
# register, some 8 ps ahead of the AXI slave's own, so its hold is repaired
# as well; the shift constraints are read over the functional ones, whose
# case analysis on scan_en stays (its tree here meets hold with room), until
# the functional ones are read again
read_sdc constraints/$design.shift.sdc

# flat timing launches these inputs from the register nearest the mean arrival
# over the whole hierarchy, picked before its parasitics are read, which in
# release 1.3 is up to 29 ps ahead of the top's own (10 to 12 ps in release
# 1.1), so they are repaired as if they came 35 ps earlier
set_input_delay {*}[at_mean_arrival scan_clk] -min -35 [get_ports -filter "direction == input" {s_axi_* coef_* core_rst_n scan_in*}]
repair_timing -hold -hold_margin 8 {*}$::env(HOLD_REPAIR_ARGS)
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

extract_routed $results/8_eco.spef
report_slack eco
write_stage 8_eco
