# global placement puts chain a's buffer, lanes and accumulator east of
# SRAM A and chain b's west of SRAM B, each in front of its own SRAM's pins,
# and leaves the column between them to the logic that both chains share,
# under the op_ pins; left free, it put the final revision's chain a logic
# on both sides of the slice. The regions hold for global placement alone.
set block [ord::get_db_block]
set chain_patterns {
  a {g_lane*.u_lane_a.* u_accumulator_a.* g_buffered.u_buffer_a.*}
  b {g_lane*.u_lane_b.* u_accumulator_b.* g_buffered.u_buffer_b.*}
}

# a chain's registers, and the logic in their fan-in up to other registers
set side {}
foreach {chain patterns} $chain_patterns {
  set frontier {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend frontier $inst
        dict set side [$inst getName] $chain
        break
      }
    }
  }
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      set name [$source getName]
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $side $name] && [dict get $side $name] ne $chain} {
        dict set side $name shared
      } elseif {![dict exists $side $name]} {
        dict set side $name $chain
      }
      lappend frontier $source
    }
  }
}

# from each SRAM's keep-out to the shared column, which is as wide as the
# shared cells need at the density of the chains' own regions
set core [$block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west_edge [$box xMax]
    } else {
      set east_edge [$box xMin]
    }
  }
}
set areas {a 0.0 b 0.0 shared 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set owner shared
  if {[dict exists $side [$inst getName]]} {
    set owner [dict get $side [$inst getName]]
  }
  dict set areas $owner [expr {[dict get $areas $owner] + [$master getWidth] * [$master getHeight]}]
}
set halo [ord::microns_to_dbu 2.0]
set inner_west [expr {$west_edge + $halo}]
set inner_east [expr {$east_edge - $halo}]
set chains_area [expr {[dict get $areas a] + [dict get $areas b]}]
set shared_width [expr {int(($inner_east - $inner_west) * [dict get $areas shared] / ($chains_area + [dict get $areas shared]))}]
set middle [expr {($inner_west + $inner_east) / 2}]
set boxes [list \
  a [list $inner_west [$core yMin] [expr {$middle - $shared_width / 2}] [$core yMax]] \
  b [list [expr {$middle + $shared_width / 2}] [$core yMin] $inner_east [$core yMax]]]
puts [format "shared logic: %.1f um2 in a column of %.1f um" \
  [expr {[dict get $areas shared] / 1e6}] [ord::dbu_to_microns $shared_width]]
foreach {chain box} $boxes {
  set region [odb::dbRegion_create $block chain_$chain]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  dict for {name owner} $side {
    if {$owner eq $chain} {
      $region addInst [$block findInst $name]
      incr count
    }
  }
  puts [format "chain %s: %d cells, %.1f um2, between x = %.1f and %.1f um" $chain $count \
    [expr {[dict get $areas $chain] / 1e6}] [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 2]]]
}
