proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# tx reference, rx in and rx out: a port that meets one partition pin
# goes straight across from it to the west or east edge
set across 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx_ref|rx_in|rx_out)_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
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

# clocks, resets and the rx strobe of all four slices in the middle of the west edge
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {core_clk axi_clk core_rst_n axi_rst_n rx_in_strobe} \
  -region left:[expr {$middle - 6}]-[expr {$middle + 6}]

# coefficient port and axi4-lite above the top's own logic, east of the reference unit
set logic_west [ord::dbu_to_microns [[[$block findInst $reference] getBBox] xMax]]
set logic_middle [expr {($logic_west + $die_width) / 2}]
set_io_pin_constraint -pin_names [ports_matching coef_*] -region top:$logic_west-$logic_middle
set_io_pin_constraint -pin_names [ports_matching s_axi_*] -region top:$logic_middle-$die_width

# scan: ports of the partitions' chains at the west end of the south edge,
# below the partitions' scan pins, and those of the top's own chains below
# the top's logic
set partition_scan {scan_en}
set top_scan {}
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  set net [[$block findBTerm $name] getNet]
  set partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition 1
    }
  }
  if {$partition} {
    lappend partition_scan $name
  } else {
    lappend top_scan $name
  }
}
set_io_pin_constraint -pin_names $partition_scan -region bottom:0-$logic_west
set_io_pin_constraint -pin_names $top_scan -region bottom:$logic_west-$die_width

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
