# clocks
# the chip's clock controller sends the scan clock to both clock ports over
# their own nets, so the copy at axi_clk is a clock of its own with the
# ports' skew between the two, as in functional mode
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_generated_clock -name scan_axi_clk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set port_skew 20
foreach {launch capture} {scan_clk scan_axi_clk scan_axi_clk scan_clk} {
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

# budgets from the mean clock arrival of each port's clock
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_axi [at_mean_arrival scan_axi_clk]

# scan_en is not held by case analysis, because the tester switches it
# between shift and capture cycles, so its tree is timed like the scan inputs
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$scan -max 4000 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$scan -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$scan -max 4000 $core_scan_out
set_output_delay {*}$scan -min 0 $core_scan_out
set_input_delay {*}$scan_axi -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$scan_axi -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$scan_axi -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$scan_axi -min 0 [get_ports {scan_out[23]}]

# functional ports are held or ignored by the tester while it shifts; they
# take the same budget on their own port's clock, so that no path is left
# unconstrained
set core_inputs [get_ports -filter "direction == input" {tx_ref_* rx_in_* coef_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {rx_out_* coef_*}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$scan -max 4000 $core_inputs
set_input_delay {*}$scan -min 0 $core_inputs
set_output_delay {*}$scan -max 4000 $core_outputs
set_output_delay {*}$scan -min 0 $core_outputs
set_input_delay {*}$scan_axi -max 4000 $axi_inputs
set_input_delay {*}$scan_axi -min 0 $axi_inputs
set_output_delay {*}$scan_axi -max 4000 $axi_outputs
set_output_delay {*}$scan_axi -min 0 $axi_outputs
