proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_y {inst pin} {
  set box [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins follow from the partitions' places and pins and from port names
# alone, never from the netlist, so that both revisions get the same pins

# clocks, resets and the rx strobe of all four slices in the middle of the
# west edge, beside the reference unit's own clock pin
set clock_pin [pin_y $reference core_clk]
place_pin_row {core_clk axi_clk core_rst_n axi_rst_n rx_in_strobe} west \
  [expr {$clock_pin - 2.0}] [expr {$clock_pin + 2.0}]

# tx reference, rx in and rx out: a port that meets one partition pin
# goes straight across from it to the west or east edge
set across 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx_ref|rx_in|rx_out)_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$iterm getBBox]
  set outline [$inst getBBox]
  if {[$pin xMin] == [$outline xMin]} {
    set x 0
  } elseif {[$pin xMax] == [$outline xMax]} {
    set x $die_width
  } else {
    continue
  }
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
  incr across
}
puts "$across ports straight across from their partition pins"

# coefficient port and axi4-lite above the top's own logic, east of the reference unit
set logic_west [ord::dbu_to_microns [[[$block findInst $reference] getBBox] xMax]]
set logic_middle [expr {($logic_west + $die_width) / 2}]
place_pin_row [ports_matching coef_*] north $logic_west $logic_middle
place_pin_row [ports_matching s_axi_*] north $logic_middle [expr {$die_width - 2.0}]

# scan: ports of the partitions' chains at the west end of the south edge,
# below the partitions' scan pins, and those of the top's own chains below
# the top's logic
set partition_scan {scan_en}
set top_scan {}
foreach index [lsort -integer [lmap name [ports_matching scan_in*] {regsub -all {\D} $name {}}]] {
  set pair [list "scan_in\[$index\]" "scan_out\[$index\]"]
  set partition 0
  set net [[$block findBTerm [lindex $pair 0]] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition 1
      }
    }
  }
  if {$partition} {
    lappend partition_scan {*}$pair
  } else {
    lappend top_scan {*}$pair
  }
}
place_pin_row $partition_scan south 2.0 $logic_west
place_pin_row $top_scan south $logic_west [expr {$die_width - 2.0}]
