source flow/common/setup.tcl
read_stage $results/2_floorplan.odb

# every flop becomes its scan twin of the same drive and threshold voltage;
# the instance keeps its name, so that equivalence pairs it with the RTL
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan flops: $swapped swapped, $remaining plain flops left"
if {$remaining > 0} {
  error "flops without a scan twin remain"
}

write_stage 3_scan
