# Top pin plan: vector issue, completions, ring and test on the west edge,
# channels on the east edge, clk on the south edge at the middle channel
source $::env(TOP_FLOW)/floorplan_plan.tcl

set ::pin_block [ord::get_db_block]

# Bits of one port in index order
proc port_bits {name} {
  set found {}
  foreach bterm [$::pin_block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend found [list 0 $bterm_name]
    } elseif {[string first "$name\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index]} {
      lappend found [list $index $bterm_name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 840 "pin plan: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Bits width*lane to width*lane+width-1 of a lane bus
proc lane_bits {name lane width} {
  return [lrange [port_bits $name] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# One pin per slot down an edge from y_start, every pitch um, on a track
proc place_column {names edge layer y_start pitch} {
  set die_width $::plan(die_width)
  set track_pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
  set track_offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
  set y $y_start
  foreach name $names {
    set on_track [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $on_track] \
      -pin_size {0.192 0.032} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return $y
}

set middle [expr {$::plan(die_height) / 2}]

# West edge, M4: ring, resets and test on top, then command, then indices
set ring_pins [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_si] \
  [port_bits ring_shift] [port_bits ring_update] [port_bits ring_so] [port_bits ring_busy]]
set test_pins [concat [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in] [port_bits scan_out]]
set command_pins [concat [port_bits vi_cmd_valid] [port_bits vi_cmd_data] [port_bits vi_cmd_ready]]
set index_pins [concat [port_bits vi_idx_valid] [port_bits vi_idx_last] [port_bits vi_idx_data] [port_bits vi_idx_ready]]
set west_m4 [concat $ring_pins [port_bits rst_n] $test_pins $command_pins $index_pins]
set m4_pitch 0.144
set west_m4_top [expr {$middle + [llength $west_m4] * $m4_pitch / 2}]
place_column $west_m4 west M4 $west_m4_top $m4_pitch

# West edge, M6: completions lane by lane, lane 0 at the north
set completion_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend completion_pins {*}[lane_bits cp_valid $lane 1] {*}[lane_bits cp_store $lane 1] \
    {*}[lane_bits cp_vreg $lane 5] {*}[lane_bits cp_elem $lane 8] {*}[lane_bits cp_tag $lane 8] \
    {*}[lane_bits cp_size $lane 2] {*}[lane_bits cp_offset $lane 3]
}
set m6_pitch 0.128
place_column $completion_pins west M6 [expr {$middle + [llength $completion_pins] * $m6_pitch / 2}] $m6_pitch

# East edge, M4: channel by channel, channel 0 at the north. At two tracks a
# pin the column is 86 um tall, so it ends beside the spine band rather than
# beside the tracking memories, whose rows leave only the east margin for
# wires that would have to turn back into the band.
set channel_pins {}
for {set channel 0} {$channel < 16} {incr channel} {
  lappend channel_pins {*}[lane_bits ch_req_valid $channel 1] {*}[lane_bits ch_req_data $channel 48] \
    {*}[lane_bits ch_rsp_valid $channel 1] {*}[lane_bits ch_rsp_tag $channel 5] {*}[lane_bits ch_credit $channel 1]
}
set channel_pitch 0.096
place_column $channel_pins east M4 [expr {$middle + [llength $channel_pins] * $channel_pitch / 2}] $channel_pitch

# clk enters at the middle of the die from the south, down the channel
# between the two middle tiles of the south row.
set clock_x [expr {[lindex $::plan(tile_x) 2] - $::plan(tile_gap) / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

# every port has a place
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 841 "pin plan: port [$bterm getName] has no place"
  }
}
