source flow/fragaria_sic/setup.tcl
read_stage $results/7_route.odb
extract_routed $results/7_route.spef
report_slack eco_before

# one round of repair on the extracted wires, the only hold repair of the
# flow: the repaired cells are placed in the gaps that the fillers leave,
# and only the nets that they touch are routed again
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5

# shift mode times the functional inputs from the mean arrival of every
# register, some 8 ps ahead of the AXI slave's own, so its hold is repaired
# as well; the shift constraints replace the functional ones until these
# are read again
read_sdc constraints/$design.shift.sdc
repair_timing -hold -hold_margin 5
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

extract_routed $results/8_eco.spef
report_slack eco
write_stage 8_eco
