add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid; pdngen cuts m5 at the partitions and m7 at the reserved bands
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.16 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default cut pitch of 34 nm breaks the 45 nm spacing of v6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# partitions bring their own grid up to m5
define_pdn_grid -name partitions -macro -cells {canceller_slice reference_unit} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
