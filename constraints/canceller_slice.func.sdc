# clocks
create_clock -name core_clk -period 904.2 [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs of either variant have only a typical timing view, so their
# delays take twice the derate
set sram [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# drivers and loads; on the routed top an rx_out pin meets at most 1.7 fF
# (1.2 fF of route to the top's port buffer and 0.5 fF of its input), so
# the 4 fF that every output carries covers it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# timing views are written without the clock port's driver, because the
# timing model would count it into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# scan_en is low outside test, which holds every scan mux and every clock
# gate's test enable in functional mode
set_case_analysis 0 [get_ports scan_en]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ports facing the block's own ports take its budget plus 60 ps for the
# top's port buffer, the route to the pin and the offset of this clock tree
# from the top's mean arrival
set top_route 60

# rx in and rx out; the strobe reaches all four slices from one block port
# through the top's buffer tree, which takes about 90 ps more
set strobe_tree 90
set_input_delay {*}$core -max [expr {410 + $top_route}] [get_ports rx_in_data*]
set_input_delay {*}$core -max [expr {410 + $top_route + $strobe_tree}] [get_ports rx_in_strobe]
set_input_delay {*}$core -min 0 [get_ports rx_in_*]
set_output_delay {*}$core -max [expr {450 + $top_route}] [get_ports rx_out_*]
set_output_delay {*}$core -min 0 [get_ports rx_out_*]

# ports between the top's registers and the slice's split the cycle
set half_cycle 452.1

# broadcast operands and coefficient writes
set_input_delay {*}$core -max $half_cycle [get_ports {op_* cw_*}]
set_input_delay {*}$core -min 0 [get_ports {op_* cw_*}]

# reset and scan
set_input_delay {*}$core -max $half_cycle [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n scan_en scan_in*}]
set_output_delay {*}$core -max $half_cycle [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
