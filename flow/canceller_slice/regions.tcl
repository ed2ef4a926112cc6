# global placement puts chain a's buffer, lanes and accumulator beside SRAM
# A, west of it, and chain b's beside SRAM B, east of it, so that only the
# shared operands, coefficient writes and the RX path cross the band over
# the SRAMs; left free, it put the final revision's chain a logic on both
# sides, and 477 nets then crossed where the band has 339 tracks. The band
# itself stays free for the shared logic, and the regions hold for global
# placement alone.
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

# beside the SRAMs, below the top of their keep-out
set core [$block getCoreArea]
set west_edge [$core xMax]
set east_edge [$core xMin]
set top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set halo [ord::microns_to_dbu 2.0]
set boxes [list \
  a [list [$core xMin] [$core yMin] [expr {$west_edge - $halo}] [expr {$top + $halo}]] \
  b [list [expr {$east_edge + $halo}] [$core yMin] [$core xMax] [expr {$top + $halo}]]]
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
  puts [format "chain %s: %d cells between x = %.1f and %.1f um" $chain $count \
    [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 2]]]
}
