# new logic of a metal-only change, mapped onto the free spare gates that
# flow/common/spares.tcl placed: a gate takes the nearest free spare that can
# do its function, its used inputs are cut from the cluster's tie, and its
# unused ones stay tied
set metal_block [ord::get_db_block]
set metal_used {}
set metal_nets {}
set metal_touched {}

# functions and the spare masters that serve them, with the pins that take
# each input; an AOI21 with both A inputs joined is a NOR2, an OAI21 so
# joined a NAND2
set metal_forms {
  inv   {INVx1 {A} INVx2 {A}}
  inv2  {INVx2 {A}}
  nor2  {NOR2x1 {A B} AOI21x1 {{A1 A2} B}}
  nand2 {NAND2x1 {A B} OAI21x1 {{A1 A2} B}}
  ao22  {AO22x1 {A1 A2 B1 B2}}
}

proc metal_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# the net on a pin of a named instance
proc metal_pin_net {name pin} {
  set inst [$::metal_block findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal change: $name/$pin is not connected"
  }
  return $net
}

proc metal_new_net {name} {
  if {[$::metal_block findNet $name] ne "NULL"} {
    error "metal change: net $name exists"
  }
  set net [odb::dbNet_create $::metal_block $name]
  lappend ::metal_nets $net
  return $net
}

proc metal_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::metal_touched $old
  }
  $iterm connect $net
  lappend ::metal_touched $net
}

# the clusters nearest to the point NEAR whose free spares together serve
# NEEDS, a list of functions with their counts
proc metal_clusters {near needs} {
  lassign $near near_x near_y
  set clusters {}
  foreach inst [$::metal_block getInsts] {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
      lassign [metal_location $inst] x y
      lappend clusters [list $cluster [expr {abs($x - $near_x) + abs($y - $near_y)}]]
    }
  }
  set chosen {}
  set short $needs
  foreach entry [lsort -integer -index 1 $clusters] {
    set cluster [lindex $entry 0]
    lappend chosen $cluster
    foreach inst [$::metal_block getInsts] {
      if {![string match spare_${cluster}_* [$inst getName]] || ![metal_is_free $inst]} {
        continue
      }
      set master [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
      foreach {function count} $short {
        if {$count > 0 && [dict exists $::metal_forms $function $master]} {
          dict set short $function [expr {$count - 1}]
          break
        }
      }
    }
    if {[tcl::mathop::+ {*}[dict values $short]] == 0} {
      return $chosen
    }
  }
  error "metal change: the free spares do not serve $needs"
}

# one gate: FUNCTION of INPUTS (nets) driving OUTPUT (a net), on the free
# spare of CLUSTERS nearest to the point NEAR
proc metal_gate {function inputs output near clusters} {
  lassign $near near_x near_y
  set masters [dict get $::metal_forms $function]
  set best {}
  foreach inst [$::metal_block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_\d+$} $name -> cluster] || [lsearch -exact $clusters $cluster] < 0} {
      continue
    }
    set master [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
    if {![dict exists $masters $master] || ![metal_is_free $inst]} {
      continue
    }
    lassign [metal_location $inst] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_pins [dict get $masters $master]
    }
  }
  if {$best eq {}} {
    error "metal change: no free spare for $function in clusters $clusters"
  }

  $best setDoNotTouch 0
  foreach pins $best_pins net $inputs {
    foreach pin $pins {
      metal_connect [$best findITerm $pin] $net
    }
  }
  metal_connect [$best findITerm Y] $output
  $best setDoNotTouch 1
  lappend ::metal_used [$best getName]
  puts [format "metal change: %s %s on %s at (%.1f, %.1f) um, %.1f um from its place" $function [$output getName] \
    [$best getName] {*}[lmap value [metal_location $best] {ord::dbu_to_microns $value}] [ord::dbu_to_microns $best_distance]]
  return $best
}

# a register's data pin moved to another net
proc metal_rewire {name pin net} {
  set inst [$::metal_block findInst $name]
  metal_connect [$inst findITerm $pin] $net
}

# the centre of a set of instances, in database units
proc metal_centre {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$::metal_block findInst $name]
    if {$inst eq "NULL"} {
      error "metal change: no instance $name"
    }
    lassign [metal_location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# the routing and cut layers that a net's wire uses
proc metal_wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# whether a net's wire stays off the layers that the change leaves as they
# are (METAL_HELD)
proc metal_off_held {net} {
  foreach layer [metal_wire_layers $net] {
    if {[lsearch -exact $::env(METAL_HELD) $layer] >= 0} {
      return 0
    }
  }
  return 1
}

# the shapes of every net's wire on the held layers, by net
proc metal_held_shapes {} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::metal_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set name [$via getName]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set name [lindex $layers 0]
      }
      foreach layer $layers {
        if {[lsearch -exact $::env(METAL_HELD) $layer] >= 0} {
          lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          break
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set held [$net getName] [lsort $boxes]
    }
  }
  return $held
}
