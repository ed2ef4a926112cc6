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
# it, a column for the top's own cells
set edge_strip 4.0
set north_band 8.0
set south_band 4.0
set channel 8.0
set halo 1.08
set die_width [snap_up [expr {2 * $edge_strip + $slice_width}] $site_width]

# the column must hold the top's own cells of the final revision at no more
# than half density beside the reference unit
set column_width [expr {$die_width - 2 * $edge_strip - $reference_width - $halo}]
set column_density [expr {$cell_area / ($column_width * $reference_height)}]
puts [format "logic column %.1f x %.2f um, top cells %.0f um2 at %.1f%%" \
  $column_width $reference_height $cell_area [expr {100.0 * $column_density}]]
if {$column_density > 0.5} {
  error "the top's cells need more than half of the column east of the reference unit"
}

# partitions from south to north on whole rows; slices 0 and 1 are mirrored
# so that the op_ and cw_ pins of every slice face the centre band
set stack [list \
  [lindex $slices 3] R0 $slice_height \
  [lindex $slices 2] R0 $slice_height \
  $reference R0 $reference_height \
  [lindex $slices 1] MX $slice_height \
  [lindex $slices 0] MX $slice_height]
set y [snap_up $south_band $row_height]
set rows {}
foreach {name orient height} $stack {
  lappend rows $name $orient $y
  set top [expr {$y + $height}]
  set y [snap_up [expr {$top + $channel}] $row_height]
}
set die_height [snap_up [expr {$top + $north_band}] $row_height]
set aspect [expr {$die_height / $die_width}]
puts [format "outline %.3f x %.3f um, %.0f um2, height over width %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] $aspect]
if {$aspect < 1.76 || $aspect > 1.84} {
  error [format "height over width %.3f lies outside 1.76 to 1.84" $aspect]
}

# rows stop two rows short of the die edge, so rails and straps stay inside it
set core_margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set west_edge [snap_down [expr {($die_width - $slice_width) / 2}] $site_width]
foreach {name orient y} $rows {
  place_macro -macro_name $name -location [list $west_edge $y] -orientation $orient
}

# channels between the partitions as placed
set previous {}
foreach {name orient y} $rows {
  set box [[$block findInst $name] getBBox]
  if {$previous ne {}} {
    set gap [ord::dbu_to_microns [expr {[$box yMin] - [$previous yMax]}]]
    puts [format "channel below %s: %.2f um" $name $gap]
    if {$gap > 12.0} {
      error [format "channel below %s is %.2f um, over 12 um" $name $gap]
    }
  }
  set previous $box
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

source flow/common/pdn.tcl
source flow/fragaria_sic/pins.tcl
