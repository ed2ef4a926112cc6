add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# a level's supply pins are its top straps: M5 in a partition, M7 at the top
set pin_layer M5
if {[info exists ::env(PDN_PIN_LAYER)]} {
  set pin_layer $::env(PDN_PIN_LAYER)
}

# rails on the cells' supply pins and straps on M5; the drop is mostly along
# the rails and down the via stacks, so the straps stand close: at a 10.8 um
# pitch the slice dropped 4.5%, at 2.16 um 0.69% against a budget of 0.8%
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {$pin_layer eq "M5"} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -snap_to_grid -extend_to_boundary
} else {
  # top grid; pdngen cuts m5 at the partitions and m7 at the reserved bands
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -snap_to_grid
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.08 -snap_to_grid
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.16 -snap_to_grid -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$pin_layer ne "M5"} {
  add_pdn_connect -grid core -layers {M5 M6}

  # the default cut pitch of 34 nm breaks the 45 nm spacing of v6
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
}

# macros bring their own supply: the SRAMs on M4 stripes, which a
# partition's M5 straps cross, and the partitions their M5 grid, which the
# top's M6 straps cross (PDN_MACRO_LAYERS); only the SRAMs keep a halo
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
set macro_layers {M4 M5}
if {[info exists ::env(PDN_MACRO_LAYERS)]} {
  set macro_layers $::env(PDN_MACRO_LAYERS)
}
set macro_halo {-halo 2.0}
if {[info exists ::env(PDN_MACRO_HALO)]} {
  set macro_halo [expr {$::env(PDN_MACRO_HALO) eq "" ? {} : [list -halo $::env(PDN_MACRO_HALO)]}]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE {*}$macro_halo
add_pdn_connect -grid macros -layers $macro_layers

pdngen
