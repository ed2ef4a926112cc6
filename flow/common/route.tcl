source flow/common/setup.tcl
set ::clock_tree_built 1
read_stage $results/7_groute.odb

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# the half-density bands in front of the SRAM pins served placement alone;
# fill closes the rows through them too, so that no n-well is cut off from
# the taps at the ends of its row
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# decap cells in the gaps first, plain fillers in what is left
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# written before extraction, which drops the router's patches
write_stage 8_route

extract_routed 8_route
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/route_hold.txt
report_worst_slack -max > $reports/route_slack.txt
report_tns >> $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_design_area > $reports/route_area.txt
