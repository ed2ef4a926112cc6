# outline fixed at RTL freeze, so that the top can be planned from it and
# both revisions share it: 3,223 sites by 190 rows
set row_height 0.27
set site_width 0.054
set core_sites 3223
set core_rows 190
set margin [expr {2 * $row_height}]

set block [ord::get_db_block]

# coefficient SRAMs by master: one fakeram_256x64 a chain at 30.72 MS/s
# (u_ram_a, u_ram_b), two fakeram7_128x64 banks a chain at 46.08 MS/s
# (u_ram_a0 and u_ram_a1, u_ram_b0 and u_ram_b1)
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x64 fakeram7_128x64}} {
    dict lappend srams $master [$inst getName]
  }
}
if {[dict size $srams] != 1} {
  error "expected the coefficient SRAMs of one master, found: $srams"
}
set sram_master [lindex [dict keys $srams] 0]
set banks [dict get {fakeram_256x64 1 fakeram7_128x64 2} $sram_master]
set srams [lsort [dict get $srams $sram_master]]
set wrappers [expr {$banks == 1 ? {u_ram_a u_ram_b} : {u_ram_a0 u_ram_a1 u_ram_b0 u_ram_b1}}]
if {[lmap name $srams {lindex [split $name .] 0}] ne $wrappers} {
  error "expected the $sram_master of $wrappers, found: $srams"
}
set chain_a [lrange $srams 0 $banks-1]
set chain_b [lrange $srams $banks end]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]

