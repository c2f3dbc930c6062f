# Global route of the placed top, and its spine cut by cut: horizontal tracks
# in the band against the nets that cross it and the routes that use it

# TOP_REUSE_ROUTE=1 reads the last global route again for the analysis alone
set reuse [expr {[info exists ::env(TOP_REUSE_ROUTE)] && $::env(TOP_REUSE_ROUTE)}]
if {$reuse} {
  read_db $::env(TOP_WORK)/5_1_grt.odb
} else {
  read_db $::env(TOP_RESULTS)/3_place.odb
}
source $::env(TOP_FLOW)/floorplan_plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# global route
if {!$reuse} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  # Five rip-up rounds are enough to tell a congested spine from a clean one,
  # and each round takes about a minute here.
  set rounds [expr {[info exists ::env(TOP_GRT_ROUNDS)] ? $::env(TOP_GRT_ROUNDS) : 5}]
  global_route -congestion_report_file $::env(TOP_WORK)/congestion.rpt -allow_congestion \
    -congestion_iterations $rounds -verbose
  write_db $::env(TOP_WORK)/5_1_grt.odb
  write_def $::env(TOP_WORK)/5_1_grt.def
}

# cuts: the head, every tile column and channel, the middle, the east end
set cuts [list [expr {$::plan(head_width) - $::plan(tile_gap) / 2}]]
foreach x $::plan(tile_x) {
  lappend cuts [expr {$x + $::plan(tile_width) / 4}] [expr {$x + $::plan(tile_width) / 2}] \
    [expr {$x + 3 * $::plan(tile_width) / 4}] [expr {$x + $::plan(tile_width) + $::plan(tile_gap) / 2}]
}
lappend cuts [expr {$::plan(row_east) + $::plan(tile_gap) + 20}]
set band_bottom [expr {round($::plan(spine_bottom) * $dbu)}]
set band_top [expr {round($::plan(spine_top) * $dbu)}]
set horizontal {M2 M4 M6}

# Free tracks of a horizontal layer across the band at x: its track lines
# minus those that a supply wire or a macro obstruction covers there
proc free_tracks {layer_name x} {
  global block tech band_bottom band_top
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set lines {}
  foreach y [$grid getGridY] {
    if {$y > $band_bottom && $y < $band_top} { lappend lines $y }
  }
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend blocked [list [$box yMin] [$box yMax]]
      }
    }
  }
  set pitch [$layer getPitch]
  set free 0
  foreach y $lines {
    set clear 1
    foreach span $blocked {
      if {$y > [lindex $span 0] - $pitch / 2 && $y < [lindex $span 1] + $pitch / 2} { set clear 0; break }
    }
    incr free $clear
  }
  return [list [llength $lines] $free]
}

# Span of each signal net's pins, and its horizontal route guides in the band
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x
    if {!$ok} { set pin_x [[[$iterm getInst] getBBox] xMin] }
    lappend xs $pin_x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
  }
  if {[llength $xs] < 2} continue
  set guides {}
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {$layer_name ni $horizontal} continue
    set box [$guide getBox]
    if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
    lappend guides [list [$box xMin] [$box xMax] $layer_name]
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $guides]
}

# Nets whose pins span x, and their guides on each horizontal layer across x
proc crossing {x} {
  global spans horizontal
  set nets 0
  foreach layer_name $horizontal { set used($layer_name) 0 }
  foreach span $spans {
    lassign $span x_min x_max guides
    if {$x_min >= $x || $x_max <= $x} continue
    incr nets
    foreach guide $guides {
      lassign $guide g_min g_max layer_name
      if {$g_min < $x && $g_max > $x} { incr used($layer_name) }
    }
  }
  return [list $nets [array get used]]
}

set report [open $::env(TOP_WORK)/spine_cuts.txt w]
set title [format "%-8s %-6s %-6s %-6s %-7s %-7s %-6s %-6s %-6s %-6s %s" \
  x_um tracks M2 M4 M6 crossing M2_use M4_use M6_use use_pct band]
puts $report $title
puts $title
foreach x_um $cuts {
  set x [expr {round($x_um * $dbu)}]
  set total 0
  set free_total 0
  foreach layer_name $horizontal {
    lassign [free_tracks $layer_name $x] lines free($layer_name)
    incr free_total $free($layer_name)
  }
  lassign [crossing $x] nets used_list
  array set used $used_list
  set used_total [expr {$used(M2) + $used(M4) + $used(M6)}]
  set line [format "%-8.1f %-6d %-6d %-6d %-7d %-7d %-6d %-6d %-6d %-6.1f %.1f-%.1f" \
    $x_um $free_total $free(M2) $free(M4) $free(M6) $nets $used(M2) $used(M4) $used(M6) \
    [expr {100.0 * $used_total / max(1, $free_total)}] $::plan(spine_bottom) $::plan(spine_top)]
  puts $report $line
  puts $line
}
close $report

# Usage of each routing gcell for the congestion picture
set map [open $::env(TOP_WORK)/congestion_map.txt w]
set grid [$block getGCellGrid]
puts $map "# x_min y_min x_max y_max horizontal_usage horizontal_capacity vertical_usage vertical_capacity (um, tracks)"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach {name} {M2 M3 M4 M5 M6 M7} { set layer($name) [$tech findLayer $name] }
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set horizontal_usage 0
    set horizontal_capacity 0
    set vertical_usage 0
    set vertical_capacity 0
    foreach name {M2 M4 M6} {
      set horizontal_usage [expr {$horizontal_usage + [$grid getUsage $layer($name) $i $j]}]
      set horizontal_capacity [expr {$horizontal_capacity + [$grid getCapacity $layer($name) $i $j]}]
    }
    foreach name {M3 M5 M7} {
      set vertical_usage [expr {$vertical_usage + [$grid getUsage $layer($name) $i $j]}]
      set vertical_capacity [expr {$vertical_capacity + [$grid getCapacity $layer($name) $i $j]}]
    }
    puts $map [format "%.3f %.3f %.3f %.3f %.1f %.1f %.1f %.1f" \
      [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_y $j] / double($dbu)}] \
      [expr {[lindex $grid_x [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $grid_y [expr {$j + 1}]] / double($dbu)}] \
      $horizontal_usage $horizontal_capacity $vertical_usage $vertical_capacity]
  }
}
close $map
