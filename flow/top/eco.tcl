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

# The tile's timing view gives scalar setup and hold at its inputs, closed
# for the slew of a BUFx4 driver (15 ps at SS at a tile input's first cell).
# Flat timing of run R23 read -302.6 ps inside g_tile[7], where a long top
# net reached a tile input slowly and the tile's input delay cell took
# 995 ps. Each tile input slower than this at the slow corner gets a
# buffer just outside the tile, beside its pin.
set ::tile_slew_limit 60.0
set ::tile_buffer_count 0
proc buffer_slow_tile_inputs {stage} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vlsu_tile"} {
      continue
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"
          || [$mterm getName] in {clk ring_clk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 744 "eco: no timing pin for [$inst getName]/[$mterm getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $::tile_slew_limit} {
        continue
      }
      # One micron outside the edge that the pin lies on
      lassign [$iterm getAvgXY] ok x y
      set to_edge [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -real $to_edge] 0]
      switch $edge {
        west  { set x [expr {[$box xMin] - $dbu}] }
        east  { set x [expr {[$box xMax] + $dbu}] }
        south { set y [expr {[$box yMin] - $dbu}] }
        north { set y [expr {[$box yMax] + $dbu}] }
      }
      incr ::tile_buffer_count
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_tile_$::tile_buffer_count -net_name eco_tile_net_$::tile_buffer_count
      incr placed
    }
  }
  puts "eco: $stage: $placed buffers at tile inputs slower than $::tile_slew_limit ps"
}

proc count_slow_tile_inputs {stage} {
  set slow 0
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vlsu_tile" *] -filter "direction == input"] {
    if {[regexp {/(clk|ring_clk)$} [get_full_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::tile_slew_limit} {
      incr slow
    }
    set worst [expr {max($worst, $slew)}]
  }
  puts "eco: $stage: $slow tile inputs slower than $::tile_slew_limit ps, slowest [format %.1f $worst] ps"
}

# Clock sinks over the slew limit. Run R23 read up to 160 ps at the
# broadcast registers, the same at SS and TT, so wire and not drive: the
# leaf buffers of u_dispatch/broadcast_clk stand 60 to 75 um from their
# registers. Their loads are split into groups no wider than 30 um, each
# behind a new clock buffer at its centre.
set ::clock_slew_limit 55.0
proc buffer_slow_clock_sinks {} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $pin]
    }
    set groups {}
    set group {}
    foreach load [lsort -real -index 0 $loads] {
      if {[llength $group] > 0 && ([lindex $load 0] - [lindex $group 0 0] > 30.0 || [llength $group] >= 16)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 0] / [llength $group]}]
        set y [expr {$y + [lindex $load 1] / [llength $group]}]
      }
      incr count
      insert_buffer -load_pins [lmap load $group { lindex $load 2 }] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list $x $y] -buffer_name eco_clock_$count -net_name eco_clock_net_$count
    }
  }
  puts "eco: $count clock buffers on [dict size $nets] nets with sinks over $::clock_slew_limit ps"
}

# Port registers near the mean clock arrival. Sign-off holds every register
# on a port path within 5% of the period of the mean arrival over all
# registers. Run R23 read 99.8 ps at SS, all on the early side (cp_tag[65]
# at 529 ps, mean 629). Each early port register gets a chain of clock
# buffers in front of its clock pin, one for each 24 ps that it lies short.
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl

proc report_port_skew {stage registers} {
  lassign [clock_arrivals $registers] mean ports
  set arrivals [lmap entry $ports { lindex $entry 0 }]
  puts [format "eco: %s: %d port registers of clk at %.1f to %.1f ps, mean of all registers %.1f ps" \
    $stage [llength $ports] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

proc delay_early_port_registers {registers} {
  lassign [clock_arrivals $registers] mean ports
  set groups [dict create]
  foreach entry $ports {
    lassign $entry arrival pin
    if {$arrival >= $mean - 30.0} {
      continue
    }
    set stages [expr {max(1, round(($mean - 10.0 - $arrival) / 24.0))}]
    dict lappend groups [list [get_full_name [get_nets -of_objects $pin]] $stages] $pin
  }
  set count 0
  set moved 0
  dict for {key pins} $groups {
    set stages [lindex $key 1]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
      set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
        -buffer_name eco_skew_$count -net_name eco_skew_net_$count
    }
    incr moved [llength $pins]
  }
  puts "eco: $count clock buffers delay $moved early port registers"
}

# Placement as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
set ::port_register_set [port_registers]
report_port_skew "before" $::port_register_set
delay_early_port_registers $::port_register_set
report_port_skew "delayed" $::port_register_set
buffer_slow_clock_sinks
count_slow_tile_inputs "before"
buffer_slow_tile_inputs "before repair"
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# Delay cells only for hold. Free before repair_design, they served it as
# repeaters on long nets in run R24 (three HB1xp67 in series, 918 ps).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -verbose

source $::env(TOP_FLOW)/hold_cells.tcl
insert_hold_cells eco_hold 5.0
buffer_slow_tile_inputs "after hold repair"
count_slow_tile_inputs "after"
set slow_sinks [llength [lsearch -all -inline -not [lmap pin [get_pins -hierarchical */CLK] {
  expr {[get_property $pin slew_max] > $::clock_slew_limit}
}] 0]]
puts "eco: after: $slow_sinks clock sinks over $::clock_slew_limit ps"
report_port_skew "after" $::port_register_set
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source $::env(TOP_FLOW)/eco_wires.tcl
set changed [legalize_changed $before]

# Guides of the nets on changed or moved cells are made again.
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
puts "eco: [dict size $changed] new or resized cells, [dict size $nets] nets touched"
global_route -end_incremental -allow_congestion

# Every signal wire is routed again on its guide. Rerouting only the touched
# nets (1,034 wires after run R23) disturbed some 15,000 places and stopped
# in the third pass with DRT-1231 on untouched scan pins
# (g_arbiter[2].u_tags taken_tag[3] SE, g_arbiter[10] SI): the incremental
# router had given pins on routed nets no access point.
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [$net getBTermCount] + [$net getITermCount] > 1} {
    incr unguided
  }
}
puts "eco: $destroyed wires removed, $unguided nets without a guide"
if {$unguided > 0} {
  utl::error FLW 743 "eco: $unguided nets have no global route guide"
}

# Detailed route with the flow's settings for the top
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5
finish_eco_route
