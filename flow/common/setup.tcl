set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

# slow corner unless a stage names another; from the clock tree on, the
# stages time the slow and the fast corner in one session; a level whose
# macros have a view for each corner names them in MACRO_LIB_FILES_FF
proc corner_libraries {corner} {
  set cells $::env(LIB_FILES)
  if {$corner ne "SS"} {
    set cells $::env(LIB_FILES_$corner)
  }
  set macros $::env(MACRO_LIB_FILES)
  if {$corner ne "SS" && [info exists ::env(MACRO_LIB_FILES_$corner)] && $::env(MACRO_LIB_FILES_$corner) ne ""} {
    set macros $::env(MACRO_LIB_FILES_$corner)
  }
  return [concat $cells $macros]
}
if {[info exists ::env(TIMING_CORNERS)]} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner SS
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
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

  # a level's own layers and wire values
  if {[file exists flow/$::design/estimates.tcl]} {
    source flow/$::design/estimates.tcl
  }
}

# the functional constraints, which the layout is timed with, hold scan_en
# constant and leave the slews of its tree unjudged; slew and load repairs
# take it as a plain net
proc repair_limits {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  read_sdc $::env(SDC_FILE)
}

proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_sdc $::env(SDC_FILE)
  return $count
}

# parasitics extracted from the routed wires and read back by the timer;
# the constraints are read again on them, as sign-off reads them, so that
# the port budgets count from the register nearest the mean arrival with
# these wires, and the parasitics once more after the constraints' loads
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
  read_sdc $::env(SDC_FILE)
  read_spef $::results/$name.spef
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog -remove_cells {TAPCELL*} $::results/$name.v
}
