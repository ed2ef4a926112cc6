source flow/common/setup.tcl
read_stage $results/5_place.odb

# a trial route of the placed top, on its own layers and around the reserved
# M7 bands; nothing of it is kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/place_routed_slack.txt
report_tns >> $reports/place_routed_slack.txt
