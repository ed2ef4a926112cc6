# clocks the registers that launch failing setup paths, but have slack to
# spare on their own inputs, from a new buffer on a net nearer the clock
# root, so that they launch early by about what their paths miss; each
# group of such registers under one leaf gets one buffer, placed beside the
# driver of that net, so that the tree above sees only its input
proc launch_early {margin} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path startpoint]
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set slack [get_property $path slack]
    if {![dict exists $starts $name] || $slack < [dict get $starts $name]} {
      dict set starts $name $slack
    }
  }

  set groups {}
  foreach {name slack} $starts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set gain [expr {$margin - $slack}]
    set input_slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set pin_slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        set input_slack [expr {min($input_slack, $pin_slack)}]
      }
    }
    if {$input_slack < $gain + $margin} {
      puts [format "launch_early: %s misses %.1f ps but its inputs have only %.1f" $name $slack $input_slack]
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [$leaf getName] [list $inst $gain]
  }

  set count 0
  foreach {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set gain [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set arrival [get_property [get_pins [[lindex [lindex $members 0] 0] getName]/CLK] arrival_max_rise]

    # up the tree until a net arrives early enough, allowing 30 ps for the
    # new buffer and its wire
    set net $leaf
    set source ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      set upper_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
      set net $upper
      if {$upper_arrival + 30.0 <= $arrival - $gain} {
        set source $upper
        break
      }
    }
    if {$source eq ""} {
      puts "launch_early: no net early enough for the registers under $leaf_name"
      continue
    }

    lassign [[[$source getFirstOutput] getInst] getLocation] x y
    set early [odb::dbInst_create $block $buffer "launch_early_$count"]
    $early setLocation $x $y
    $early setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block "launch_early_clock_$count"]
    $early_net setSigType CLOCK
    [$early findITerm A] connect $source
    [$early findITerm Y] connect $early_net
    foreach member $members {
      set clock [[lindex $member 0] findITerm CLK]
      $clock disconnect
      $clock connect $early_net
    }
    puts [format "launch_early: %d registers under %s from %s, %.1f ps earlier wanted" \
      [llength $members] $leaf_name [$source getName] $gain]
    incr count
  }
  global_connect
  return $count
}
