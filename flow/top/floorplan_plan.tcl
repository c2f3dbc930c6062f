# Top floorplan geometry, derived from the tile and memory outlines

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 801 "floorplan: master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Tile index from its tile_id pins, which the RTL ties to constants
proc tile_index {name} {
  set index 0
  foreach bit {0 1 2} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm "tile_id\[$bit\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 821 "floorplan: $name tile_id\[$bit\] is unconnected"
    }
    set value ""
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set master_name [[[$driver getInst] getMaster] getName]
      if {[string match TIEHI* $master_name]} { set value 1 }
      if {[string match TIELO* $master_name]} { set value 0 }
    }
    if {$value eq ""} {
      if {[$net getSigType] eq "POWER"} { set value 1 }
      if {[$net getSigType] eq "GROUND"} { set value 0 }
    }
    if {$value eq ""} {
      utl::error FLW 822 "floorplan: $name tile_id\[$bit\] is not tied to a constant"
    }
    set index [expr {$index | ($value << $bit)}]
  }
  return $index
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

lassign [master_size vlsu_tile] ::plan(tile_width) ::plan(tile_height)
lassign [master_size fakeram7_64x256] ::plan(index_width) ::plan(index_height)
lassign [master_size fakeregfile_32x46] ::plan(track_width) ::plan(track_height)

set ::plan(site) 0.054
set ::plan(row) 0.27

# margins
set ::plan(core_inset) 1.08
# at most 10 um between tiles, on the site grid
set ::plan(tile_gap) [expr {floor(10.0 / $::plan(site)) * $::plan(site)}]
set ::plan(spine_height) [snap 80.0 $::plan(row)]
set ::plan(index_edge) 2.16
set ::plan(index_channel) [snap 16.0 $::plan(site)]
# The tracking memories stand one M7 strap pair apart (10.8 um), so that each
# pin edge keeps the same 2.24 um from the nearest M7 strap. At 10.4 um the
# edges walked across the strap pattern, and the memory whose pin edge came
# 0.22 um east of a strap, under its M6 via pads, could not be routed
# (DRT-0255 in runs R19 and R20). The east margin gives back what the wider
# gaps take, so the die keeps its width.
set ::plan(track_gap) 4.72
set ::plan(east_margin) [snap 5.8 $::plan(site)]

# West head: an index buffer pair facing each other across a logic channel
set ::plan(head_width) [snap [expr {$::plan(core_inset) + $::plan(index_edge) \
  + 2 * $::plan(index_width) + $::plan(index_channel) + $::plan(tile_gap)}] $::plan(site)]

# Tile rows: four tiles 10 um apart
set ::plan(row_width) [expr {4 * $::plan(tile_width) + 3 * $::plan(tile_gap)}]

# East end: eight tracking memories per row, then room for the port registers
set ::plan(end_width) [snap [expr {$::plan(tile_gap) + 8 * $::plan(track_width) \
  + 7 * $::plan(track_gap) + $::plan(east_margin) + $::plan(core_inset)}] $::plan(site)]

set ::plan(die_width) [snap [expr {$::plan(head_width) + $::plan(row_width) + $::plan(end_width)}] $::plan(site)]
set ::plan(die_height) [snap [expr {2 * $::plan(core_inset) + 2 * $::plan(tile_height) + $::plan(spine_height)}] $::plan(row)]

# Spine band between the tile rows
set ::plan(spine_bottom) [expr {$::plan(core_inset) + $::plan(tile_height)}]
set ::plan(spine_top) [expr {$::plan(die_height) - $::plan(core_inset) - $::plan(tile_height)}]

# Tile origins on the M4 and M5 track grids (0.048 um pitch, offset 0.012),
# so that every tile pin stands on a top-level track. Off the grid, the
# router's pin access found no access point for one pin of each tile
# (DRT-0073). Columns step by the largest track multiple that keeps the
# channels within 10 um, from the head edge rounded up onto the grid. The
# north row (R0) needs its origin on the grid. The south row (R180) mirrors
# each pin about the tile's width and height, so its origin sits past the
# grid by what the tile's size leaves over (0.012 um in y for the first
# tile, 54.54 um tall; 0.012 um in x and 0.018 um in y for 106.38 x 53.19 um).
proc snap_up {value grid offset} {
  return [expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid offset} {
  return [expr {$offset + floor(($value - $offset) / $grid + 1e-6) * $grid}]
}
proc mirrored_offset {size} {
  set residual [expr {fmod(0.024 - $size, 0.048)}]
  if {$residual < -1e-9} {
    set residual [expr {$residual + 0.048}]
  }
  return [expr {round($residual * 1000) / 1000.0}]
}
set ::plan(track) 0.048
set ::plan(tile_pitch) [snap_down [expr {$::plan(tile_width) + 10.0}] $::plan(track) 0.0]
set ::plan(tile_x) {}
set first_x [snap_up $::plan(head_width) $::plan(track) 0.0]
for {set column 0} {$column < 4} {incr column} {
  lappend ::plan(tile_x) [expr {$first_x + $column * $::plan(tile_pitch)}]
}
set ::plan(tile_gap) [expr {$::plan(tile_pitch) - $::plan(tile_width)}]
set ::plan(row_east) [expr {[lindex $::plan(tile_x) 3] + $::plan(tile_width)}]
set ::plan(north_tile_y) [snap_down $::plan(spine_top) $::plan(track) 0.0]
set ::plan(south_tile_dx) [mirrored_offset $::plan(tile_width)]
set ::plan(south_tile_y) [snap_up $::plan(core_inset) $::plan(track) [mirrored_offset $::plan(tile_height)]]

# Bumps: a 50 um array centred on the die, VDD where column plus row is even
set ::plan(bump_pitch) 50.0
set ::plan(bump_size) 16.0
set ::plan(bump_columns) [expr {int(floor(($::plan(die_width) - $::plan(bump_size)) / $::plan(bump_pitch))) + 1}]
set ::plan(bump_rows) [expr {int(floor(($::plan(die_height) - $::plan(bump_size)) / $::plan(bump_pitch))) + 1}]
set ::plan(bump_x0) [expr {($::plan(die_width) - ($::plan(bump_columns) - 1) * $::plan(bump_pitch)) / 2}]
set ::plan(bump_y0) [expr {($::plan(die_height) - ($::plan(bump_rows) - 1) * $::plan(bump_pitch)) / 2}]
