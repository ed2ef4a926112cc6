# spare cells for a change in metal alone, named spare_CLUSTER_INDEX beside
# their tie cell spare_CLUSTER_tie
set block [ord::get_db_block]
set db [ord::get_db]

# two inverters serve as a buffer: the clock tree stage reads the output net
# of every buffer, and an open one stops it
set spare_masters {}
foreach name {INVx1 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO22x1 AOI21x1 OAI21x1 SDFHx1 SDFHx1} {
  lappend spare_masters [$db findMaster ${name}_ASAP7_75t_R]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# the clusters of release 1.1, about one spare for every hundred of the
# level's own cells then, kept as they were so that a change in metal finds
# the same spares in every release
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr own_cells
  }
}
set released_clusters {
  canceller_slice {base 15 final 16}
  reference_unit {base 8 final 9}
  fragaria_sic {base 7 final 9}
}
set clusters [dict get $released_clusters $design $::env(REVISION)]

# free spots on a 2.16 um grid along the rows, clear of blockages and of the
# core's edge by SPARE_EDGE_MARGIN; the top's margin keeps the clusters out
# of its port strips and bands
set margin 2.0
if {[info exists ::env(SPARE_EDGE_MARGIN)]} {
  set margin $::env(SPARE_EDGE_MARGIN)
}
set core [$block getCoreArea]
set margin [ord::microns_to_dbu $margin]
set west [expr {[$core xMin] + $margin}]
set east [expr {[$core xMax] - $margin}]
set south [expr {[$core yMin] + $margin}]
set north [expr {[$core yMax] - $margin}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set pitch [expr {8 * $row_height}]

set spots {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] + $row_height / 2}]
  if {([$box yMin] - [$core yMin]) % $pitch != 0 || $y < $south || $y > $north} {
    continue
  }
  for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
    set free [expr {$x >= $west && $x <= $east}]
    foreach blocked $blockages {
      if {$x >= [$blocked xMin] && $x <= [$blocked xMax] && $y >= [$blocked yMin] && $y <= [$blocked yMax]} {
        set free 0
      }
    }
    if {$free} {
      lappend spots [list $x $y]
    }
  }
}
if {[llength $spots] < $clusters} {
  error "spares: [llength $spots] free spots for $clusters clusters"
}

# cluster centres spread evenly over the spots by k-means, seeded as far
# apart as possible from the spot nearest the core's centre; each centre
# then moves to the spot nearest it
proc nearest_spot {spots x y} {
  set best {}
  foreach spot $spots {
    lassign $spot spot_x spot_y
    set gap [expr {double($spot_x - $x) ** 2 + double($spot_y - $y) ** 2}]
    if {$best eq {} || $gap < $best_gap} {
      set best $spot
      set best_gap $gap
    }
  }
  return $best
}

set centres [list [nearest_spot $spots [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
set gaps [lrepeat [llength $spots] Inf]
while {[llength $centres] < $clusters} {
  lassign [lindex $centres end] seed_x seed_y
  set farthest 0
  set index 0
  foreach spot $spots gap $gaps {
    lassign $spot x y
    set gap [expr {min($gap, double($x - $seed_x) ** 2 + double($y - $seed_y) ** 2)}]
    lset gaps $index $gap
    if {$gap > [lindex $gaps $farthest]} {
      set farthest $index
    }
    incr index
  }
  lappend centres [lindex $spots $farthest]
}

for {set round 0} {$round < 50} {incr round} {
  array unset members
  foreach spot $spots {
    lassign $spot x y
    set best 0
    set best_gap Inf
    set k 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set gap [expr {double($x - $centre_x) ** 2 + double($y - $centre_y) ** 2}]
      if {$gap < $best_gap} {
        set best $k
        set best_gap $gap
      }
      incr k
    }
    lappend members($best) $spot
  }
  set moved {}
  for {set k 0} {$k < $clusters} {incr k} {
    if {![info exists members($k)]} {
      lappend moved [lindex $centres $k]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach spot $members($k) {
      incr sum_x [lindex $spot 0]
      incr sum_y [lindex $spot 1]
    }
    lappend moved [list [expr {$sum_x / [llength $members($k)]}] [expr {$sum_y / [llength $members($k)]}]]
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}
set centres [lmap centre $centres {nearest_spot $spots {*}$centre}]

# each cluster on two rows from its centre, the tie first; detailed
# placement then moves the cells to free sites nearby. Inputs are tied low
# and outputs left open. The gates, the tie and its net are dont_touch, so
# that repair and sizing pass them by, but the flops are not, because the
# tree builder stops at a dont_touch flop; their tied clock pin keeps them
# off the tree.
set cluster 0
set tied 0
foreach centre $centres {
  lassign $centre x y
  set x [expr {$x - ($x - [$core xMin]) % [$site getWidth]}]
  set y [expr {$y - $row_height / 2}]

  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]
  set index 0
  foreach master $spare_masters {
    set spare [odb::dbInst_create $block $master "spare_${cluster}_$index"]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
        incr tied
      }
    }
    if {![$master isSequential]} {
      $spare setDoNotTouch 1
    }
    lappend cells $spare
    incr index
  }
  $low setDoNotTouch 1

  set half [expr {([llength $cells] + 1) / 2}]
  foreach row_cells [list [lrange $cells 0 $half-1] [lrange $cells $half end]] row_y [list $y [expr {$y + $row_height}]] {
    set offset 0
    foreach spare $row_cells {
      $spare setLocation [expr {$x + $offset}] $row_y
      $spare setPlacementStatus PLACED
      incr offset [[$spare getMaster] getWidth]
    }
  }
  puts [format "spare cluster %d at (%.2f, %.2f) um" $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr cluster
}
global_connect

set count [expr {$clusters * [llength $spare_masters]}]
puts [format "spares: %d cells in %d clusters beside %d own cells (%.2f%%), %d ties holding %d inputs" \
  $count $clusters $own_cells [expr {100.0 * $count / $own_cells}] $clusters $tied]
