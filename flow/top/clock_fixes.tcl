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
# placed). Each arbiter's winner, winner bank, store flag and busy report
# registers, and the grant registers after the OR, move onto a subtree of
# their own: a chain of clock buffers from the net above one of their leaf
# buffers, then a leaf buffer for each cluster of up to ten registers within
# 30 um. Two chain buffers put an arbiter about 95 ps late at SS and five
# put the grants about 170 ps late. The turn, valid and tag registers keep
# their clock, since the counts and the free lists follow them within the
# cycle. A chain in front of each leaf net took 790 buffers (run R34b), and
# one chain for a whole group without leaf buffers left 215 to 226 ps of
# clock slew (R34 trial).
proc delay_register_group {name pins stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y $iterm]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $loads])}]
  set y [expr {round($sum_y / [llength $loads])}]

  set leaf [[[lindex $loads 0 2] getNet] getFirstOutput]
  if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} {
    utl::error FLW 879 "clock: no leaf buffer above [get_full_name [lindex $pins 0]]"
  }
  set net [[[$leaf getInst] findITerm A] getNet]
  set count 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "${::clock_fix_stem}_skew_${name}_$stage"]
    set next [odb::dbNet_create $block "${::clock_fix_stem}_skew_${name}_${stage}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
    incr count
  }

  set clusters {}
  set cluster {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $cluster] >= 10 || ([llength $cluster] > 0 && [lindex $load 0] - [lindex $cluster 0 0] > 30000)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $load
  }
  lappend clusters $cluster
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set buffer [odb::dbInst_create $block $master "${::clock_fix_stem}_skew_${name}_leaf_$index"]
    set leaf_net [odb::dbNet_create $block "${::clock_fix_stem}_skew_${name}_leaf_${index}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
    $buffer setPlacementStatus PLACED
    foreach load $cluster {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $leaf_net
    }
    incr index
    incr count
  }
  return $count
}

proc delay_arbiters {arbiter_stages grant_stages} {
  set groups [dict create]
  foreach pattern {winner\[* loaded* winner_store* bank_busy*} {
    set pins [get_pins u_channels/g_arbiter*.u_arbiter/$pattern/CLK]
    if {[llength $pins] == 0} {
      utl::error FLW 878 "clock: no arbiter clock pins match $pattern"
    }
    foreach pin $pins {
      if {![regexp {g_arbiter\[([0-9]+)\]} [get_full_name $pin] -> channel]} {
        utl::error FLW 884 "clock: no channel in [get_full_name $pin]"
      }
      dict lappend groups [list arbiter_$channel $arbiter_stages] $pin
    }
  }
  set grants [get_pins u_channels/grant*/CLK]
  if {[llength $grants] == 0} {
    utl::error FLW 876 "clock: no grant clock pins"
  }
  dict set groups [list grant $grant_stages] $grants
  set count 0
  set moved 0
  dict for {key pins} $groups {
    incr count [delay_register_group [lindex $key 0] $pins [lindex $key 1]]
    incr moved [llength $pins]
  }
  puts "clock: $count clock buffers delay $moved arbiter and grant registers in [dict size $groups] groups"
}
