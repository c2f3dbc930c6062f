# vlsu_tile pin plan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Bus bits in index order, scalar ports as they are
proc tile_ports {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  if {![llength $found]} {
    utl::error FLW 701 "pin plan: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# One pin per slot along an edge, starting at offset um, every pitch um
proc place_pin_row {names edge layer offset pitch} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set position $offset
  foreach name $names {
    switch $edge {
      south { set location [list $position 0.0]; set size {0.024 0.192} }
      north { set location [list $position $die_height]; set size {0.024 0.192} }
      west  { set location [list 0.0 $position]; set size {0.192 0.024} }
      east  { set location [list $die_width $position]; set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# South edge groups, west to east
# The command and index broadcast arrives from the west head through the
# mid-spine stage, so those pins sit at the west end. Requests, grants and
# busy bits meet at the issue window, so they take the middle around clk.
# Settings, reset and scan pins take the east end.
set command_pins [concat \
  [tile_ports cmd_valid] [tile_ports {cmd[*]}] [tile_ports cmd_done] \
  [tile_ports idx_valid*] [tile_ports idx_data*] [tile_ports idx_credit]]
set issue_pins [concat \
  [lrange [tile_ports bank_busy*] 0 63] \
  [tile_ports req_valid*] [tile_ports {req[*]}] [tile_ports grant*] \
  [lrange [tile_ports bank_busy*] 64 end]]
set control_pins [concat \
  [tile_ports cfg_apply] [tile_ports load_busy*] [tile_ports store_busy*] [tile_ports ring_shift_en] [tile_ports rst_n] \
  [tile_ports tile_id*] [tile_ports scan_en] [tile_ports scan_in*] [tile_ports scan_out*]]

# Pitch on the M5 grid, with 2 um clear at each corner and 2 um between groups
set m5_pitch 0.048
set corner_keepout 2.0
set group_gap 2.0
set south_pins [expr {[llength $command_pins] + [llength $issue_pins] + [llength $control_pins] + 1}]
set usable [expr {$die_width - 2 * $corner_keepout - 3 * $group_gap}]
set tracks_per_pin [expr {int(floor($usable / $m5_pitch / $south_pins))}]
if {$tracks_per_pin < 2} {
  utl::error FLW 702 "pin plan: $south_pins pins do not fit the south edge at two M5 tracks each"
}
set pitch [expr {$tracks_per_pin * $m5_pitch}]
proc on_m5_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# The issue group is centred on the edge with clk in its middle, moved east
# only as far as the command group needs to fit west of it.
set issue_half [expr {[llength $issue_pins] / 2}]
set issue_pins [linsert $issue_pins $issue_half clk]
set command_start [on_m5_track $corner_keepout]
set issue_start [on_m5_track [expr {max($die_width / 2 - $issue_half * $pitch, \
  $command_start + [llength $command_pins] * $pitch + $group_gap)}]]
set issue_end [place_pin_row $issue_pins south M5 $issue_start $pitch]
place_pin_row $command_pins south M5 $command_start $pitch

set control_start [on_m5_track [expr {$die_width - $corner_keepout - [llength $control_pins] * $pitch}]]
if {$control_start < $issue_end + $group_gap} {
  utl::error FLW 704 "pin plan: the control pins overlap the issue group"
}
place_pin_row $control_pins south M5 $control_start $pitch

# Ring pins at mid-height on the short edges on M4
# The ring runs from tile to tile across the 10 um channels, so ring_si and
# ring_so stand at the same height and the link is one straight M4 wire.
set m4_pitch 0.048
set ring_y [expr {0.012 + round(($die_height / 2 - 0.012) / $m4_pitch) * $m4_pitch}]
set ring_pitch [expr {4 * $m4_pitch}]
place_pin_row [list ring_si] west M4 $ring_y $ring_pitch
place_pin_row [list ring_so] east M4 $ring_y $ring_pitch
place_pin_row [list ring_clk ring_rst_n] west M4 [expr {$ring_y + 2 * $ring_pitch}] $ring_pitch

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 703 "pin plan: port [$bterm getName] has no place"
  }
}
