# clocks
create_clock -name core_clk -period 904.2 [get_ports core_clk]

# axi_clk is divided from core_clk in the chip's clock controller, so its
# source lies outside the block and no path leads from one port to the other
create_generated_clock -name axi_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock ports arrive on separate nets with up to 20 ps of skew
# between them, which chip integration guarantees and paths between the
# clocks carry on top of the usual uncertainty
set port_skew 20
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {27 + $port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + $port_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# timing views are written without the clock ports' drivers, because the
# timing model would count them into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk axi_clk}]
}

# scan_en is low outside test, which holds every scan mux and every clock
# gate's test enable in functional mode
set_case_analysis 0 [get_ports scan_en]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# tx reference and rx in
set_input_delay {*}$core -max 410 [get_ports {tx_ref_* rx_in_*}]
set_input_delay {*}$core -min 0 [get_ports {tx_ref_* rx_in_*}]

# rx out
set_output_delay {*}$core -max 450 [get_ports rx_out_*]
set_output_delay {*}$core -min 0 [get_ports rx_out_*]

# coefficient write
set coef_inputs [get_ports -filter "direction == input" coef_*]
set coef_outputs [get_ports -filter "direction == output" coef_*]
set_input_delay {*}$core -max 450 $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs
set_output_delay {*}$core -max 450 $coef_outputs
set_output_delay {*}$core -min 0 $coef_outputs

# axi4-lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 990 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 990 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets come from registers in the chip's reset controller and take half
# of their clock's cycle
set_input_delay {*}$core -max 452.1 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi -max 904.2 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# scan ports carry no data while scan_en is low; they are timed on the clock
# of their chain at a third of the cycle, which leaves the route to the
# partitions room within their half cycle
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core -max 300 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 600 [get_ports {scan_in[23]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$axi -max 600 [get_ports {scan_out[23]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[23]}]
