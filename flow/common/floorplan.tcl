source flow/common/setup.tcl

read_netlist $results/synth.v

# synthesized area, which sizes the outline: that of this netlist, or the
# cell area that SIZING_AREA names (the final revision's, for both)
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(SIZING_AREA)]} {
  set sizing [open $::env(SIZING_AREA)]
  set cell_area [dict get [read $sizing] cells]
  close $sizing
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

source flow/common/pins.tcl
source flow/$design/floorplan.tcl

report_design_area > $reports/floorplan_area.txt
write_stage 2_floorplan
