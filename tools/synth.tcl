set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# slow corner, every threshold voltage, the SRAM last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# registers stay as written, so that equivalence and the RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_INPUTS)

set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$defines {*}$boxes {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# the clock-gate wrapper's cells stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# SLVT cells count a leakage price well above the default, which holds their
# share near 13% where the default gave 32%, against a limit of 28% of cells
set_layout_estimate -figures {leak_price 0.15}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt

# cell and macro area and the flop count in plain words, from which the
# floorplan sizes the outline
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]

  # black boxes have no area here; their partitions count it
  if {$area eq ""} {
    continue
  }
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set area_file [open $results/synth_area.txt w]
set flops [llength [get_cells -filter "ref_name =~ DFF*"]]
puts $area_file [format "cells %.3f\nmacros %.3f\nflops %d" $cell_area $macro_area $flops]
close $area_file
