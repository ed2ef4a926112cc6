set mode $::env(FLAT_MODE)
set corner $::env(CORNER)
set report_file $::env(FLAT_REPORT)
set top_out $::env(FLAT_TOP_OUT)
set partition_outs [dict create canceller_slice $::env(FLAT_SLICE_OUT) reference_unit $::env(FLAT_REFERENCE_OUT)]

# one corner a session, as sign-off times it
set suffix [dict get {SS {} TT _TT FF _FF} $corner]
foreach lib [concat $::env(LIB_FILES$suffix) $::env(SRAM_LIB_FILES)] {
  read_liberty $lib
}

# the final netlist of each level, as sign-off wrote it
read_verilog $top_out/layout/final.v
dict for {partition out} $partition_outs {
  read_verilog $out/layout/final.v
}
link_design fragaria_sic

set ::clock_tree_built 1
read_sdc constraints/fragaria_sic.$mode.sdc

# the SRAMs have a typical view only, so their delays take twice the
# derate, as inside the partitions
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# checks of the script itself: setup uncertainty raised by this much must
# make it fail, and so must a clock taken away from its registers
if {[info exists ::env(FLAT_TIGHTEN)] && $::env(FLAT_TIGHTEN) > 0} {
  set_clock_uncertainty -setup [expr {27 + $::env(FLAT_TIGHTEN)}] [all_clocks]
}
if {[info exists ::env(FLAT_REMOVE_CLOCK)] && $::env(FLAT_REMOVE_CLOCK) ne ""} {
  delete_clock [get_clocks $::env(FLAT_REMOVE_CLOCK)]
}

# extracted parasitics of every level, each partition's at each instance
read_spef $top_out/parasitics/$corner.spef
foreach inst [get_cells -filter "ref_name == canceller_slice || ref_name == reference_unit"] {
  set partition [get_property $inst ref_name]
  read_spef -path [get_full_name $inst] [dict get $partition_outs $partition]/parasitics/$corner.spef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_file.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file.paths
check_setup -verbose -unconstrained_endpoints > $report_file.setup

# clock arrival at every register of the hierarchy, the partitions' own
# included: skew and insertion delay of each clock from the late arrival of
# its rising edge at each register's clock pin
set clock_lines {}
set reached [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals [expr {$arrival - $edge}]
      dict set reached [get_full_name $pin] 1
    }
  }
  if {[llength $arrivals] == 0} {
    lappend clock_lines "FAIL clock $name $mode $corner: no register with a clock arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend clock_lines [format "clock %s %s %s: %d registers, skew %.1f ps, insertion delay %.1f, %.1f, %.1f ps (earliest, mean, latest)" \
    $name $mode $corner [llength $arrivals] [expr {$latest - $earliest}] $earliest $mean $latest]
}

# spare flops stand on no clock: they are named spare_* and their clock
# pin is tied low, and they are counted apart
set registers [all_registers -clock_pins -edge_triggered]
set unclocked 0
set spares 0
foreach pin $registers {
  if {[dict exists $reached [get_full_name $pin]]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set tied 0
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {$tied && [string match spare_* [get_name $cell]]} {
    incr spares
  } else {
    incr unclocked
  }
}
if {$unclocked > 0 || [llength $registers] == 0} {
  lappend clock_lines "FAIL clocks $mode $corner: $unclocked of [llength $registers] registers reached by no rising clock edge"
}
lappend clock_lines "clocks $mode $corner: $spares spare flops with their clock tied low left out"

# no path at all fails too, and so does a clock that could not be measured
set verdict PASS
if {$setup < 0 || $hold < 0 || $setup > 1e9 || $hold > 1e9} {
  set verdict FAIL
}
if {[lsearch -glob $clock_lines FAIL*] >= 0} {
  set verdict FAIL
}
set report [open $report_file w]
puts $report [format "%s flat %s %s: setup wns %.1f ps, hold wns %.1f ps" $verdict $mode $corner $setup $hold]
puts $report [join $clock_lines \n]
close $report
if {$verdict eq "FAIL"} {
  exit 1
}
