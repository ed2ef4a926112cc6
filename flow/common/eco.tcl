source flow/common/setup.tcl
set ::clock_tree_built 1
read_stage $results/8_route.odb
set block [ord::get_db_block]

extract_routed 8_route
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [limit_violations]
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports scan_en]
set hold_slack [expr {min($hold_slack, [sta::worst_slack -min])}]
read_sdc $::env(SDC_FILE)
read_spef $results/8_route.spef
puts [format "routed design: setup %.1f ps, hold %.1f ps, %d slew and load violations" \
  $setup_slack $hold_slack $electrical]

# the last misses on the extracted routes: repair, place the new cells,
# and route again only the nets whose pins changed or moved
set hold_margin 5
if {$setup_slack < 0 || $hold_slack < $hold_margin || $electrical > 0} {
  set_dont_use *_ASAP7_75t_SL
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  repair_limits
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  read_sdc constraints/$design.shift.sdc
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  read_sdc $::env(SDC_FILE)
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} {
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

  filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}
write_stage 9_eco

extract_routed 9_eco
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/eco_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/eco_hold.txt
report_worst_slack -max > $reports/eco_slack.txt
report_tns >> $reports/eco_slack.txt
report_worst_slack -min >> $reports/eco_slack.txt
