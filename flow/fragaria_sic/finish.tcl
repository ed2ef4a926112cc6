source flow/fragaria_sic/setup.tcl
read_stage $results/8_eco.odb
extract_routed $results/final.spef

report_slack finish
report_clock_latency > $reports/finish_clock.txt
report_clock_skew >> $reports/finish_clock.txt
report_clock_skew -hold >> $reports/finish_clock.txt
report_design_area > $reports/finish_area.txt

# the top's own cells, without taps, fillers and partitions
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $reports/finish_area.txt a]
puts $summary [format "top cells %d, %.1f um2" $cells $area]
close $summary
check_placement -verbose

# the database, the DEF that sign-off and the stream read, and the netlist
# without taps and fillers
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
