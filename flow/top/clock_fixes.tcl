# Clock fixes after the tree, shared by the repair after the clock tree
# (flow/top/cts_repair.tcl) and the post-route ECO (flow/top/eco_close.tcl).
# Each proc judges the parasitics loaded at the time: the placement
# estimate after the tree, the extracted ones in the ECO. The buffers of
# each stage carry a name stem of their own, so that no name comes twice.
set ::clock_fix_stem [expr {[info exists ::clock_fix_stem] ? $::clock_fix_stem : "cts"}]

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
        -location [list $x $y] -buffer_name ${::clock_fix_stem}_clock_slew_$count -net_name ${::clock_fix_stem}_clock_slew_net_$count
    }
  }
  puts "clock: $count clock buffers on [dict size $nets] nets with sinks over $::clock_slew_limit ps"
}

# Port registers near the mean clock arrival. Sign-off holds every register
# on a port path within 5% of the period of the mean arrival over all
# registers. Run R23 read 99.8 ps at SS, all on the early side (cp_tag[65]
# at 529 ps, mean 629). Each early port register gets a chain of clock
# buffers in front of its clock pin, one for each 24 ps that it lies short.
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl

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
    incr count [delay_clock_pins $pins [lindex $key 1]]
    incr moved [llength $pins]
  }
  puts "clock: $count clock buffers delay $moved early port registers"
}

# A chain of clock buffers in front of clock pins of one net, at their centre
proc delay_clock_pins {pins stages} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr ::clock_delay_count
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
      -buffer_name ${::clock_fix_stem}_clock_skew_$::clock_delay_count \
      -net_name ${::clock_fix_stem}_clock_skew_net_$::clock_delay_count
  }
  return $stages
}
set ::clock_delay_count 0

# Useful skew for the channel arbiters' decision. Their requests come from
# the tiles' request registers, clocked about 100 ps after the top's
# registers, and the decision with the OR over the sixteen channels fills
# the cycle, while the grants and busy bits reach the tiles with over 500 ps
# to spare and the winners the channel ports with about 250 ps (run R34,
# placed). The grant registers, after the OR, get seven clock buffers of
# about 24 ps at SS, and the winner, its bank and store flag and the busy
# report four. The turn, valid and tag registers keep their clock, since
# the counts and the free lists follow them within the cycle.
proc delay_registers {patterns stages} {
  set groups [dict create]
  foreach pattern $patterns {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      utl::error FLW 878 "clock: no clock pins match $pattern"
    }
    foreach pin $pins {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  set moved 0
  dict for {net pins} $groups {
    incr count [delay_clock_pins $pins $stages]
    incr moved [llength $pins]
  }
  puts "clock: $count clock buffers delay $moved registers of $patterns"
}
