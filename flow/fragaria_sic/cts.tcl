source flow/fragaria_sic/setup.tcl
read_stage $results/5_place.odb 0
set block [ord::get_db_block]

# trees of core_clk and axi_clk; the partitions' core_clk pins are sinks
# whose insertion delay the tree builder reads from their timing views;
# the skew bound holds the port registers within 30 ps of the mean, and
# the sink slew keeps under 60 ps at the typical corner
set clock_skew_bound 25
set clock_sink_slew 50

# the partitions' trees are LVT, and a top tree of another threshold
# voltage meets them at the slow corner but not at the fast one: with RVT
# the AXI registers came 58 ps ahead of the slices' registers at the fast
# corner, in flat timing
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $clock_skew_bound -max_sink_slew $clock_sink_slew

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# mean late arrival at the clock pins of the given registers
proc mean_latency {registers} {
  set sum 0.0
  set count 0
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "mean_latency: no clock pins"
  }
  return [expr {$sum / $count}]
}

# core_clk registers that exchange paths with axi_clk registers
proc shared_registers {} {
  set registers {}
  foreach path [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks core_clk] -group_path_count 100000] {
    lappend registers [get_full_name [[get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks axi_clk] -group_path_count 100000] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]
  }
  return [get_cells [lsort -unique $registers]]
}

# the axi_clk tree drives only the AXI slave's 73 registers and comes out far
# shallower than the core_clk tree; its root is delayed until it meets the
# core_clk registers that exchange data with the slave
set shared [shared_registers]
set axi_registers [all_registers -clock axi_clk]
set axi_port_net [[$block findBTerm axi_clk] getNet]
set delay_cells {}
for {set step 0} {$step < 30} {incr step} {
  set core_latency [mean_latency $shared]
  set axi_latency [mean_latency $axi_registers]
  if {$core_latency - $axi_latency < 10.0} {
    break
  }
  lappend delay_cells [insert_buffer -net [$axi_port_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name axi_clock_delay -net_name axi_clock_delay]
  estimate_parasitics -placement
}
puts [format "axi_clk root delayed by %d buffers: mean arrival %.1f ps at %d axi_clk registers, %.1f ps at %d core_clk registers that share paths with them" \
  [llength $delay_cells] $axi_latency [llength $axi_registers] $core_latency [llength $shared]]
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
detailed_placement

# setup only: hold repair on estimated wires put in 3,400 buffers where the
# extracted wires need 2,300, and their delay cost the RX out ports their
# setup slack
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_clock_skew >> $reports/cts_latency.txt
report_slack cts
report_design_area > $reports/cts_area.txt
write_stage 6_cts
