source flow/common/setup.tcl
read_db $results/4_gplace.odb
set block [ord::get_db_block]
set failures {}
set checks 0

# constraints that match nothing: every query of the SDC must find objects
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
source $platform/setRC.tcl
incr checks
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraint queries match nothing: [join $unmatched {; }]"
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $reports/check_unconstrained.txt
set unconstrained 0
set listing [open $reports/check_unconstrained.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $listing
incr checks
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints, listed in check_unconstrained.txt"
}

# macros: placed and fixed, inside the core, on the manufacturing grid,
# in an orientation of the floorplan and clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "leaves the core"
  }
  if {[lindex [$inst getOrigin] 0] % $grid != 0 || [lindex [$inst getOrigin] 1] % $grid != 0} {
    lappend problems "is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  incr checks
  if {[llength $problems] > 0} {
    lappend failures "macro $name [join $problems {, }]"
  }
  lappend macros $inst
}
incr checks
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# supplies: every supply pin on a supply net of its kind, and each grid whole;
# the cells are not yet on their rows, so the grid is checked as drawn
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
incr checks
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins off their nets, the first ten named in the log"
}
foreach supply {VDD VSS} {
  incr checks
  if {[catch {check_power_grid -net $supply -floorplanning -error_file $reports/check_grid_$supply.rpt} message]} {
    lappend failures "grid $supply: $message"
  }
}

set report [open $reports/check_gplace.txt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "checks after global placement: [expr {$checks - [llength $failures]}] passed, [llength $failures] failed"
close $report
if {[llength $failures] > 0} {
  exit 1
}
