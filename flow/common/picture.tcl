read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, SRAMs, pins and the clock tree, without signal wires, the supply
# grid and fill
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 900 $::env(PICTURE_PNG)
} false
