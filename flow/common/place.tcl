source flow/common/setup.tcl
read_stage $results/4_gplace.odb
source flow/common/spares.tcl

# SLVT is limited to 28% of the cells, and free repair here raised the
# slice's share to 33%; barred, the repair trades SLVT for LVT cells and
# left 10% with 28 ps of slack
set_dont_use *_ASAP7_75t_SL

# a buffer on every port, which sign-off asks for where a port would meet
# logic directly; at the top the TX, RX and AXI ports would else meet a
# partition pin or the logic straight
buffer_ports -inputs -outputs

# slew, load and fan-out first, then setup; scan_en gets its tree here, as a
# plain net unless the level keeps its case analysis
# (PLACE_REPAIR_SCAN_ENABLE=0, the top)
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_SCAN_ENABLE)] && !$::env(PLACE_REPAIR_SCAN_ENABLE)} {
  repair_design
} else {
  # buffer_ports leaves out scan_en, which the constraints hold constant, and
  # the tree that repair then builds can leave a flop on the port itself
  set scan_enable_buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
  set_dont_touch $scan_enable_buffer
  repair_limits
}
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
