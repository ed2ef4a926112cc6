set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

# slow corner unless a stage names another
set corner_libs $::env(LIB_FILES)
if {[info exists ::env(CORNER)] && $::env(CORNER) ne "SS"} {
  set corner_libs $::env(LIB_FILES_$::env(CORNER))
}
foreach lib [concat $corner_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# scan flops may be resized once the scan stage has put them in
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFH*

proc read_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::design
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_stage {odb} {
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M5 -clock M2-M5
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog -remove_cells {TAPCELL*} $::results/$name.v
}
