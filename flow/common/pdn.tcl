add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on the cells' supply pins, straps on M5 as the partition's supply pins;
# the drop is mostly along the rails and down the via stacks, so the straps
# stand close: at a 10.8 um pitch the slice dropped 4.5%, at 2.16 um 0.69%
# against a budget of 0.8%
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs bring their supply on M4 stripes, which the M5 straps cross
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
