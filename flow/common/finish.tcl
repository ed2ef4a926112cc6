source flow/common/setup.tcl
set ::clock_tree_built 1
read_stage $results/9_eco.odb
check_placement -verbose

# hand-off: database, DEF, netlist without physical-only cells, and the
# constraints as read
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
write_sdc $results/final.sdc

# parasitics and the final figures at both corners
extract_routed final
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded > $reports/final_timing.txt
report_checks -path_delay min -group_path_count 50 -format full_clock_expanded > $reports/final_hold.txt
report_clock_skew > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_worst_slack -max > $reports/final_slack.txt
report_tns >> $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
report_tns -min >> $reports/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
