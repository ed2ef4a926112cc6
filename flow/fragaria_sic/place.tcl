source flow/common/setup.tcl
read_stage $results/4_gplace.odb

# as in the partitions, repairs take no SLVT cells
set_dont_use *_ASAP7_75t_SL

# every port that switches gets a buffer in the edge strips; the TX, RX and
# AXI ports would else meet a partition pin or the logic straight
buffer_ports -inputs -outputs

# slew, load and fan-out first (scan_en gets its tree here), then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_timing.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_design_area > $reports/place_area.txt
write_stage 5_place
