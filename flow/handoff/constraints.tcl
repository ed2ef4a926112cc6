source flow/handoff/header.tcl

set design $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_PARASITICS)

# the mode as sign-off reads it, drivers and loads included; written out, the
# reference pins of the port budgets are resolved and the file stands alone
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $work/$design.$mode.sdc
set notes [list \
  "constraints of $design in the $mode mode, written from [file tail $::env(HANDOFF_SDC)] on the routed layout at SS" \
  "port budgets count from the clock pin of the register nearest the mean clock arrival at SS (-reference_pin)"]
if {$mode eq "shift"} {
  lappend notes "scan_en is timed within its input delays like any input, not held by case analysis"
}
write_with_header $work/$design.$mode.sdc $::env(HANDOFF_OUT)/$design.$mode.sdc # $notes
