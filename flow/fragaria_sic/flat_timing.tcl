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

# the top's ECO repairs hold with each class of inputs taken earlier than
# the constraints say, by its own margin in each mode; its table gives the
# classes and the margins, and its hold margin comes on top
set margin_errors {}
set eco [open flow/fragaria_sic/eco.tcl]
set eco_text [read $eco]
close $eco
set margin_classes {}
if {![regexp -line {^set hold_margin ([0-9.]+)$} $eco_text -> hold_margin]} {
  lappend margin_errors "the top's ECO sets no hold margin"
}
if {![regexp {\nset input_margins \{\n(.*?)\n\}\n} $eco_text -> margin_table] || [catch {llength $margin_table}] || [llength $margin_table] % 4 != 0} {
  lappend margin_errors "the top's ECO holds no table of input margins"
} else {
  set references [dict create]
  foreach {clock variable} {core_clk core axi_clk axi scan_clk scan scan_axi_clk scan_axi} {
    if {[info exists ::$variable]} {
      dict set references $clock [set ::$variable]
    }
  }
  foreach {patterns functional_clock functional shift} $margin_table {
    set clock [expr {$mode eq "func" ? $functional_clock : [dict get {core_clk scan_clk axi_clk scan_axi_clk} $functional_clock]}]
    set taken [expr {$mode eq "func" ? $functional : $shift}]
    set ports [get_ports -filter "direction == input" $patterns]
    if {![string is double -strict $taken] || [llength $ports] == 0} {
      lappend margin_errors "the ECO's row for $patterns gives no ports or no margin"
    } elseif {![dict exists $references $clock] || [lindex [dict get $references $clock] 2] ne "-reference_pin"} {
      lappend margin_errors "the $mode constraints set no reference pin for $clock"
    } else {
      lappend margin_classes [list $patterns $clock $taken $ports]
    }
  }
}

# check of the margin measure: a reference this much earlier must make it fail
set reference_early 0
if {[info exists ::env(FLAT_REFERENCE_EARLY)] && $::env(FLAT_REFERENCE_EARLY) > 0 && [llength $margin_errors] == 0} {
  set reference_early $::env(FLAT_REFERENCE_EARLY)
  foreach class $margin_classes {
    lassign $class patterns clock taken ports
    set_input_delay {*}[dict get $references $clock] -min [expr {-$reference_early}] $ports
  }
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

# hold margin of the inputs: flat timing launches them from the register
# nearest the mean clock arrival over the whole hierarchy, which the
# constraints chose before the parasitics were read, and the top's ECO from
# the one nearest the mean over the top's own registers, with the partitions
# as timing views. The need of a clock is the early arrival at the top's
# register less that at flat timing's. The ECO picks its register at both
# corners at once and this session at its own, which can move the figure by
# some 3 ps.
proc margin_need {clock} {
  upvar #0 mode mode corner corner references references reference_early reference_early
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    error "$clock is no clock of the $mode constraints"
  }
  set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set partition_prefixes [lmap inst [get_cells -filter "ref_name == canceller_slice || ref_name == reference_unit"] {
    string cat [get_full_name $inst] /
  }]
  set hierarchy_middles {}
  set top_arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock_object -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      continue
    }
    set middle [expr {($early + $late) / 2 - $edge}]
    lappend hierarchy_middles $middle
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $partition_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set top_arrivals $name [list $middle [expr {$early - $edge}]]
    }
  }

  # the hierarchy's mean must be the one that the constraints compute
  set hierarchy_mean [expr {[tcl::mathop::+ 0.0 {*}$hierarchy_middles] / max(1, [llength $hierarchy_middles])}]
  set constraints_mean [mean_clock_arrival $clock]
  if {[dict size $top_arrivals] == 0 || abs($hierarchy_mean - $constraints_mean) > 0.05} {
    error [format "%s: mean arrival %.2f ps over %d registers against %.2f ps from the constraints, %d of the top's own" \
      $clock $hierarchy_mean [llength $hierarchy_middles] $constraints_mean [dict size $top_arrivals]]
  }

  set top_mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pair [dict values $top_arrivals] {lindex $pair 0}]] / [dict size $top_arrivals]}]
  set nearest 1e9
  dict for {name pair} $top_arrivals {
    if {abs([lindex $pair 0] - $top_mean) < $nearest} {
      set nearest [expr {abs([lindex $pair 0] - $top_mean)}]
      set top_reference $name
      lassign $pair top_middle top_early
    }
  }
  set flat_reference [lindex [dict get $references $clock] 3]
  set flat_early [expr {[get_property $flat_reference arrival_min_rise] - $edge}]
  set flat_middle [expr {([get_property $flat_reference arrival_min_rise] + [get_property $flat_reference arrival_max_rise]) / 2 - $edge}]
  set lines [list \
    [format "margin %s %s: %s top alone, reference %s at %.1f ps early, %.1f ps middle, mean %.1f ps over %d registers" \
      $mode $corner $clock $top_reference $top_early $top_middle $top_mean [dict size $top_arrivals]] \
    [format "margin %s %s: %s hierarchy, reference %s at %.1f ps early, %.1f ps middle, mean %.1f ps over %d registers" \
      $mode $corner $clock [get_full_name $flat_reference] $flat_early $flat_middle $hierarchy_mean [llength $hierarchy_middles]]]
  return [list [expr {$top_early - $flat_early + $reference_early}] $lines]
}

