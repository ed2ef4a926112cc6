# outline fixed at RTL freeze, so that the top's floorplan can rely on it
set site_width 0.054
set row_height 0.27
set core_sites 2300
set core_rows 268
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected the four delay-line SRAMs, found: $srams"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# the rows beside the SRAMs need 14 um at least, or they get no tap
set least_column 14.04
if {$core_width < 4 * $sram_width + 4 * $least_column} {
  error [format "a core %.3f um wide leaves columns under %.2f um beside the SRAMs" $core_width $least_column]
}

# two rows of margin north and south keep the outer rails and their vias
# inside the die
set margin [expr {2 * $row_height}]
set width $core_width
set height [expr {$core_height + 2 * $margin}]

# estimate from the synthesized area, for information only
puts [format "synthesized estimate: %.1f um2 of cells and SRAMs, %.1f%% of the core" \
  [expr {$cell_area + $macro_area}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $core_width [expr {$margin + $core_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMs unrotated along the south edge of the core, as two back-to-back
# pairs: the outer pin edges face the west and east columns, the inner ones
# share the channel between the pairs, which is as wide as both columns.
# Their bottom sits on an M4 track pitch, so that the pins lie on M4 tracks.
set m4_pitch 0.048
set sram_y [expr {ceil($margin / $m4_pitch) * $m4_pitch}]
set column [expr {round(($core_width - 4 * $sram_width) / 4 / $site_width) * $site_width}]
set channel [expr {$core_width - 4 * $sram_width - 2 * $column}]
set x $column
foreach name $srams orient {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
  set x [expr {$x + $sram_width + ($orient eq "MY" ? $channel : 0)}]
}
puts [format "SRAMs %s, columns %.2f um, channel %.2f um" $srams $column $channel]

# keep-outs: no rows within 2 um of an SRAM, and half density in front of
# each pin edge, where hold buffers gather; the bands start 1 um out, clear
# of the end caps that the rows get at the keep-out
set halo 2.0
set pin_room 6.0
set pin_top [expr {$sram_y + $sram_height + $halo}]
set pin_edges [list $column [expr {$column + 2 * $sram_width}] \
  [expr {$column + 2 * $sram_width + $channel}] [expr {$column + 4 * $sram_width + $channel}]]
foreach edge $pin_edges side {west east west east} {
  if {$side eq "west"} {
    set outer [expr {$edge - $halo - 1.0}]
    create_blockage -region [list [expr {$outer - $pin_room}] $margin $outer $pin_top] -max_density 50
  } else {
    set outer [expr {$edge + $halo + 1.0}]
    create_blockage -region [list $outer $margin [expr {$outer + $pin_room}] $pin_top] -max_density 50
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

source flow/common/pdn.tcl

# the TX reference enters on the west edge and the basis leaves on the
# east edge towards the window; the register bus comes from the top's
# registers east of the unit
set top [expr {$height - 1.0}]
set middle [expr {$height / 2}]
place_pin_row [concat [bus_bits tx_ref_data 192] tx_ref_strobe] west [expr {$middle + 2.0}] $top
place_pin_row [concat core_clk core_rst_n] west [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_pin_row [concat scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]] west 1.0 [expr {$middle - 2.0}]
place_pin_row [concat basis_valid basis_last [bus_bits basis_tag 10] [bus_bits basis_data 48]] east $middle $top
place_pin_row [concat reg_valid reg_write [bus_bits reg_addr 8] [bus_bits reg_wdata 16] reg_done [bus_bits reg_rdata 16]] \
  east 1.0 [expr {$middle - 1.0}]
