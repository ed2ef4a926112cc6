read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid and fill are never drawn; each level hides more by its
# own setting (PICTURE_HIDDEN)
set hidden [concat {Nets/Power Nets/Ground Instances/Physical/*} $::env(PICTURE_HIDDEN)]
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
gui::show {
  gui::fit
  foreach control $hidden {
    gui::set_display_controls $control visible false
  }
  save_image -width $width $::env(PICTURE_PNG)
} false
