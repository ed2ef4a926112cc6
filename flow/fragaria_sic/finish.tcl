source flow/fragaria_sic/setup.tcl
read_stage $results/8_eco.odb
extract_routed $results/final.spef

report_slack finish
report_clock_latency > $reports/finish_clock.txt
report_clock_skew >> $reports/finish_clock.txt
report_clock_skew -hold >> $reports/finish_clock.txt
report_design_area > $reports/finish_area.txt
check_placement -verbose

# the database, the DEF that sign-off and the stream read, and the netlist
# without taps and fillers
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
