# symmetric saturation at RX out: in each of the four parts (Q and I of
# chains a and b) bit 0 of the output register becomes 1 when the crossing
# register holds 0x800. The detector reads the twelve true bits at the
# output register's data pins.
set sample_bits 12
set parts 4

# the registers of each part, and the centre of its crossing registers
for {set part 0} {$part < $parts} {incr part} {
  set crossing {}
  set output {}
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    set index [expr {$sample_bits * $part + $bit}]
    lappend crossing "u_receive.crossing\[$index\]\$_DFF_P_"
    lappend output "u_receive.rx_out_data\[$index\]\$_DFF_P_"
  }
  set output_registers($part) $output
  set centre($part) [metal_centre $crossing]
  set output_centre($part) [metal_centre $output]
}

# each detector takes two whole clusters, each with three NOR-like gates: a
# cluster holds at most one step of its path to the other. Parts choose in
# the order that gives the least sum of each pair's distances to the part
# and to each other, each part the best pair left.
set places {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    dict set places $cluster [metal_location $inst]
  }
}
proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc best_pairs {order} {
  set taken {}
  set total 0
  set pairs {}
  foreach part $order {
    set best {}
    foreach {first first_place} $::places {
      foreach {second second_place} $::places {
        if {$second <= $first || [lsearch -exact $taken $first] >= 0 || [lsearch -exact $taken $second] >= 0} {
          continue
        }
        set cost [expr {[gap $::centre($part) $first_place] + [gap $::centre($part) $second_place] + [gap $first_place $second_place]}]
        if {$best eq {} || $cost < $best_cost} {
          set best [list $first $second]
          set best_cost $cost
        }
      }
    }
    if {$best eq {}} {
      error "metal change: too few spare clusters"
    }
    lappend taken {*}$best
    dict set pairs $part $best
    set total [expr {$total + $best_cost}]
  }
  return [list $total $pairs]
}
proc orders {parts} {
  if {[llength $parts] <= 1} {
    return [list $parts]
  }
  set result {}
  foreach part $parts {
    foreach rest [orders [lsearch -all -inline -not -exact $parts $part]] {
      lappend result [concat $part $rest]
    }
  }
  return $result
}
set best {}
foreach order [orders {0 1 2 3}] {
  lassign [best_pairs $order] total pairs
  if {$best eq {} || $total < $best_total} {
    set best $pairs
    set best_total $total
  }
}

for {set part 0} {$part < $parts} {incr part} {
  set prefix "symmetric_$part"

  # the second cluster lies nearer the output registers and drives them
  lassign [dict get $best $part] first second
  if {[gap [dict get $places $first] $output_centre($part)] < [gap [dict get $places $second] $output_centre($part)]} {
    lassign [list $second $first] first second
  }
  set near_first [dict get $places $first]
  set near_second [dict get $places $second]
  puts "metal change: part $part on clusters $first and $second"

  # each bit from the output register's data pin, or, where that net has
  # wire on a held layer, inverted from the crossing register's QN
  set bits {}
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    set net [metal_pin_net [lindex $output_registers($part) $bit] D]
    if {![metal_off_held $net]} {
      if {$bit == 0} {
        error "metal change: [$net getName] of part $part bit 0 has wire on a held layer"
      }
      set register "u_receive.crossing\[[expr {$sample_bits * $part + $bit}]\]\$_DFF_P_"
      set inverted [metal_pin_net $register QN]
      set net [metal_new_net ${prefix}_bit_$bit]
      set cluster [expr {$bit <= 4 || $bit >= 9 && $bit <= 10 ? $first : $second}]
      metal_gate inv [list $inverted] $net [dict get $places $cluster] $cluster
    }
    lappend bits $net
  }

  # bits 1 to 4, 9 and 10 in the first cluster, bits 5 to 8 in the second
  set zero {}
  foreach {low high} {1 2 3 4 5 6 7 8 9 10} {
    set net [metal_new_net ${prefix}_zero_$low$high]
    set cluster [expr {$low == 5 || $low == 7 ? $second : $first}]
    metal_gate nor2 [list [lindex $bits $low] [lindex $bits $high]] $net [dict get $places $cluster] $cluster
    lappend zero $net
  }
  set some_low [metal_new_net ${prefix}_some_1to4]
  metal_gate nand2 [lrange $zero 0 1] $some_low $near_first $first
  set some_high [metal_new_net ${prefix}_some_5to8]
  metal_gate nand2 [lrange $zero 2 3] $some_high $near_second $second
  set zero_low [metal_new_net ${prefix}_zero_1to8]
  metal_gate nor2 [list $some_low $some_high] $zero_low $near_second $second
  set some [metal_new_net ${prefix}_some_1to10]
  metal_gate nand2 [list $zero_low [lindex $zero 4]] $some $near_second $second
  set all_zero [metal_new_net ${prefix}_zero_1to10]
  metal_gate inv [list $some] $all_zero $near_second $second

  # bit 0, or bit 11 with bits 10 to 1 zero
  set bit_0 [metal_new_net ${prefix}_bit_0]
  metal_gate ao22 [list [lindex $bits 11] $all_zero [lindex $bits 0] [lindex $bits 0]] $bit_0 $near_second $second
  metal_rewire [lindex $output_registers($part) 0] D $bit_0
}
