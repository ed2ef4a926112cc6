source flow/fragaria_sic/setup.tcl
read_stage $results/6_cts.odb

# global route; an overflow stops the stage
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack groute_first

# repair on the global routes; the functional constraints hold scan_en by
# case analysis, which hides its slew from the repair, so the slew repair
# takes it as a plain net
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_slack groute

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill every gap in the rows; decap cells would need their own room from
# the wires, so plain fillers only
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

write_stage 7_route
