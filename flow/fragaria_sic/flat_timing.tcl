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
set sram [get_lib_cells */fakeram*]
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

# in shift mode the top's ECO repairs hold with some inputs taken earlier
# than the constraints say; its own line gives the inputs and the margin
set margin_errors {}
if {$mode eq "shift"} {
  set eco [open flow/fragaria_sic/eco.tcl]
  set margin_found [regexp -all -inline -line \
    {^set_input_delay \{\*\}\[at_mean_arrival scan_clk\] -min (-?[0-9.]+) \[get_ports -filter "direction == input" \{([^\}]+)\}\]$} \
    [read $eco]]
  close $eco
  if {[llength $margin_found] != 3} {
    lappend margin_errors "the top's ECO holds [expr {[llength $margin_found] / 3}] early input delays in shift mode, not one"
  } else {
    lassign $margin_found -> margin_delay margin_patterns
    set margin_taken [expr {-$margin_delay}]
    set margin_ports [get_ports -filter "direction == input" $margin_patterns]
  }
  if {![info exists ::scan] || [lindex $::scan 2] ne "-reference_pin"} {
    lappend margin_errors "the shift constraints set no reference pin for the input delays"
  }
}

# check of the margin measure: a reference this much earlier must make it fail
set reference_early 0
if {[info exists ::env(FLAT_REFERENCE_EARLY)] && $::env(FLAT_REFERENCE_EARLY) > 0 && [info exists margin_ports] && [info exists ::scan]} {
  set reference_early $::env(FLAT_REFERENCE_EARLY)
  set_input_delay {*}$::scan -min [expr {-$reference_early}] $margin_ports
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

# hold margin of the early inputs: flat timing launches them from the
# register nearest the mean clock arrival over the whole hierarchy, which
# the constraints chose before the parasitics were read, and the top's ECO
# from the one nearest the mean over the top's own registers, with the
# partitions as timing views. The ECO picks its register at both corners at
# once and this session at its own, which can move the figure by some 3 ps.
set margin_lines {}
if {$mode eq "shift" && [llength $margin_errors] == 0} {
  set scan_clock [get_clocks scan_clk]
  set edge [sta::time_sta_ui [lindex [$scan_clock waveform] 0]]
  set partition_prefixes [lmap inst [get_cells -filter "ref_name == canceller_slice || ref_name == reference_unit"] {
    string cat [get_full_name $inst] /
  }]
  set hierarchy_middles {}
  set top_arrivals [dict create]
  set register_late [dict create]
  foreach pin [all_registers -rise_clock $scan_clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      continue
    }
    set middle [expr {($early + $late) / 2 - $edge}]
    set early [expr {$early - $edge}]
    lappend hierarchy_middles $middle
    set name [get_full_name $pin]
    dict set register_late [get_full_name [get_cells -of_objects $pin]] [expr {$late - $edge}]
    set inside 0
    foreach prefix $partition_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set top_arrivals $name [list $middle $early]
    }
  }

  # the hierarchy's mean must be the one that the constraints compute
  set hierarchy_mean [expr {[tcl::mathop::+ 0.0 {*}$hierarchy_middles] / max(1, [llength $hierarchy_middles])}]
  set constraints_mean [mean_clock_arrival scan_clk]
  if {[dict size $top_arrivals] == 0 || abs($hierarchy_mean - $constraints_mean) > 0.05} {
    lappend margin_errors [format "mean arrival %.2f ps over %d registers against %.2f ps from the constraints, %d of the top's own" \
      $hierarchy_mean [llength $hierarchy_middles] $constraints_mean [dict size $top_arrivals]]
  }
}
if {$mode eq "shift" && [llength $margin_errors] == 0} {
  set top_mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pair [dict values $top_arrivals] {lindex $pair 0}]] / [dict size $top_arrivals]}]
  set top_reference {}
  set nearest 1e9
  dict for {name pair} $top_arrivals {
    if {abs([lindex $pair 0] - $top_mean) < $nearest} {
      set nearest [expr {abs([lindex $pair 0] - $top_mean)}]
      set top_reference $name
      lassign $pair top_middle top_early
    }
  }
  set flat_reference [lindex $::scan 3]
  set flat_early [expr {[get_property $flat_reference arrival_min_rise] - $edge}]
  set flat_middle [expr {([get_property $flat_reference arrival_min_rise] + [get_property $flat_reference arrival_max_rise]) / 2 - $edge}]
  set margin_need [expr {$top_early - $flat_early + $reference_early}]

  set capture_late {}
  set gates 0
  foreach endpoint [get_fanout -from $margin_ports -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $register_late $cell]} {
      lappend capture_late [dict get $register_late $cell]
    } else {
      incr gates
    }
  }

  set input_ends [find_timing_paths -from $margin_ports -path_delay min -group_path_count 1]
  report_checks -from $margin_ports -path_delay min -format full_clock_expanded >> $report_file.paths
  if {[llength $input_ends] == 0 || [llength $capture_late] == 0} {
    lappend margin_errors "no hold path from $margin_patterns"
  } else {
    set input_hold [get_property [lindex $input_ends 0] slack]
    set verdict_word [expr {$margin_need > $margin_taken && $input_hold < 0 ? "FAIL margin" : "margin"}]
    lappend margin_lines [format "%s %s %s: %s need %.1f ps against %s ps taken in the top's ECO, hold wns %.1f ps on them" \
      $verdict_word $mode $corner $margin_patterns $margin_need $margin_taken $input_hold]
    if {$reference_early > 0} {
      lappend margin_lines [format "margin %s %s: reference taken %s ps earlier to check the check" $mode $corner $reference_early]
    }
    lappend margin_lines [format "margin %s %s: top alone, reference %s at %.1f ps early, %.1f ps middle, mean %.1f ps over %d registers" \
      $mode $corner $top_reference $top_early $top_middle $top_mean [dict size $top_arrivals]]
    lappend margin_lines [format "margin %s %s: hierarchy, reference %s at %.1f ps early, %.1f ps middle, mean %.1f ps over %d registers" \
      $mode $corner [get_full_name $flat_reference] $flat_early $flat_middle $hierarchy_mean [llength $hierarchy_middles]]
    lappend margin_lines [format "margin %s %s: %d registers capture them, clocked at %.1f, %.1f, %.1f ps late (earliest, mean, latest), and %d clock %s" \
      $mode $corner [llength $capture_late] [tcl::mathfunc::min {*}$capture_late] \
      [expr {[tcl::mathop::+ {*}$capture_late] / [llength $capture_late]}] [tcl::mathfunc::max {*}$capture_late] \
      $gates [expr {$gates == 1 ? "gate" : "gates"}]]
  }
}
foreach error $margin_errors {
  lappend margin_lines "FAIL margin $mode $corner: $error"
}

# no path at all fails too, and so does a clock that could not be measured
set verdict PASS
if {$setup < 0 || $hold < 0 || $setup > 1e9 || $hold > 1e9} {
  set verdict FAIL
}
if {[lsearch -glob [concat $clock_lines $margin_lines] FAIL*] >= 0} {
  set verdict FAIL
}
set report [open $report_file w]
puts $report [format "%s flat %s %s: setup wns %.1f ps, hold wns %.1f ps" $verdict $mode $corner $setup $hold]
puts $report [join [concat $clock_lines $margin_lines] \n]
close $report
if {$verdict eq "FAIL"} {
  exit 1
}
