# Slew and hold by threshold swap on a routed level, after the setup swap
# of flow/common/final_vt_swap.tcl and on the same parasitics ($spef)
#
# Each round of the closing ECO re-routes every signal net, and each left
# about 10 ps of hold at FF at an endpoint that its repair had passed with
# a 5 ps margin (R26c -8.5 ps, R28 -10.6 ps, R29 -10.2 ps), each time at a
# new place; and the repeater inputs whose nets the router made longer
# came out over the slew limit (R28: 25 pins at SS). A swap keeps
# footprint, pins and wires, so both are mended here on the routed
# database, without another route, and only the GDS is streamed again.
#
# Slew: the driver of a net with an input over the limit goes to the next
# faster flavour (RVT to LVT, LVT to SLVT), a register too, since hold
# through it is checked after the swap (R29b left an input at 321.6 ps on
# a completion register's QN net, which an SLVT register brings to 281.2 ps
# with hold unchanged). Hold: the cells on a path short
# of the hold target, the launching register among them, go to the next
# slower flavour (SLVT to LVT, LVT to RVT). The clock tree keeps its
# flavour, so the skew stays as built. A swap that takes a setup path
# through the cell under the setup floor, a hold path under the hold
# target or a new input over the slew limit goes back.

set hold_target 2.0
set setup_floor 4.0
set slew_limit 320.0
set faster_of {R L L SL}
set slower_of {SL L L R}
# The final report sources this file inside a procedure: the procedures
# below read these two from the global namespace.
set ::vt_slew_limit $slew_limit
set ::vt_spef $spef

proc swap_sum {label} {
  puts "vt_swap: $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [llength [slew_violators]] inputs over $::vt_slew_limit ps"
}

# Pins over the slew limit at any corner, from the check's own report
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)} $line -> name]} {
      utl::error FLW 772 "vt_swap: no pin name in the slew line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
      if {[llength $pin] == 1} {
        continue
      }
      utl::error FLW 771 "vt_swap: no pin for the slew line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

# The clock network keeps its flavour
proc on_clock_net {db_inst} {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_pin_slack {inst side {direction ""}} {
  set worst 1e9
  set filter [expr {$direction eq "" ? "" : "-filter \"direction == $direction\""}]
  foreach pin [get_pins -of_objects $inst {*}$filter] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc worst_input_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

proc apply_swaps {candidates} {
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    $db_inst swapMaster [[ord::get_db] findMaster $master_name]
  }
  read_level_spef $::vt_spef
}

swap_sum "before slew and hold"

# Slew: faster drivers
for {set round 1} {$round <= 2} {incr round} {
  set candidates {}
  foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -quiet -of_objects $driver]
      if {[llength $inst] != 1} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {[regexp {^ICG} $master] || [[$db_inst getMaster] isBlock] || [on_clock_net $db_inst]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        dict set candidates [$db_inst getName] [list $inst $db_inst [$db_inst getMaster] "$stem[dict get $faster_of $flavour]"]
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  set before_hold [dict create]
  set before_setup [dict create]
  dict for {name entry} $candidates {
    dict set before_hold $name [worst_pin_slack [lindex $entry 0] min input]
    dict set before_setup $name [worst_pin_slack [lindex $entry 0] max input]
  }
  apply_swaps $candidates
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    # A register's own hold and setup times move with its flavour too.
    set input_hold [worst_pin_slack $inst min input]
    set input_setup [worst_pin_slack $inst max input]
    if {[worst_pin_slack $inst min output] < $hold_target
        || ($input_hold < $hold_target && $input_hold < [dict get $before_hold $name])
        || ($input_setup < $setup_floor && $input_setup < [dict get $before_setup $name])} {
      $db_inst swapMaster $old_master
      incr reverted
    }
  }
  read_level_spef $spef
  puts "vt_swap: slew round $round, [dict size $candidates] drivers faster, $reverted kept back for hold or setup"
}
swap_sum "after slew swap"

# Hold: slower cells on the short paths
for {set round 1} {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {incr round} {
  set candidates {}
  set paths 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    incr paths
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        break
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^ICG} $master] || [[$db_inst getMaster] isBlock] || [on_clock_net $db_inst]} {
        break
      }
      if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        dict set candidates [$db_inst getName] [list $inst $db_inst [$db_inst getMaster] "$stem[dict get $slower_of $flavour]"]
      }
      if {[regexp {^(DFF|SDF)} $master]} {
        break
      }
    }
  }
  if {![dict size $candidates]} {
    puts "vt_swap: hold round $round, $paths paths under $hold_target ps and no cell on them to slow"
    break
  }
  set before_hold [dict create]
  dict for {name entry} $candidates {
    dict set before_hold $name [worst_pin_slack [lindex $entry 0] min input]
  }
  apply_swaps $candidates
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    # A register's own hold time moves with its flavour: its inputs must
    # not get worse under the target.
    set input_hold [worst_pin_slack $inst min input]
    if {[worst_pin_slack $inst max] < $setup_floor
        || ($input_hold < $hold_target && $input_hold < [dict get $before_hold $name])
        || [worst_input_slew $inst] > $slew_limit} {
      $db_inst swapMaster $old_master
      incr reverted
    }
  }
  read_level_spef $spef
  puts "vt_swap: hold round $round, $paths paths under $hold_target ps, [dict size $candidates] cells slower, $reverted kept back for setup, hold or slew"
}
swap_sum "after hold swap"

# Hold where no cell on the path is left to slow (R29: a register already
# at RVT feeding a hold buffer straight into a scan input, whose capture
# leaf buffer's input net the route made slow): the capture register's leaf
# clock buffer goes to the next faster flavour, and so every register on
# that leaf is clocked a little earlier. The swap goes back unless every
# register on the leaf keeps setup over the floor and hold over the target
# (or no worse than before where it was under).
proc leaf_registers {inst} {
  set sinks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend sinks [get_cells -of_objects $load]
    }
  }
  return $sinks
}
proc register_slacks {registers} {
  set result {}
  foreach register $registers {
    lappend result [worst_pin_slack $register max] [worst_pin_slack $register min]
  }
  return $result
}
for {set round 1} {$round <= 2 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_target] {
    set capture [sta::sta_to_db_inst [[lindex [[$path_end path] pins] 0] instance]]
    if {$capture eq "NULL" || [set clock_pin [$capture findITerm CLK]] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set db_inst [$driver getInst]
    set inst [get_cells [$db_inst getName]]
    set master [[$db_inst getMaster] getName]
    if {[regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      dict set candidates [$db_inst getName] [list $inst $db_inst [$db_inst getMaster] "$stem[dict get $faster_of $flavour]"]
    }
  }
  if {![dict size $candidates]} {
    break
  }
  set before_slacks [dict create]
  dict for {name entry} $candidates {
    set registers [leaf_registers [lindex $entry 0]]
    dict set before_slacks $name [list $registers [register_slacks $registers]]
  }
  apply_swaps $candidates
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    lassign [dict get $before_slacks $name] registers slacks
    set keep 1
    foreach {setup hold} [register_slacks $registers] {setup_before hold_before} $slacks {
      if {($setup < $setup_floor && $setup < $setup_before) || ($hold < $hold_target && $hold < $hold_before)} {
        set keep 0
      }
    }
    if {!$keep} {
      $db_inst swapMaster $old_master
      incr reverted
    }
  }
  read_level_spef $spef
  puts "vt_swap: capture clock round $round, [dict size $candidates] leaf buffers faster, $reverted kept back"
}
swap_sum "after capture clock swap"
