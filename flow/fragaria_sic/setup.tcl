set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

# from the clock tree on, the top's stages time the slow corner and the
# fast one in one session, and a stage that names CORNER times that alone;
# the partitions bring a timing view of each corner
set corner_suffix {slow {} typical _TT fast _FF}
set corner_names {SS slow TT typical FF fast}
if {[info exists ::env(CORNER)]} {
  set corners [list [dict get $corner_names $::env(CORNER)]]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  foreach lib [concat $::env(LIB_FILES$suffix) $::env(MACRO_LIB_FILES$suffix)] {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFH*

# as at placement, repairs take no SLVT cells, which are held to 28% of all
set_dont_use *_ASAP7_75t_SL

proc read_stage {odb {tree_built 1}} {
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/fragaria_sic/estimates.tcl
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::results/$name.v
}

# worst setup and hold slack over both corners, and the paths behind them
proc report_slack {stage} {
  report_worst_slack -max > $::reports/${stage}_slack.txt
  report_tns -max >> $::reports/${stage}_slack.txt
  report_worst_slack -min >> $::reports/${stage}_slack.txt
  report_tns -min >> $::reports/${stage}_slack.txt
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::reports/${stage}_hold.txt
}

# parasitics of the routed top for the timer, at every corner of the
# session; the platform has one set of extraction rules
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
