source flow/common/setup.tcl
read_stage $results/4_gplace.odb

# SLVT is limited to 28% of the cells, and free repair here raised the
# slice's share to 33%; barred, the repair trades SLVT for LVT cells and
# left 10% with 28 ps of slack
set_dont_use *_ASAP7_75t_SL

# a buffer on every port, which sign-off asks for where a port would meet
# logic directly; then slew, load and fan-out (scan_en gets its tree here),
# then setup
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_limits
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
