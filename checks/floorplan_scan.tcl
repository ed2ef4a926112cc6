set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)

if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc record {name passed text} {
  lappend ::results [list $name $passed $text]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area_um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc routing_level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# targets of each level
switch $level {
  canceller_slice {
    set utilization_target 50.0
    set keep_out 2.0
    set pin_edges {rx_in_* west rx_out_* east op_* north cw_* north}
    set top_layer M5
    set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
  }
  reference_unit {
    set utilization_target 52.0
    set keep_out 2.0
    set pin_edges {tx_ref_* west basis_* east}
    set top_layer M5
    set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
  }
  fragaria_sic {
    set keep_out 1.0
    set pin_edges {tx_ref_* west rx_in_* west rx_out_* east coef_* north s_axi_* north
      core_clk west axi_clk west core_rst_n west axi_rst_n west scan_* south}
    set top_layer M7
    set chain_clocks {20 core_clk 21 core_clk 22 core_clk 23 axi_clk}
    set partition_chains {u_reference u_slice0 u_slice1 u_slice2 u_slice3}
    set channel_limit 12.0
  }
  default {
    error "unknown level $level"
  }
}
set chain_limit 1500

# instances by kind
set macros {}
set cells {}
set flops {}
set plain_flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    continue
  }
  lappend cells $inst

  # fill and decap cells of a routed layout take no part in the utilization
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops $inst
  }
}

# utilization of a partition, counted as cells, taps and macros over the core
if {[info exists utilization_target]} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]
  record utilization [expr {abs($utilization - $utilization_target) <= 3.0}] \
    [format "%.1f%% against a target of %.0f%% (within 3 points)" $utilization $utilization_target]
}

# macro orientation and arrangement
proc sorted_by {macros axis} {
  set keyed {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keyed [list $inst [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]]
  }
  return [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]
}

set srams [sorted_by $macros x]
switch $level {
  canceller_slice -
  reference_unit {
    set expected [expr {$level eq "canceller_slice" ? {R0 MY} : {R0 MY R0 MY}}]
    set found [lmap inst $srams {$inst getOrient}]
    record macros/orientation [expr {$found eq $expected}] \
      "SRAMs from west to east are $found, planned $expected"
    set flush 1
    foreach inst $srams {
      if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > 0.5} {
        set flush 0
      }
    }
    record macros/south_edge $flush "every SRAM sits within 0.5 um of the core's south edge"
    set pairs_abut 1
    foreach {west east} $srams {
      if {$east eq "" || [[$west getBBox] xMax] != [[$east getBBox] xMin]} {
        set pairs_abut 0
      }
    }
    record macros/back_to_back $pairs_abut "the SRAMs stand in pairs, back to back"
  }
  fragaria_sic {
    set planned {u_slice0 MX u_slice1 MX u_reference R0 u_slice2 R0 u_slice3 R0}
    set found {}
    foreach inst [lreverse [sorted_by $macros y]] {
      lappend found [$inst getName] [$inst getOrient]
    }
    record macros/orientation [expr {$found eq $planned}] \
      "partitions from north to south are $found, planned $planned"

    set channels {}
    set widest 0.0
    set stacked [sorted_by $macros y]
    foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
      set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
      lappend channels [format %.2f $gap]
      set widest [expr {max($widest, $gap)}]
    }
    record channels [expr {[llength $channels] == 4 && $widest <= $channel_limit}] \
      "channels of $channels um between partitions, at most $channel_limit um"
  }
}

# keep-outs: no row and, once the placement is legal, no cell within the
# keep-out of a macro; a global placement is judged by its rows alone,
# because its cells are not yet on them
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set legal 1
foreach cell $cells {
  if {![dict exists $row_heights [[$cell getBBox] yMin]]} {
    set legal 0
    break
  }
}

set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $keep_out]
  set zone [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $zone]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  if {!$legal} {
    continue
  }
  foreach cell $cells {
    if {[overlaps [corners [$cell getBBox]] $zone]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
record keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] [expr {$legal ? {rows or cells} : {rows (global placement)}}] within $keep_out um of a macro [lrange $intruders 0 4]"

# pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      lappend edges west
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend edges east
    }
    if {[$box yMax] >= [$die yMax]} {
      lappend edges north
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend edges south
    }
  }
  return [lsort -unique $edges]
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set edges [edge_of $bterm]
  if {[llength $edges] != 1} {
    lappend misplaced "$name on '$edges'"
    continue
  }
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      incr checked
      if {$edges ne $side} {
        lappend misplaced "$name on $edges, planned $side"
      }
      break
    }
  }
}
record pins/sides [expr {[llength $misplaced] == 0 && $checked > 0}] \
  "$checked pins with a planned edge, [llength $misplaced] off their edge or on none [lrange $misplaced 0 4]"

