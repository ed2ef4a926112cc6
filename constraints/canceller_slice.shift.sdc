# clocks
create_clock -name scan_clk -period 10000 [get_ports core_clk]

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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# timing views are written without the clock port's driver, because the
# timing model would count it into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port faces the top's registers or a block port and takes half the
# scan cycle, which covers the top's own budget of 4,000 ps and its route.
# scan_en is not held by case analysis, because the tester switches it
# between shift and capture cycles, so its tree is timed like any input
set half_cycle 5000
set_input_delay {*}$scan -max $half_cycle [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max $half_cycle [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
