source flow/common/setup.tcl

read_netlist $results/synth.v

# synthesized area: that of this netlist, or the cell area and flop count
# that SIZING_AREA names (the final revision's, for both revisions); the
# partitions' outlines are fixed and only print the estimate from it, and
# the top checks its logic column against it
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
if {[info exists ::env(SIZING_AREA)]} {
  set sizing [open $::env(SIZING_AREA)]
  set synthesized [read $sizing]
  close $sizing
  set cell_area [dict get $synthesized cells]
  set flops [dict get $synthesized flops]
}

# the scan stage swaps every flop for its larger scan twin
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set scan_growth [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "area with scan flops: cells %.1f um2 (%d flops add %.1f), macros %.1f um2" \
  $cell_area $flops $scan_growth $macro_area]

source flow/common/pins.tcl
source flow/$design/floorplan.tcl

report_design_area > $reports/floorplan_area.txt
write_stage 2_floorplan
