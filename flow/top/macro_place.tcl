# Tiles, index buffers and tracking memories, found by master and placed by the plan
source $::env(TOP_FLOW)/floorplan_plan.tcl

set block [ord::get_db_block]

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 820 "floorplan: expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# A memory's pins on the M4 and M5 track grids (0.048 um pitch, offset
# 0.012): the memory moves by less than a track, in the directions given
# (1 up or east, -1 down or west), until its first M4 signal pin's centre
# lies on an M4 track in y and an M5 track in x. The memories' origins from
# the plan leave their pins off the tracks, as the tiles' did.
proc align_pins {name x_direction y_direction} {
  set inst [[ord::get_db_block] findInst $name]
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} { set pin $iterm }
      }
    }
    if {$pin ne ""} break
  }
  if {$pin eq ""} {
    utl::error FLW 825 "floorplan: $name has no M4 signal pin to align"
  }
  set box [$pin getBBox]
  set pitch 48
  set offset 12
  lassign [$inst getLocation] x y
  set moves {}
  foreach {centre direction} [list [expr {([$box xMin] + [$box xMax]) / 2}] $x_direction \
      [expr {([$box yMin] + [$box yMax]) / 2}] $y_direction] {
    set residual [expr {(($centre - $offset) % $pitch + $pitch) % $pitch}]
    if {$residual == 0} {
      lappend moves 0
    } elseif {$direction > 0} {
      lappend moves [expr {$pitch - $residual}]
    } else {
      lappend moves [expr {-$residual}]
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [lindex $moves 0]}] [expr {$y + [lindex $moves 1]}]
  $inst setPlacementStatus FIRM
}

# Tiles: 0 to 3 west to east in the north row facing south, 4 to 7 east to
# west in the south row facing north, so the ring runs around the spine.
set north_y $::plan(north_tile_y)
set south_y $::plan(south_tile_y)
set placed_tiles {}
foreach name [instances_of vlsu_tile 8] {
  set index [tile_index $name]
  if {$index in $placed_tiles} {
    utl::error FLW 823 "floorplan: two tiles carry tile_id $index"
  }
  lappend placed_tiles $index
  if {$index < 4} {
    put_macro $name [lindex $::plan(tile_x) $index] $north_y R0
  } else {
    put_macro $name [expr {[lindex $::plan(tile_x) [expr {7 - $index}]] + $::plan(south_tile_dx)}] $south_y R180
  }
  utl::info FLW 824 "floorplan: tile $index is $name"
}

# Index buffers: memories 0 and 1 in the north corner, 2 and 3 in the south,
# each pair with its pin edges facing the index logic channel between them.
set west_x [expr {$::plan(core_inset) + $::plan(index_edge)}]
set east_x [expr {$west_x + $::plan(index_width) + $::plan(index_channel)}]
set top_y [expr {$::plan(die_height) - $::plan(core_inset) - $::plan(index_height)}]
set bottom_y $::plan(core_inset)
lassign [instances_of fakeram7_64x256 4] memory0 memory1 memory2 memory3
put_macro $memory0 $west_x $top_y MY
put_macro $memory1 $east_x $top_y R0
put_macro $memory2 $west_x $bottom_y R180
put_macro $memory3 $east_x $bottom_y MX
align_pins $memory0 1 -1
align_pins $memory1 1 -1
align_pins $memory2 1 1
align_pins $memory3 1 1

# Tracking memories: channels 0 to 7 along the spine's north edge and 8 to
# 15 along its south edge, east of the tile rows, pin edges toward the spine.
set track_pitch [expr {$::plan(track_width) + $::plan(track_gap)}]
set track_x0 [expr {$::plan(row_east) + $::plan(tile_gap)}]
set channel 0
foreach name [instances_of fakeregfile_32x46 16] {
  set x [expr {$track_x0 + ($channel % 8) * $track_pitch}]
  if {$channel < 8} {
    put_macro $name $x $::plan(spine_top) R0
    align_pins $name 1 -1
  } else {
    put_macro $name $x [expr {$::plan(spine_bottom) - $::plan(track_height)}] MX
    align_pins $name 1 -1
  }
  incr channel
}
