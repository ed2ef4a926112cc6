source flow/common/setup.tcl
read_stage $results/5_place.odb
set block [ord::get_db_block]

# clock wires are estimated as M5, where the router takes the clock's long
# runs; the platform's average wire has nearly three times its resistance
set_wire_rc -clock -layer M5

# the builder would put the SRAMs on a tree of their own, clocked well ahead
# of the flops around them, so they leave the clock while it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# LVT buffers keep the insertion delay near 300 ps, against 400 with RVT,
# and with it the derated part of every path's clock; the skew bound and
# the sink slew come from the tool's own options (CTS_ARGS)
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)

# each SRAM then takes its clock from a buffer of its own beside its pin,
# fed from the net that feeds the nearest leaf of the free-running tree, so
# that it is clocked with the flops round it; its clock pin loads 25 fF,
# which would slow a leaf's edge at its flops to 110 ps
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
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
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
    error "no leaf of the core clock tree for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clocked beside the feed of %s, %.1f um away" [[$pin getInst] getName] [$nearest getName] \
    [ord::dbu_to_microns $distance]]
  incr count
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
write_stage 6_cts
