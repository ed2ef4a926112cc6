set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "expected the two coefficient SRAMs, found: $srams"
}
lassign $srams sram_a sram_b
set sram_width [ord::dbu_to_microns [[[$block findInst $sram_a] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[$block findInst $sram_a] getMaster] getHeight]]

# core at half utilization with the scan flops, and the aspect of the first
# cut (172 x 50 um) unless the band north of the SRAMs needs more height.
# That band carries all the west to east traffic over the SRAMs, about 290
# nets (RX, the broadcast operands, the coefficient writes and their
# controls); M2 and M4 give about 36 tracks an um there once the router's
# reserve is taken, and the band's own cells take a share, so it needs 12 um.
set utilization 0.50
set aspect [expr {50.0 / 172.0}]
set crossing_band 12.0
set row_height 0.27
set site_width 0.054
set area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($area * $aspect), $sram_height + $crossing_band)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($area / $core_height / $site_width) * $site_width}]

# two rows of margin north and south keep the outer rails and their vias
# inside the die
set margin [expr {2 * $row_height}]
set width $core_width
set height [expr {$core_height + 2 * $margin}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $core_width [expr {$margin + $core_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMs back to back at the middle of the south edge of the core; A faces
# chain a's lanes to the west, B is mirrored and faces east. Their bottom
# sits on the first M4 track pitch above the core edge, so that the pins,
# 0.288 um apart, lie on M4 tracks.
set m4_pitch 0.048
set sram_y [expr {ceil($margin / $m4_pitch) * $m4_pitch}]
set middle [expr {round($width / 2 / $site_width) * $site_width}]
place_macro -macro_name $sram_a -location [list [expr {$middle - $sram_width}] $sram_y] -orientation R0
place_macro -macro_name $sram_b -location [list $middle $sram_y] -orientation MY
puts "SRAM A $sram_a, SRAM B $sram_b"

# keep-outs: no rows within 2 um of an SRAM, and half density in front of
# the pin edges, where hold buffers gather; the band starts 1 um out, clear
# of the end caps that the rows get at the keep-out
set halo 2.0
set pin_room 6.0
set west_pins [expr {$middle - $sram_width - $halo - 1.0}]
set east_pins [expr {$middle + $sram_width + $halo + 1.0}]
set pin_top [expr {$sram_y + $sram_height + $halo}]
create_blockage -region [list [expr {$west_pins - $pin_room}] $margin $west_pins $pin_top] -max_density 50
create_blockage -region [list $east_pins $margin [expr {$east_pins + $pin_room}] $pin_top] -max_density 50

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

source flow/common/pdn.tcl

# operands and coefficient writes on the middle of the north edge, which
# faces the centre band; RX in on the west edge, RX out on the east edge
set north_pins [concat op_valid op_first op_last [bus_bits op_data 72] op_read [bus_bits op_raddr 8] \
  op_commit op_enable cw_valid cw_chain [bus_bits cw_addr 8] [bus_bits cw_data 48]]
place_pin_row $north_pins north [expr {$middle - 30.0}] [expr {$middle + 30.0}]

set rx_top [expr {$height - 1.0}]
set rx_bottom [expr {$height * 0.3}]
place_pin_row [concat [bus_bits rx_in_data 48] rx_in_strobe] west $rx_bottom $rx_top
place_pin_row [concat [bus_bits rx_out_data 48] rx_out_strobe] east $rx_bottom $rx_top

# clock, reset and scan where the top brings them, low on the west edge
set control_pins [concat core_clk core_rst_n scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_pin_row $control_pins west 1.0 [expr {$rx_bottom - 1.0}]
