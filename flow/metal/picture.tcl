read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the nets that the change drew, highlighted over the cells, with every
# other wire, the grid and fill hidden
set nets {}
set list [open $::env(PICTURE_NETS)]
while {[gets $list name] >= 0} {
  lappend nets $name
}
close $list
gui::show {
  gui::fit
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
    gui::set_display_controls $control visible false
  }
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width 1000 $::env(PICTURE_PNG)
} false
