# Timing ECO on the routed top, with its extracted parasitics
# Run R23 routed clean but read -92.3 ps setup at SS and -23.9 ps hold at
# FF once extracted: a few arbiter nets came out far longer than their
# global-route estimate. This stage repairs against the extracted SPEF,
# moves only new and resized cells, and reroutes the nets they touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set block [ord::get_db_block]

# Parasitics from the routed database in a session of their own
set spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

puts "eco: before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Placement as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# With the extracted parasitics the hold repair stops on endpoints it could
# mend (RSZ-0064), so a delay cell goes in front of each endpoint that is
# still short, sized from its delay and kept within its setup slack.
set hold_margin 5.0
set hold_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 42}
set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  # Paths do not survive an edit of the netlist, so only the pins are kept.
  set pins [lmap path_end $ends { $path_end pin }]
  foreach pin $pins {
    set need -1e6
    foreach hold_end [find_timing_paths -path_delay min -to [list $pin] -group_path_count 1] {
      set need [expr {$hold_margin - [sta::time_sta_ui [$hold_end slack]]}]
    }
    if {$need <= 0} {
      continue
    }
    set setup 1e6
    foreach setup_end [find_timing_paths -path_delay max -to [list $pin] -group_path_count 1] {
      set setup [sta::time_sta_ui [$setup_end slack]]
    }
    # The smallest cell that mends the endpoint, or else the largest that
    # setup leaves room for; a later round adds to it.
    set chosen ""
    dict for {cell delay} $hold_cells {
      if {$setup >= 1.5 * $delay + 5.0} {
        set chosen $cell
      }
      if {$delay >= $need} {
        break
      }
    }
    if {$chosen eq ""} {
      puts "eco: [get_full_name $pin] keeps hold [format %.1f [expr {$hold_margin - $need}]] ps, setup slack [format %.1f $setup] ps"
      continue
    }
    incr hold_count
    if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell $chosen \
                  -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count} message]} {
      utl::error FLW 742 "eco: no delay cell at [get_full_name $pin]: $message"
    }
  }
}
puts "eco: $hold_count delay cells at hold endpoints"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move in legalization.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every signal net on a changed or moved cell are routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [dict exists $changed $name]
  if {!$moved} {
    set moved [expr {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed] new or resized cells, [dict size $nets] nets touched, $destroyed wires removed"
global_route -end_incremental -allow_congestion

# Detailed route of the touched nets, with the flow's settings
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  utl::error FLW 741 "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
