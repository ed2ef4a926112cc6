source flow/common/setup.tcl
read_stage $results/5_place.odb
set block [ord::get_db_block]

# clock wires are estimated as M5, where the router takes the clock's long
# runs; the platform's average wire has nearly three times its resistance
set_wire_rc -clock -layer M5

# each SRAM is clocked through the gate of its wrapper, which opens only in
# the cycles that access it; the builder would put the gates on a tree of
# their own, clocked well ahead of the flops around them, so they leave the
# clock while it is built. The gate is sized up and stands beside the SRAM's
# clock pin, because the x1 gate of the RTL would give the pin's 25 fF an
# edge of about 360 ps at the slow corner.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master

  # just outside the SRAM on its pin edge; legalizing takes it past the keep-out
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend sram_gates $gate $pin
}
detailed_placement

# LVT buffers keep the insertion delay near 300 ps, against 400 with RVT,
# and with it the derated part of every path's clock; the skew bound and
# the sink slew come from the tool's own options (CTS_ARGS)
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)

# each SRAM gate then takes its clock from the net that feeds the nearest
# leaf of the free-running tree, as a leaf of its own, so that the SRAM is
# clocked with the flops round it; on a leaf's own net its 25 fF would slow
# that leaf's edge at its flops to 110 ps
proc free_running {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [free_running $net]} {
    lappend leaves $inst
  }
}
foreach {gate pin} $sram_gates {
  lassign [$gate getLocation] x y
  set nearest {}
  set distance 0
  foreach inst $leaves {
    lassign [$inst getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $span < $distance} {
      set nearest $inst
      set distance $span
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the core clock tree for [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "%s clocked beside the feed of %s, %.1f um away" [$gate getName] [$nearest getName] \
    [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement

# the port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# setup first, then hold at both corners; the hold margin covers the 4 to
# 6 ps that flat timing of the top adds inside a block, and repair takes no
# SLVT cells (see placement)
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_clock_nets
repair_limits
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# scan_en is no constant in shift mode, where its tree to every scan flop,
# clock gate and SRAM chip enable is timed against the scan clock; its hold
# is repaired under those constraints, and the functional ones are read again
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
report_worst_slack -max > $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_design_area > $reports/cts_area.txt

# SRAM gates and the paths at their SRAMs' pins
set sram_report [open $reports/cts_sram_clock.txt w]
foreach {gate pin} $sram_gates {
  lassign [$pin getAvgXY] found x y
  set gate_box [$gate getBBox]
  set gap [expr {max([$gate_box xMin] - $x, $x - [$gate_box xMax], 0) + max([$gate_box yMin] - $y, $y - [$gate_box yMax], 0)}]
  puts $sram_report [format "%s %s: %.2f um from the clock pin of %s" [$gate getName] [[$gate getMaster] getName] \
    [ord::dbu_to_microns $gap] [[$pin getInst] getName]]
}
close $sram_report
foreach {gate pin} $sram_gates {
  set sram [[$pin getInst] getName]
  report_checks -path_delay min_max -to [get_cells $sram] -format full_clock_expanded >> $reports/cts_sram_clock.txt
  report_checks -path_delay min_max -from [get_cells $sram] -format full_clock_expanded >> $reports/cts_sram_clock.txt
}
write_stage 6_cts
