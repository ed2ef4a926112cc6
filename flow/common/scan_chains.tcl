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

# stitches the given flops into one chain for each scan_in/scan_out index,
# by place; each chain takes a strip of flops of equal count, in the order in
# which its ports stand along the edge. On the west or east edge (axis y) the
# strips are bands from south to north, and a chain runs east through the
# north half of its band and back west through the south half. On the north
# or south edge (axis x) they are columns from west to east, and a chain runs
# north through the west half of its column and back south through the east
# half.
proc stitch_scan_chains {chains flops axis} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set along [expr {$axis eq "y" ? 1 : 0}]
  set across [expr {1 - $along}]

  set ports {}
  foreach chain $chains {
    set location [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation]
    lappend ports [list $chain [lindex $location $along]]
  }
  set chains [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index [expr {$along + 1}] $located]
  set count [llength $located]
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]

  set strips [llength $chains]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set low [lrange $located $first [expr {$middle - 1}]]
    set high [lrange $located $middle $last]
    if {$axis eq "y"} {
      set order [concat [lsort -integer -index 1 $high] [lsort -integer -decreasing -index 1 $low]]
    } else {
      set order [concat [lsort -integer -index 2 $low] [lsort -integer -decreasing -index 2 $high]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $previous
      }
    }

    # the RTL ties scan_out low; a buffer at the port takes the last flop
    # in place of the tie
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
