# a change in metal alone on a released routed database: the change script
# (METAL_CHANGE) maps the new logic onto spare gates, and the router
# draws only the nets that it touched, on the layers of METAL_LAYERS,
# leaving the layers of METAL_HELD as they are
if {$::env(DESIGN_NAME) eq "fragaria_sic"} {
  source flow/fragaria_sic/setup.tcl
  read_stage $::env(METAL_START)
} else {
  source flow/common/setup.tcl
  set ::clock_tree_built 1
  read_stage $::env(METAL_START)
}
set block [ord::get_db_block]
source flow/metal/spares.tcl

# every cell keeps its master, place and orientation
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(METAL_CHANGE)

# the router draws every touched net anew, so none may have wire on a held
# layer, and all take the change's layers
set touched [lsort -unique [lmap net $metal_touched {$net getName}]]
foreach name $touched {
  set net [$block findNet $name]
  if {![metal_off_held $net]} {
    error "metal change: $name has wire on a held layer ($::env(METAL_HELD))"
  }
  set_net_routing -layers $::env(METAL_LAYERS) [get_nets $name]
}
global_route -end_incremental

# the router may move wires of other nets to make way: every net that the
# change does not touch is held as it is
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact -sorted $touched [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "metal change: [llength $held] nets held"

# the router may still move a held wire to make way; a route that moved
# one is taken back and drawn again from the next seed of the router
set held_before [metal_held_shapes]
set seed 0
while 1 {
  begin_trial
  detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(METAL_TOP_LAYER) \
    -or_seed $seed -verbose 1
  set held_after [metal_held_shapes]
  set moved [lmap name [lsort -unique [concat [dict keys $held_before] [dict keys $held_after]]] {
    if {![dict exists $held_before $name] || ![dict exists $held_after $name]
        || [dict get $held_before $name] ne [dict get $held_after $name]} {
      set name
    } else {
      continue
    }
  }]
  if {[llength $moved] == 0} {
    end_trial -keep
    puts "metal change: routed with seed $seed, held layers as released"
    break
  }
  puts "metal change: seed $seed moved [llength $moved] nets on held layers ([lrange $moved 0 4])"
  end_trial -undo
  incr seed
  if {$seed == 8} {
    error "metal change: no seed left the held layers as released"
  }
}

# a metal-only change: the same cells in the same places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    puts "metal change: $name differs from the start"
    incr moved
  }
}
if {$moved > 0 || [dict size $cells] != [llength [$block getInsts]]} {
  error "metal change: $moved cells added, moved or resized"
}
set faults [check_wiring]
if {$faults > 0} {
  error "metal change: $faults wiring faults"
}
puts "metal change: [llength $metal_used] spare gates used, [llength $touched] nets routed"

set summary [open $reports/metal_spares.txt w]
foreach name [lsort -dictionary $metal_used] {
  set inst [$block findInst $name]
  puts $summary [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] {*}[lmap value [metal_location $inst] {ord::dbu_to_microns $value}]]
}
close $summary
set summary [open $reports/metal_nets.txt w]
puts $summary [join $touched \n]
close $summary

# the saved database leaves the held nets free for a later change
foreach net $held {
  $net setDoNotTouch 0
}

# the final database, DEF and netlist, as the finish stage writes them
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_sdc $results/final.sdc

# timing on the extracted wires, and the paths through the new gates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_worst_slack -max > $reports/metal_slack.txt
report_tns -max >> $reports/metal_slack.txt
report_worst_slack -min >> $reports/metal_slack.txt
report_tns -min >> $reports/metal_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/metal_worst_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/metal_worst_hold.txt
# a change that uses no spare gate has no path of its own
set through [lmap name $metal_used {get_pins $name/Y}]
if {[llength $through] > 0} {
  report_checks -path_delay max -through $through -group_path_count 8 -format full_clock_expanded > $reports/metal_setup.txt
  report_checks -path_delay min -through $through -group_path_count 8 -format full_clock_expanded > $reports/metal_hold.txt
}
