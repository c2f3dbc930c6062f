# Buffers at slow tile inputs, shared by the repair after the clock tree
# (flow/top/cts_repair.tcl) and the post-route ECO (flow/top/eco_close.tcl)
#
# A long top net reaches a tile input slowly, and its slew then counts twice:
# in the wire and in the tile's own path behind the pin. In run R23 a tile's
# input delay cell took 995 ps behind such a net, and on the second outline's
# global route one command net reached g_tile[4] at 838 ps (the tile's view
# is measured up to 330 ps). Each tile input slower than the limit at any
# corner gets a BUFx4 of its own 1 um outside the tile edge that the pin
# lies on, so the long wire ends on the buffer.
proc buffer_slow_tile_inputs {limit stem} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 744 "tile inputs: no timing pin for [$inst getName]/[$mterm getName]"
      }
      set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[$mterm getName]] 0]
      if {[get_property $lib_pin is_clock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit} {
        continue
      }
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
      incr placed
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${stem}_tile_slew_$placed -net_name ${stem}_tile_slew_net_$placed
    }
  }
  puts [format "tile inputs: %d buffers at tile inputs slower than %.0f ps (slowest %.1f ps)" $placed $limit $worst]
}
