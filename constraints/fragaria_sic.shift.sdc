# clocks
# the chip's clock controller sends the scan clock to both clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk axi_clk}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan_en is not held by case analysis, because the tester switches it
# between shift and capture cycles, so its tree is timed like the scan inputs
set_input_delay {*}$scan -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports are held or ignored by the tester while it shifts; they
# take the same budget so that no path is left unconstrained
set functional_inputs [get_ports -filter "direction == input" {tx_ref_* rx_in_* coef_* s_axi_* core_rst_n axi_rst_n}]
set functional_outputs [get_ports -filter "direction == output" {rx_out_* coef_* s_axi_*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
