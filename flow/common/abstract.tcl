source flow/common/setup.tcl

# the timing view leaves out the clock port's driver, which it would count
# into every arc
set timing_view 1
read_stage $results/5_place.odb
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
