# Threshold swap on a routed level, ahead of the final report
# Detailed routing lost about 9 ps of setup against the global-route
# estimate on the tile's busy-to-request paths. A swap to the next faster flavour
# keeps footprint, pins and wires, so the routing stays as it is and only
# the GDS is streamed again.

# The parasitics come from a session of their own (route_parasitics.tcl),
# since extraction here would drop the router's patches from the block.
set spef $::env(RESULTS_DIR)/6_1_fill.spef
if {![file exists $spef]} {
  utl::error FLW 731 "vt_swap: no parasitics in $spef"
}
# The parasitics go to every corner of the session. Read once without
# -corner, they reached the slow corner alone, and the swaps judged slew and
# hold at FF without wires (one tile input at 334.9 ps at FF in sign-off,
# none over 320 ps in the flow).
proc read_level_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_level_spef $spef

puts "vt_swap: before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Combinational cells on every path short of the target, RVT to LVT and
# LVT to SLVT. Flops and the clock tree keep their flavour, so no shift
# path gets faster and the skew stays as built.
set target 5.0
set faster {R L L SL}
# A round takes the paths under the target as they are after the last one.
set hold_floor 5.0
for {set round 1} {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $target} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    # The path runs from its end back to the clock source: its data part ends
    # at the launching register or input port.
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        break
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG)} $master]} {
        break
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        dict set candidates [$db_inst getName] [list $inst $db_inst [$db_inst getMaster] "$stem[dict get $faster $flavour]"]
      }
    }
  }
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    $db_inst swapMaster [[ord::get_db] findMaster $master_name]
  }

  # The swap drops the annotation of the nets it touches, and the wires are
  # unchanged, so the same parasitics are read again.
  read_level_spef $spef

  # A cell that also drives a short path goes back to its flavour, so that
  # hold keeps the margin it had.
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry inst db_inst old_master master_name
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_floor} {
        $db_inst swapMaster $old_master
        incr reverted
        break
      }
    }
  }
  read_level_spef $spef
  puts "vt_swap: round $round, [dict size $candidates] cells on paths under $target ps, $reverted kept back for hold"
}

puts "vt_swap: after"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
