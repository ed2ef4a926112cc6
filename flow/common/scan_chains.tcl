# stitches the scan flops into one chain per scan_in/scan_out pair, by place:
# each chain takes a band of flops of equal count, from south to north as its
# ports stand on the edge, runs east through the north half of its band and
# back west through the south half
proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend ports [list $index [lindex [$bterm getFirstPinLocation] 1]]
    }
  }
  set chains [llength $ports]
  set order {}
  foreach port [lsort -real -index 1 $ports] {
    lappend order [lindex $port 0]
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]

  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $order $band]
    set first [expr {$band * $count / $chains}]
    set last [expr {($band + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $flops $first [expr {$middle - 1}]]]
    set north [lsort -integer -index 1 [lrange $flops $middle $last]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [concat $north $south] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $previous
      }
    }

    # the RTL ties scan_out low: replace the tie by a buffer from the chain
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set loaded 1
          }
        }
        if {!$loaded} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set end [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    puts "scan chain $chain: [expr {$last - $first + 1}] flops"
  }
  global_connect
}
