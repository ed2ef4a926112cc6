# the worst setup path at SS and hold path at FF through the gates of the
# change, timed on sign-off's parasitics of that corner, one corner a session
if {$::env(DESIGN_NAME) eq "fragaria_sic"} {
  source flow/fragaria_sic/setup.tcl
  read_stage $results/final.odb
} else {
  source flow/common/setup.tcl
  set ::clock_tree_built 1
  read_stage $results/final.odb
}
read_spef $::env(PATHS_PARASITICS)
read_sdc $::env(SDC_FILE)
read_spef $::env(PATHS_PARASITICS)

set gates {}
set list [open $reports/metal_spares.txt]
while {[gets $list line] >= 0} {
  lappend gates [get_pins [lindex $line 0]/Y]
}
close $list

set delay [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
report_checks -path_delay $delay -through $gates -group_path_count 4 -format full_clock_expanded \
  > $reports/metal_paths_$::env(CORNER).txt
