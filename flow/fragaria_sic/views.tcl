source flow/fragaria_sic/setup.tcl

# with timing_view set, the constraints are to leave out the clock ports'
# driving cells, which the model would count into every arc
set timing_view 1
read_stage $results/final.odb
read_spef $results/final.spef

set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

# the abstract keeps the real shapes of each layer; the blockages that kept
# the router out of the reserved M7 bands are left out of it, so that the
# bands stay open to the chip's own buses
if {$corner eq "SS"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $results/$design.lef
}
