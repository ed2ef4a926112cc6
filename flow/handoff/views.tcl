source flow/handoff/header.tcl

set design $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

# one corner a session, so that no other corner's delays reach the model
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# sign-off's parasitics, read back from the delivered copy
write_with_header $::env(HANDOFF_PARASITICS) $out/${design}_$corner.spef // \
  [concat [list "parasitics of $design at $corner, extracted by sign-off from the routed layout"] $::env(HANDOFF_SPEF_NOTE)]
read_spef $out/${design}_$corner.spef

# functional mode without set_driving_cell: the chip times its own drivers
set plain $work/$design.func.model.sdc
set source [open $::env(HANDOFF_SDC)]
set target [open $plain w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $plain

# the model writer derates the checks and pulse widths alone, so the delays
# to the outputs and through the clock tree are scaled by the same derates
write_timing_model -library_name ${design}_$corner $work/${design}_$corner.lib
lassign $::env(HANDOFF_DERATES) early late
puts [exec python3 flow/handoff/derate_liberty.py $work/${design}_$corner.lib $work/${design}_$corner.derated.lib \
  --early $early --late $late]
write_with_header $work/${design}_$corner.derated.lib $out/${design}_$corner.lib /* \
  [concat [list "timing model of $design at $corner, functional mode, from the routed layout and sign-off's parasitics" \
    "every arc includes the on-chip variation that sign-off applies inside the block, early $early and late $late" \
    "the chip's STA must not derate this cell's arcs again"] \
    $::env(HANDOFF_LIBERTY_NOTE)]

# netlists, without supplies and physical-only cells, and with both for LVS
if {$corner eq "SS"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/$design.v
  write_with_header $work/$design.v $out/$design.v // \
    [concat [list "netlist of $design from the routed layout, without supply pins, taps, fillers and decaps"] \
      $::env(HANDOFF_NETLIST_NOTE)]
  write_verilog -include_pwr_gnd $work/$design.pg.v
  write_with_header $work/$design.pg.v $out/$design.pg.v // \
    [concat [list "netlist of $design from the routed layout, with supply pins and every physical cell"] \
      $::env(HANDOFF_NETLIST_NOTE)]
}
