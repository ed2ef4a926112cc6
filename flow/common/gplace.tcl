source flow/common/setup.tcl
source flow/common/scan_chains.tcl
read_stage $results/3_scan.odb

# a level's own placement regions
if {[file exists flow/$design/regions.tcl]} {
  source flow/$design/regions.tcl
}

set density 0.60
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density

# four chains in bands by location from south to north, then room for
# their wires and buffers
set flops [clock_domain_flops core_clk]
if {[llength $flops] != [llength [get_cells -filter "ref_name =~ SDFH*"]]} {
  error "scan flops off the core clock"
}
stitch_scan_chains {0 1 2 3} $flops y
global_placement -incremental -timing_driven -density $density

# regions guide global placement alone: clock and repair buffers must be
# free to stand beside their loads
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $reports/gplace_timing.txt
report_worst_slack -max > $reports/gplace_slack.txt
report_tns >> $reports/gplace_slack.txt
write_stage 4_gplace
