source flow/common/setup.tcl
source flow/common/useful_skew.tcl
set ::clock_tree_built 1
read_stage $results/6_cts.odb
set_wire_rc -clock -layer M5

# a share of each layer stays free for the detailed router's vias and
# pin access; congestion is judged here, and an overflow stops the flow
set_global_routing_layer_adjustment M2-M5 0.2
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on the global routes, then route again what moved, with 10 ps
# of setup in hand for the detailed routes; slews keep a margin too, since
# the detailed routes took the scan enable of some clock gates 1% over its
# limit
set_dont_use *_ASAP7_75t_SL
set slew_margin 10
set setup_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# registers that launch the paths that still fail are clocked earlier where
# their inputs allow it, and their new clock nets are routed before the
# last repair
launch_early 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/groute_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/groute_hold.txt
report_worst_slack -max > $reports/groute_slack.txt
report_tns >> $reports/groute_slack.txt
report_worst_slack -min >> $reports/groute_slack.txt
report_design_area > $reports/groute_area.txt
write_guides $results/7_groute.guide
write_stage 7_groute
