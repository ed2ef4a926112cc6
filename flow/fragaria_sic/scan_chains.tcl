# scan flops clocked from a clock port, through clock gates
proc clock_domain_flops {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set flops {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $flops
}

# one chain per scan port through the given flops; the ports stand on the
# south edge, so each chain takes a column of flops of equal count, in the
# order of its ports from west to east, runs north through the west half of
# its column and back south through the east half; the RTL ties the chain's
# scan_out low, so the buffer at that port is taken from the tie to the last
# flop
proc stitch_chains {chains flops} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set ports {}
  foreach chain $chains {
    lappend ports [list $chain [lindex [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 0]]
  }
  set chains [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]

  set columns [llength $chains]
  for {set column 0} {$column < $columns} {incr column} {
    set chain [lindex $chains $column]
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west [lsort -integer -index 2 [lrange $located $first [expr {$middle - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $located $middle $last]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [concat $west $east] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $previous
      }
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set end [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
      [$end findITerm Y] connect $out_net
      set input [$end findITerm A]
    }
    $input disconnect
    $input connect $previous
    puts "scan chain $chain: [expr {$last - $first + 1}] flops"
  }

  # ties left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  global_connect
}