# two rows of margin north and south keep the outer rails and their vias
# inside the die
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set width $core_width
set height [expr {$core_height + 2 * $margin}]
puts [format "outline %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $width $height \
  [expr {$width * $height}] $core_width $core_height]
puts [format "synthesized area on this core: %.1f%% (cells %.1f um2, SRAMs %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $core_width [expr {$margin + $core_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMs in the two corners of the south edge, away from the op_ pins, each
# with its pin edge facing its own chain: chain a mirrored at the west
# corner, chain b unrotated at the east corner. Their bottom sits on the
# first M4 track pitch above the core edge, so that the pins, 0.288 um
# apart, lie on M4 tracks.
set m4_pitch 0.048
set sram_y [expr {ceil($margin / $m4_pitch) * $m4_pitch}]
set sram_b_x [expr {$core_width - $sram_width}]

# a chain's two banks stand one on the other, bank 0 at the edge and bank 1
# two M4 pitches above it. The banks' M4 obstructions are wide metal, which
# needs 0.072 um of spacing: flush, bank 1's lowest pin (0.048 um above its
# edge) stood too close to bank 0's obstruction, and one pitch apart the two
# obstructions did, each at both chains.
set bank_pitch [expr {$sram_height + 2 * $m4_pitch}]
for {set bank 0} {$bank < $banks} {incr bank} {
  set y [expr {$sram_y + $bank * $bank_pitch}]
  place_macro -macro_name [lindex $chain_a $bank] -location [list 0 $y] -orientation MY
  place_macro -macro_name [lindex $chain_b $bank] -location [list $sram_b_x $y] -orientation R0
}
puts "chain a: $chain_a, chain b: $chain_b ($sram_master)"

# keep-outs: no rows within 2 um of an SRAM, and half density in front of
# the pin edges, where hold buffers gather; the band starts 1 um out, clear
# of the end caps that the rows get at the keep-out
set halo 2.0
set pin_room 6.0
set a_pins [expr {$sram_width + $halo + 1.0}]
set b_pins [expr {$sram_b_x - $halo - 1.0}]
set sram_top [expr {$sram_y + ($banks - 1) * $bank_pitch + $sram_height + $halo}]
create_blockage -region [list $a_pins $margin [expr {$a_pins + $pin_room}] $sram_top] -max_density 50
create_blockage -region [list [expr {$b_pins - $pin_room}] $margin $b_pins $sram_top] -max_density 50

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

source flow/common/pdn.tcl

# operands and coefficient writes on the middle of the north edge, which
# faces the centre band, with clock, reset and scan west of them
set middle [expr {round($width / 2 / $site_width) * $site_width}]
set north_pins [concat op_valid op_first op_last [bus_bits op_data 72] op_read [bus_bits op_raddr 8] \
  op_commit op_enable cw_valid cw_chain [bus_bits cw_addr 8] [bus_bits cw_data 48]]
place_pin_row $north_pins north [expr {$middle - 30.0}] [expr {$middle + 30.0}]

set control_pins [concat core_clk core_rst_n scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_pin_row $control_pins north [expr {$middle - 40.0}] [expr {$middle - 31.0}]

# RX in on the west edge and RX out on the east edge, north of the keep-out
# of a fakeram_256x64, so that no pin stands in front of an SRAM. Both
# variants take this bound from that master, so that they share their pins;
# over the taller bank pair the lowest pins stand 0.9 um above bank 1, in its
# row keep-out but clear of its obstruction.
set released_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set rx_bottom [expr {$sram_y + $released_height + $halo + 0.2}]
set rx_top [expr {$height - 0.2}]
set rx_out_pins [concat [bus_bits rx_out_data 48] rx_out_strobe]
place_pin_row [concat [bus_bits rx_in_data 48] rx_in_strobe] west $rx_bottom $rx_top

# the outermost VSS strap stands 0.17 um inside the east edge, and a wire
# to a pin on the M4 track of one of its via stacks breaks the spacing
# rules, so RX out pins take only tracks 0.072 um clear of those stacks.
# The stacks' heights are read from the whole grid, because the rows beside
# bank 1 of the 46.08 MS/s variant stop at its keep-out and have no stack at
# the edge, and the pins must stand where the 30.72 MS/s variant has them.
set die [$block getDieArea]
set clearance [ord::microns_to_dbu 0.072]
set edge_vias {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box yMax] + $clearance >= [ord::microns_to_dbu $rx_bottom]} {
      lappend edge_vias [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set edge_vias [lsort -unique $edge_vias]
set free {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  if {$track < [ord::microns_to_dbu $rx_bottom] || $track > [ord::microns_to_dbu $rx_top]} {
    continue
  }
  set clear 1
  foreach span $edge_vias {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $track
  }
}
set step [expr {double([llength $free] - 1) / ([llength $rx_out_pins] - 1)}]
if {$step < 2.0} {
  error "[llength $free] free M4 tracks on the east edge hold no [llength $rx_out_pins] RX out pins"
}
for {set i 0} {$i < [llength $rx_out_pins]} {incr i} {
  set track [lindex $free [expr {int(round($i * $step))}]]
  place_pin -pin_name [lindex $rx_out_pins $i] -layer M4 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $track]]
}
puts [format "RX out pins on %d of %d free M4 tracks" [llength $rx_out_pins] [llength $free]]

# each RX out pin gets its driver beside it, fixed in the row nearest the
# pin, so that the pin carries no long wire inside the slice; the placement
# stage then leaves these nets alone
set driver [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set taken {}
set end_caps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend end_caps $inst
  }
}
foreach name $rx_out_pins {
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$die xMax] - [ord::microns_to_dbu 1.0]} {
      continue
    }
    set distance [expr {abs([$box yMin] + [$box dy] / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no row at the east edge for $name"
  }
  set row_box [$nearest getBBox]
  set row_name [$nearest getName]
  set east [$row_box xMax]
  foreach inst $end_caps {
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMax] > $east - [ord::microns_to_dbu 2.0]} {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  if {[dict exists $taken $row_name]} {
    set east [expr {min($east, [dict get $taken $row_name])}]
  }
  set x [expr {$east - [$driver getWidth]}]
  set x [expr {$x - ($x - [$row_box xMin]) % [[$nearest getSite] getWidth]}]
  dict set taken $row_name $x

  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [$driver getName] \
    -buffer_name rx_out_driver -net_name rx_out_driven]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
}
puts "RX out: [llength $rx_out_pins] drivers of [$driver getName] at the east edge"
