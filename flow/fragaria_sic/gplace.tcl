source flow/common/setup.tcl
source flow/common/scan_chains.tcl
read_stage $results/3_scan.odb
set block [ord::get_db_block]

# operand select: its registers and the multiplexers that feed them
set select {}
foreach inst [$block getInsts] {
  if {[string match u_select.* [$inst getName]]} {
    lappend select $inst
  }
}
set frontier $select
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || $source in $select} {
      continue
    }
    lappend select $source
    lappend frontier $source
  }
}

# placed as one cluster east of the reference unit, level with the middle of
# the centre band, where the window gathers; some 1,500 window bits converge
# on it, so its region is sized for about a third of full density
set area 0.0
foreach inst $select {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reference_unit"} {
    set reference [$inst getBBox]
    set keep_out [[$inst getHalo] xMax]
  }
}
set west [ord::dbu_to_microns [expr {[$reference xMax] + $keep_out}]]
set east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set height [expr {$area / 0.35 / ($east - $west)}]
set middle [ord::dbu_to_microns [expr {([$reference yMin] + [$reference yMax]) / 2}]]
set region [odb::dbRegion_create $block operand_select]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu [expr {$middle - $height / 2}]] \
  [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$middle + $height / 2}]]
foreach inst $select {
  $region addInst $inst
}
puts [format "operand select: %d cells, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f)" [llength $select] $area \
  [expr {$east - $west}] $height $west [expr {$middle - $height / 2}]]

# the scan ports' nets run up to 300 um to the far partitions; timing-driven
# placement strings a dozen buffers on each, so they wait for repair_design
set scan_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_nets [[$bterm getNet] getName]
  }
}
set_dont_touch $scan_nets

set density 0.60
global_placement -timing_driven -density $density

# three chains on core_clk and one on axi_clk, scan_in and scan_out 20 to 23
unset_dont_touch $scan_nets
stitch_scan_chains {20 21 22} [clock_domain_flops core_clk] x
stitch_scan_chains {23} [clock_domain_flops axi_clk] x
set_dont_touch $scan_nets
global_placement -incremental -timing_driven -density $density
unset_dont_touch $scan_nets

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $reports/gplace_timing.txt
report_worst_slack -max > $reports/gplace_slack.txt
report_tns >> $reports/gplace_slack.txt
write_stage 4_gplace