set margin_lines {}
set needs [dict create]
foreach class $margin_classes {
  lassign $class patterns clock taken ports
  if {[llength $margin_errors] == 0 && ![dict exists $needs $clock]} {
    if {[catch {margin_need $clock} result]} {
      lappend margin_errors $result
    } else {
      lassign $result need lines
      dict set needs $clock $need
      lappend margin_lines {*}$lines
    }
  }
}
if {$reference_early > 0} {
  lappend margin_lines [format "margin %s %s: references taken %s ps earlier to check the check" $mode $corner $reference_early]
}

# each class against its need, with the registers that capture it
set register_late [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && abs($late) < 1e9} {
    dict set register_late [get_full_name [get_cells -of_objects $pin]] $late
  }
}
foreach class $margin_classes {
  lassign $class patterns clock taken ports
  if {[llength $margin_errors] > 0} {
    break
  }

  # the fanout walk stops at the partitions' pins, so the ends come from
  # the hold paths, one for each end
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set capture_late {}
  set gates 0
  set input_hold 1e30
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set input_hold [expr {min($input_hold, [get_property $path_end slack])}]
    set cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    if {[dict exists $register_late $cell]} {
      lappend capture_late [expr {[dict get $register_late $cell] - $edge}]
    } else {
      incr gates
    }
  }
  report_checks -from $ports -path_delay min -format full_clock_expanded >> $report_file.paths
  if {[llength $capture_late] == 0} {
    lappend margin_errors "no hold path from $patterns"
    continue
  }
  set need [dict get $needs $clock]
  set verdict_word [expr {$need > $taken + $hold_margin && $input_hold < 0 ? "FAIL margin" : "margin"}]
  lappend margin_lines [format "%s %s %s: %s need %.1f ps against %s ps taken in the top's ECO (%s ps margin, %s ps hold margin), hold wns %.1f ps on them" \
    $verdict_word $mode $corner $patterns $need [expr {$taken + $hold_margin}] $taken $hold_margin $input_hold]
  lappend margin_lines [format "margin %s %s: %s captured by %d registers, clocked at %.1f, %.1f, %.1f ps late (earliest, mean, latest), and %d clock %s" \
    $mode $corner $patterns [llength $capture_late] [tcl::mathfunc::min {*}$capture_late] \
    [expr {[tcl::mathop::+ {*}$capture_late] / [llength $capture_late]}] [tcl::mathfunc::max {*}$capture_late] \
    $gates [expr {$gates == 1 ? "gate" : "gates"}]]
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
