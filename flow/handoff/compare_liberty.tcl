set corner $::env(COMPARE_CORNER)
set slew $::env(COMPARE_SLEW)
set out $::env(COMPARE_OUT)

foreach library $::env(COMPARE_LIBRARIES) {
  read_liberty $library
}
read_db $::env(COMPARE_DATABASE)
read_spef $::env(COMPARE_PARASITICS)

# the model's conditions: no driving cell, port delay or clock uncertainty,
# which the model leaves to its user
set plain [open $out/plain.sdc w]
set source [open $::env(COMPARE_SDC)]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
    puts $plain $line
  }
}
close $source
close $plain
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $out/plain.sdc

# each port on the clock that the model relates it to
set ports {}
set list [open $::env(COMPARE_PORTS)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] port direction clock
  lappend ports $port $direction $clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
close $list
set_input_transition $slew [all_inputs]

proc path_text {path_end} {
  return "[get_full_name [$path_end startpoint]] to [get_full_name [$path_end pin]]"
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# setup and hold at an input and clock to output, from the clock's edge at
# its port
set figures [open $out/layout_$corner.tsv w]
foreach {port direction clock} $ports {
  if {$direction eq "input"} {
    set setup [worst_path -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    set hold [worst_path -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    if {$setup eq ""} {
      puts $figures "$port\tsetup\t$clock\tnone\t-"
    } else {
      set value [sta::time_sta_ui [expr {[$setup target_clk_time] - [$setup slack]}]]
      puts $figures [format "%s\tsetup\t%s\t%.2f\t%s" $port $clock $value [path_text $setup]]
    }
    if {$hold eq ""} {
      puts $figures "$port\thold\t$clock\tnone\t-"
    } else {
      set value [sta::time_sta_ui [expr {-[$hold slack] - [$hold target_clk_time]}]]
      puts $figures [format "%s\thold\t%s\t%.2f\t%s" $port $clock $value [path_text $hold]]
    }
  } else {
    foreach {kind side} {clock_to_output_max max clock_to_output_min min} {
      set path [worst_path -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
      if {$path eq ""} {
        puts $figures "$port\t$kind\t$clock\tnone\t-"
      } else {
        set value [sta::time_sta_ui [$path data_arrival_time]]
        puts $figures [format "%s\t%s\t%s\t%.2f\t%s" $port $kind $clock $value [path_text $path]]
      }
    }
  }
}
close $figures