# routing layers: the level's setting, its pins and its supply wires
set setting [$block getMaxRoutingLayer]
record layers/setting [expr {$setting == [routing_level $top_layer]}] \
  [expr {$setting > 0 ? "routing up to level $setting, planned $top_layer" : "the layout holds no routing-layer setting"}]
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [routing_level $top_layer]} {
        lappend too_high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [routing_level $top_layer]} {
        lappend too_high "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
set too_high [lsort -unique $too_high]
record layers/shapes [expr {[llength $too_high] == 0}] \
  "[llength $too_high] pins or supply wires above $top_layer [lrange $too_high 0 4]"

# reserved m7 bands at the top: a ninth of the die width each, centred at
# one sixth, one half and five sixths of it
if {$level eq "fragaria_sic"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set width [expr {[$die xMax] - [$die xMin]}]
  set bands {}
  foreach centre [list [expr {$width / 6.0}] [expr {$width / 2.0}] [expr {5.0 * $width / 6.0}]] {
    lappend bands [list [expr {int(ceil($centre - $width / 18.0))}] [$die yMin] \
      [expr {int(floor($centre + $width / 18.0))}] [$die yMax]]
  }

  set drawn {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
          continue
        }
        foreach band $bands {
          if {[overlaps [corners $wire] $band]} {
            lappend drawn "[$net getName] strap"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        foreach band $bands {
          if {[overlaps [corners $box] $band]} {
            lappend drawn "pin [$bterm getName]"
          }
        }
      }
    }
  }
  record m7_bands/empty [expr {[llength $drawn] == 0}] \
    "[llength $drawn] M7 shapes inside the reserved bands [lrange [lsort -unique $drawn] 0 4]"

  set covered 0
  foreach band $bands {
    lassign $band west south east north
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7 && [$box xMin] <= $west && [$box xMax] >= $east \
          && [$box yMin] <= $south && [$box yMax] >= $north} {
        incr covered
        break
      }
    }
  }
  record m7_bands/blocked [expr {$covered == 3}] "$covered of 3 bands blocked for the router on M7"
}

# clock domain of a net: the clock port that it is reached from through
# buffers, inverters and clock gates
proc clock_port {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set port none
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set source [$driver findITerm CLK]
      if {$source eq "NULL"} {
        set source [$driver findITerm A]
      }
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        set port [clock_port [$source getNet]]
      }
    }
  }
  set ::clock_of($net) $port
  return $port
}

# where a chain goes from a net: scan inputs of flops, scan outputs of the
# level, or scan inputs of a partition, through any number of buffers and
# inverters that repair inserts
proc chain_loads {start} {
  set found {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

set own_chains 0
set passes 0
foreach index $chain_ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set route {}
  set ending "no end"
  while {$net ne "NULL"} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      set ending "a fork or a dead end after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend route "[$inst getName]/$pin"
      set exit [$inst findITerm [string map {scan_in scan_out} $pin]]
      set net [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
      continue
    }
    if {[info exists on_chain($object)]} {
      set ending "a loop"
      break
    }
    set on_chain($object) $index
    incr length
    lappend clocks [clock_port [[$object findITerm CLK] getNet]]
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  set clocks [lsort -unique $clocks]

  set problems {}
  if {$ending ne "scan_out\[$index\]"} {
    lappend problems "ends at $ending"
  }
  if {[dict exists $chain_clocks $index]} {
    incr own_chains
    if {$clocks ne [dict get $chain_clocks $index]} {
      lappend problems "clocked by '$clocks', planned [dict get $chain_clocks $index]"
    }
    if {$length == 0 || $length > $chain_limit} {
      lappend problems "$length flops, planned 1 to $chain_limit"
    }
  } elseif {[info exists partition_chains]} {
    incr passes
    set planned "[lindex $partition_chains [expr {$index / 4}]]/scan_in\[[expr {$index % 4}]\]"
    if {$route ne [list $planned] || $length != 0} {
      lappend problems "runs through '$route' and $length flops of the top, planned $planned alone"
    }
  } else {
    lappend problems "is not planned"
  }
  set summary [expr {[llength $route] > 0 ? [list "through $route"] : [list "$length flops" "clock '$clocks'"]}]
  record chains/$index [expr {[llength $problems] == 0}] [join [concat $summary $problems] {, }]
}
set planned_chains [expr {[dict size $chain_clocks] + ([info exists partition_chains] ? 4 * [llength $partition_chains] : 0)}]
record chains/count [expr {[llength $chain_ports] == $planned_chains && $own_chains == [dict size $chain_clocks]}] \
  "[llength $chain_ports] scan ports, $own_chains chains of this level, planned $planned_chains and [dict size $chain_clocks]"

set unchained 0
foreach inst $flops {
  if {![info exists on_chain($inst)]} {
    incr unchained
  }
}
record chains/every_flop [expr {$unchained == 0 && [llength $plain_flops] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, $unchained of them on no chain, [llength $plain_flops] plain flops or latches"

# report; a miss listed in signoff/pending under floorplan_scan/LEVEL/ITEM
# stays open, and a listed row under which nothing fails is an error
set pending {}
if {[file exists signoff/pending]} {
  set listing [open signoff/pending]
  while {[gets $listing line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan_scan/* $key] && [string match [lindex [split $key /] 1] $level]} {
      dict set pending [join [lrange [split $key /] 2 end] /] 0
    }
  }
  close $listing
}

set lines {}
set failures 0
set open 0
set passing 0
foreach result $results {
  lassign $result name passed text
  set status [expr {$passed ? "PASS" : "FAIL"}]
  foreach pattern [dict keys $pending] {
    if {[string match $pattern $name] && !$passed} {
      set status OPEN
      dict set pending $pattern 1
    }
  }
  lappend lines "$status $name: $text"
  incr failures [expr {$status eq "FAIL"}]
  incr open [expr {$status eq "OPEN"}]
  incr passing [expr {$status eq "PASS"}]
}
dict for {pattern used} $pending {
  if {!$used} {
    lappend lines "FAIL pending: nothing fails under floorplan_scan/$level/$pattern, remove the row"
    incr failures
  }
}
lappend lines "floorplan and scan check of $level: $passing of [llength $results] checks passed, $open open"

set text [join $lines \n]
puts $text
if {[info exists ::env(CHECK_REPORT)]} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report $text
  close $report
}
if {$failures > 0} {
  exit 1
}
