set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc outline_of {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# partitions
set slices [instances_of canceller_slice]
set reference [instances_of reference_unit]
if {[llength $slices] != 4 || [llength $reference] != 1} {
  error "expected four canceller_slice and one reference_unit, found: $slices $reference"
}
lassign [outline_of canceller_slice] slice_width slice_height
lassign [outline_of reference_unit] reference_width reference_height

# outline from the partitions' outlines: the slices span the die between
# the edge strips, and the centre band holds the reference unit and, east of
# it, a column for the top's own cells at half density
set edge_strip 4.0
set north_band 8.0
set south_band 4.0
set channel 8.0
set halo 1.08
set logic_width [expr {max(20.0, $cell_area / (0.5 * $reference_height))}]
set die_width [snap_up [expr {2 * $edge_strip + max($slice_width, \
  $reference_width + $halo + $logic_width)}] $site_width]
set die_height [snap_up [expr {$north_band + 4 * $slice_height + $reference_height \
  + 4 * $channel + $south_band}] $row_height]
set aspect [expr {$die_height / $die_width}]
puts [format "outline %.3f x %.3f um, height over width %.2f" $die_width $die_height $aspect]

# the outline is to be about 1.8 times as tall as wide; tell the slice
# outline of the same area that would give that
if {abs($aspect - 1.8) > 0.18} {
  set slice_area [expr {$slice_width * $slice_height}]
  set fixed [expr {$north_band + $reference_height + 4 * $channel + $south_band}]
  set width $slice_width
  for {set i 0} {$i < 50} {incr i} {
    set width [expr {($fixed + 4 * $slice_area / $width) / 1.8 - 2 * $edge_strip}]
  }
  puts [format "warning: height over width %.2f; a slice of %.1f x %.1f um would give 1.8" \
    $aspect $width [expr {$slice_area / $width}]]
}

# rows stop two rows short of the die edge, so rails and straps stay inside it
set core_margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions from south to north; slices 0 and 1 are mirrored so that the
# op_ and cw_ pins of every slice face the centre band
set column [snap_down [expr {($die_width - $slice_width) / 2}] $site_width]
set stack [list \
  [lindex $slices 3] R0 $slice_height \
  [lindex $slices 2] R0 $slice_height \
  $reference R0 $reference_height \
  [lindex $slices 1] MX $slice_height \
  [lindex $slices 0] MX $slice_height]
set y $south_band
foreach {name orient height} $stack {
  set x [expr {$name eq $reference ? $edge_strip : $column}]
  place_macro -macro_name $name -location [list $x [snap_up $y $row_height]] -orientation $orient
  set y [expr {$y + $height + $channel}]
}

# keep-out round each partition
foreach name [concat $slices $reference] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set margin [ord::microns_to_dbu $halo]
  $inst setHalo $margin $margin $margin $margin
}

# reserved m7 bands, a ninth of the die width each, centred at 1/6, 1/2 and 5/6
set m7 [[ord::get_db_tech] findLayer M7]
set band_width [expr {$die_width / 9.0}]
set bands {}
foreach centre [list [expr {$die_width / 6.0}] [expr {$die_width / 2.0}] [expr {5.0 * $die_width / 6.0}]] {
  set west [ord::microns_to_dbu [expr {$centre - $band_width / 2}]]
  set east [ord::microns_to_dbu [expr {$centre + $band_width / 2}]]
  odb::dbObstruction_create $block $m7 $west 0 $east [ord::microns_to_dbu $die_height]
  lappend bands [format "%.2f-%.2f" [ord::dbu_to_microns $west] [ord::dbu_to_microns $east]]
}
puts "reserved M7 bands at x = [join $bands {, }] um"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# room for the top's own cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "top rows %.0f um2, top cells %.0f um2, utilization %.1f%%" $row_area $cell_area \
  [expr {100.0 * $cell_area / $row_area}]]

source flow/fragaria_sic/pdn.tcl
source flow/fragaria_sic/pins.tcl
