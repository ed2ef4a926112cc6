# places the pins of names along one edge in the given order, spread evenly
# between from and to (um along the edge), on tracks clear of the supply straps
proc place_pin_row {names edge from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set layer [$tech findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set layer [$tech findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }

  # straps of this layer with a track of clearance
  set pitch [$layer getPitch]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        if {$edge eq "north" || $edge eq "south"} {
          lappend blocked [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        }
      }
    }
  }

  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }

  # every other track at least, so that neighbouring pins keep their spacing
  set count [llength $names]
  if {$count > ([llength $free] + 1) / 2} {
    error "place_pin_row: [llength $free] free tracks on the $edge edge between $from and $to um hold no $count pins"
  }
  set step [expr {$count > 1 ? double([llength $free] - 1) / ($count - 1) : 0.0}]
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $free [expr {$count > 1 ? int(round($i * $step)) : [llength $free] / 2}]]
    set position [ord::dbu_to_microns $track]
    switch $edge {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
    }
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] -location $location -force_to_die_boundary
  }
}

# the bits of a bus port, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
