set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set variant [expr {[info exists ::env(CHECK_VARIANT)] ? $::env(CHECK_VARIANT) : 30}]
if {$variant ni {30 46}} {
  error "unknown variant $variant"
}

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
    set pin_edges {rx_in_* west rx_out_* east op_* north cw_* north
      core_clk north core_rst_n north scan_* north}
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
    set aspect_range {1.76 1.84}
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

# a placement is legal once every cell stands on a row
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set legal 1
foreach cell $cells {
  if {![$cell isPlaced] || ![dict exists $row_heights [[$cell getBBox] yMin]]} {
    set legal 0
    break
  }
}

# utilization at detailed placement, before the clock tree: the final
# revision within a point of the target, the base at most a point above it
if {[info exists utilization_target]} {
  set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]
  set text [format "%.1f%% in the %s revision, target %.0f%%" $utilization $revision $utilization_target]
  switch $revision {
    final {
      set passed [expr {abs($utilization - $utilization_target) <= 1.0}]
      append text ", within 1 point"
    }
    base {
      set passed [expr {$utilization <= $utilization_target + 1.0}]
      append text ", at most 1 point above"
    }
    default {
      set passed 0
      set text [format "%.1f%%, but no revision was given (base or final)" $utilization]
    }
  }
  if {!$legal} {
    set passed 0
    append text ", on a layout whose cells are not all placed on rows"
  }
  record utilization $passed $text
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
set flush_limit 0.5
switch [expr {$level eq "canceller_slice" && $variant eq "46" ? "canceller_slice_46" : $level}] {
  canceller_slice {
    set expected {MY R0}
    set found [lmap inst $srams {$inst getOrient}]
    record macros/orientation [expr {$found eq $expected}] \
      "SRAMs from west to east are $found, planned $expected"

    # SRAM A in the south-west corner, SRAM B in the south-east corner
    set offsets {}
    foreach inst $srams side {west east} {
      if {$inst eq ""} {
        continue
      }
      set box [$inst getBBox]
      set side_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      lappend offsets [format "%s %.3f %.3f" [$inst getName] [um $side_gap] [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    set cornered [expr {[llength $srams] == 2}]
    foreach offset $offsets {
      lassign $offset name side_gap south_gap
      if {abs($side_gap) > $flush_limit || abs($south_gap) > $flush_limit} {
        set cornered 0
      }
    }
    record macros/corners $cornered \
      "SRAMs off their side and the south edge of the core by [join $offsets {, }] um, at most $flush_limit um"
  }
  canceller_slice_46 {
    # two banks a chain, named by chain and bank: chain a mirrored in the
    # west corner, chain b unrotated in the east corner
    set banks {}
    set found {}
    set unnamed {}
    foreach inst $srams {
      lappend found "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]"
      if {[regexp {^u_ram_([ab])([01])\.} [$inst getName] -> chain bank] && ![dict exists $banks $chain$bank]} {
        dict set banks $chain$bank $inst
      } else {
        lappend unnamed [$inst getName]
      }
    }
    set oriented [expr {[llength $srams] == 4 && [dict size $banks] == 4}]
    dict for {key inst} $banks {
      set planned [expr {[string index $key 0] eq "a" ? "MY" : "R0"}]
      if {[$inst getOrient] ne $planned || [[$inst getMaster] getName] ne "fakeram7_128x64"} {
        set oriented 0
      }
    }
    record macros/orientation $oriented \
      "SRAMs from west to east are [join $found {, }], planned four fakeram7_128x64 banks u_ram_a0, u_ram_a1 MY and u_ram_b0, u_ram_b1 R0[expr {[llength $unnamed] > 0 ? ", of no chain and bank: $unnamed" : ""}]"

    # bank 0 in its corner, flush with its side and the south edge of the
    # core, and bank 1 above it, flush with its side and two M4 pitches clear
    # of bank 0, the least that the banks' wide M4 obstructions allow
    set bank_gap_planned [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
    set stacked [expr {[dict size $banks] == 4}]
    set offsets {}
    foreach chain {a b} side {west east} {
      if {![dict exists $banks ${chain}0] || ![dict exists $banks ${chain}1]} {
        continue
      }
      set lower [[dict get $banks ${chain}0] getBBox]
      set upper [[dict get $banks ${chain}1] getBBox]
      set side_gaps {}
      foreach box [list $lower $upper] {
        lappend side_gaps [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      }
      set south_gap [expr {[$lower yMin] - [$core yMin]}]
      set bank_gap [expr {[$upper yMin] - [$lower yMax]}]
      set shift [expr {[$upper xMin] - [$lower xMin]}]
      lappend offsets [format "chain %s %.3f and %.3f off the %s side, %.3f off the south edge, bank 1 %.3f above bank 0 and %.3f across" \
        $chain [um [lindex $side_gaps 0]] [um [lindex $side_gaps 1]] $side [um $south_gap] [um $bank_gap] [um $shift]]
      if {abs([um [lindex $side_gaps 0]]) > $flush_limit || abs([um $south_gap]) > $flush_limit
          || [lindex $side_gaps 0] != [lindex $side_gaps 1] || $bank_gap != $bank_gap_planned || $shift != 0} {
        set stacked 0
      }
    }
    record macros/corners $stacked \
      "[join $offsets {; }] um; planned each bank 0 within $flush_limit um of its corner and bank 1 [um $bank_gap_planned] um above it"
  }
  reference_unit {
    set expected {R0 MY R0 MY}
    set found [lmap inst $srams {$inst getOrient}]
    record macros/orientation [expr {$found eq $expected}] \
      "SRAMs from west to east are $found, planned $expected"
    set flush 1
    foreach inst $srams {
      if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > $flush_limit} {
        set flush 0
      }
    }
    record macros/south_edge $flush "every SRAM sits within $flush_limit um of the core's south edge"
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

    # outline
    lassign $aspect_range low high
    set aspect [expr {double([$die yMax] - [$die yMin]) / ([$die xMax] - [$die xMin])}]
    record outline/aspect [expr {$aspect >= $low && $aspect <= $high}] \
      [format "%.3f x %.3f um, %.3f times as tall as wide, planned %s to %s" \
        [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]] $aspect $low $high]

    # channels: from each partition to the nearest one above it, and to the
    # nearest one east of it, among those that face it across the gap
    set channels {}
    set overlapping {}
    foreach lower $macros {
      set box [$lower getBBox]
      set nearest [dict create north {} east {}]
      foreach other $macros {
        set facing [$other getBBox]
        set across [expr {[$box xMin] < [$facing xMax] && [$facing xMin] < [$box xMax]}]
        set beside [expr {[$box yMin] < [$facing yMax] && [$facing yMin] < [$box yMax]}]
        if {$other eq $lower} {
          continue
        } elseif {$across && $beside} {
          lappend overlapping [lsort [list [$lower getName] [$other getName]]]
          continue
        } elseif {$across && [$facing yMin] >= [$box yMax]} {
          set side north
          set gap [um [expr {[$facing yMin] - [$box yMax]}]]
        } elseif {$beside && [$facing xMin] >= [$box xMax]} {
          set side east
          set gap [um [expr {[$facing xMin] - [$box xMax]}]]
        } else {
          continue
        }
        set previous [dict get $nearest $side]
        if {$previous eq {} || $gap < [lindex $previous 1]} {
          dict set nearest $side [list [$other getName] $gap]
        }
      }
      dict for {side found} $nearest {
        if {$found ne {}} {
          lappend channels [list "[$lower getName]-[lindex $found 0]" [lindex $found 1]]
        }
      }
    }
    set widest 0.0
    foreach channel $channels {
      set widest [expr {max($widest, [lindex $channel 1])}]
    }
    set overlapping [lsort -unique $overlapping]
    set listed [join [lmap channel $channels {format "%s %.2f" {*}$channel}] {, }]
    record channels [expr {[llength $channels] >= [llength $macros] - 1 && [llength $overlapping] == 0 \
        && $widest <= $channel_limit}] \
      "[llength $channels] channels between [llength $macros] partitions ($listed um), at most $channel_limit um[expr {[llength $overlapping] > 0 ? ", overlapping: $overlapping" : ""}]"
  }
}

# keep-outs: no row and, once the placement is legal, no cell within the
# keep-out of a macro; a global placement is judged by its rows alone,
# because its cells are not yet on them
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

# no pin in front of an SRAM that stands within its keep-out of an edge of
# the die
if {[info exists utilization_target]} {
  set reach [ord::microns_to_dbu $keep_out]
  set blocked {}
  foreach inst $macros {
    set box [$inst getBBox]
    set at_west [expr {[$box xMin] - [$die xMin] <= $reach}]
    set at_east [expr {[$die xMax] - [$box xMax] <= $reach}]
    set at_south [expr {[$box yMin] - [$die yMin] <= $reach}]
    set at_north [expr {[$die yMax] - [$box yMax] <= $reach}]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set pin [$bpin getBBox]
        set along_y [expr {[$pin yMin] < [$box yMax] && [$box yMin] < [$pin yMax]}]
        set along_x [expr {[$pin xMin] < [$box xMax] && [$box xMin] < [$pin xMax]}]
        if {($at_west && [$pin xMin] <= [$die xMin] && $along_y)
            || ($at_east && [$pin xMax] >= [$die xMax] && $along_y)
            || ($at_south && [$pin yMin] <= [$die yMin] && $along_x)
            || ($at_north && [$pin yMax] >= [$die yMax] && $along_x)} {
          lappend blocked "[$bterm getName] at [$inst getName]"
        }
      }
    }
  }
  record pins/clear_of_srams [expr {[llength $blocked] == 0}] \
    "[llength $blocked] pins in front of an SRAM at the edge [lrange $blocked 0 4]"
}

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
proc in_bands {box} {
  foreach band $::bands {
    if {[overlaps $box $band]} {
      return 1
    }
  }
  return 0
}

proc on_m7 {via} {
  return [expr {$via ne "NULL" && ([$via getTopLayer] eq $::m7 || [$via getBottomLayer] eq $::m7)}]
}

if {$level eq "fragaria_sic"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set width [expr {[$die xMax] - [$die xMin]}]
  set bands {}
  foreach centre [list [expr {$width / 6.0}] [expr {$width / 2.0}] [expr {5.0 * $width / 6.0}]] {
    lappend bands [list [expr {[$die xMin] + int(ceil($centre - $width / 18.0))}] [$die yMin] \
      [expr {[$die xMin] + int(floor($centre + $width / 18.0))}] [$die yMax]]
  }

  # routed wires and their vias
  set wires {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set drawn [expr {[on_m7 [$shape getTechVia]] || [on_m7 [$shape getVia]]}]
      } else {
        set drawn [expr {[$shape getTechLayer] eq $m7}]
      }
      if {$drawn && [in_bands [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        lappend wires [$net getName]
      }
    }
  }
  set wires [lsort -unique $wires]
  record m7_bands/wires [expr {[llength $wires] == 0}] \
    "[llength $wires] nets routed on M7 inside the reserved bands [lrange $wires 0 4]"

  # straps and their vias
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set drawn [expr {[on_m7 [$box getTechVia]] || [on_m7 [$box getBlockVia]]}]
        } else {
          set drawn [expr {[$box getTechLayer] eq $m7}]
        }
        if {$drawn && [in_bands [corners $box]]} {
          lappend straps [$net getName]
        }
      }
    }
  }
  record m7_bands/straps [expr {[llength $straps] == 0}] \
    "[llength $straps] supply shapes on M7 inside the reserved bands [lrange [lsort -unique $straps] 0 4]"

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7 && [in_bands [corners $box]]} {
          lappend pins [$bterm getName]
        }
      }
    }
  }
  set pins [lsort -unique $pins]
  record m7_bands/pins [expr {[llength $pins] == 0}] \
    "[llength $pins] pins on M7 inside the reserved bands [lrange $pins 0 4]"

  # the router is kept out by blockages over the whole of each band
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

  # the abstract leaves the bands open to the chip's buses: no obstruction
  # on M7 inside them
  if {[info exists ::env(CHECK_ABSTRACT)]} {
    set abstract $::env(CHECK_ABSTRACT)
    set obstructions {}
    set unread {}
    set read 0
    if {[file readable $abstract]} {
      set lef [open $abstract]
      set section ""
      set layer ""
      while {[gets $lef line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
          set read [expr {$read || $name eq $level}]
          set section ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
          set section obstruction
        } elseif {[regexp {^\s*END\s*$} $line]} {
          set section ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
          continue
        } elseif {$section eq "obstruction" && $layer eq "M7" && [regexp {^\s*[A-Z]} $line]} {
          set number {([-0-9.]+)}
          if {![regexp "^\\s*RECT\\s+(?:MASK\\s+\\d+\\s+)?$number\\s+$number\\s+$number\\s+$number\\s*;" $line -> x0 y0 x1 y1]} {
            lappend unread [string trim $line]
          } elseif {[in_bands [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]} {
            lappend obstructions "$x0 $y0 $x1 $y1"
          }
        }
      }
      close $lef
    }
    record m7_bands/abstract [expr {$read && [llength $obstructions] == 0 && [llength $unread] == 0}] \
      [expr {$read ? "[llength $obstructions] M7 obstructions of the abstract inside the reserved bands and [llength $unread] M7 shapes unread [lrange [concat $obstructions $unread] 0 2]" \
        : "no macro $level in the abstract $abstract"}]
  }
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

# spare flops, named spare_* with their clock pin reached from no clock
# port, stand outside the chains
set unchained 0
set spares 0
foreach inst $flops {
  if {[info exists on_chain($inst)]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && ($clock eq "NULL" || [clock_port $clock] eq "none")} {
    incr spares
  } else {
    incr unchained
  }
}
record chains/every_flop [expr {$unchained == 0 && [llength $plain_flops] == 0 && [llength $flops] > $spares}] \
  "[expr {[llength $flops] - $spares}] scan flops, $unchained of them on no chain, [llength $plain_flops] plain flops or latches, $spares spare flops left out"

# report; a miss listed in tb/pending under floorplan_scan/LEVEL/ITEM
# stays open, and a listed row under which nothing fails is an error
set pending {}
if {[file exists tb/pending]} {
  set listing [open tb/pending]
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
