source flow/common/setup.tcl

# the timing view leaves out the clock port's driver, which it would count
# into every arc
set timing_view 1
set clock_tree_built 1
read_stage $results/final.odb

# sign-off's parasitics of this corner, so that the top reads the partition
# as sign-off times it; they are read again after the constraints, whose
# port budgets and loads change what the timer holds of them
set corner $::env(CORNER)
read_spef $::env(VIEW_PARASITICS)
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_PARASITICS)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

# copies a LEF with the supply pins cut down to their M5 shapes: the top
# joins them there, and its grid analysis reads M1 and M2 rails in a pin as
# the supply's own
proc keep_m5_supply_pins {from to} {
  set full [open $from]
  set lef [open $to w]
  set supply ""
  set keep 1
  while {[gets $full line] >= 0} {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set supply $name
    } elseif {$supply ne "" && [regexp "^\\s*END\\s+$supply\\s*$" $line]} {
      set supply ""
      set keep 1
    } elseif {$supply ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer eq "M5"}]
    } elseif {$supply ne "" && [regexp {^\s*END\s*$} $line]} {
      set keep 1
    }
    if {$keep} {
      puts $lef $line
    }
  }
  close $full
  close $lef
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.full.lef
  keep_m5_supply_pins $results/$design.full.lef $results/$design.lef
}
